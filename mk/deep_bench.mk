# the derivative's top-level bench (deep/tb laid over release 1.2's bench) on the derivative's source, every run
# in the four-state simulator. The directed programs are the derivative's own, from tests/cases/deep

deep_bench_dir := $(BUILD)/bench-deep
deep_bench_cpus ?= 0-3
deep_bench_time ?= 600

deep_bench_runs := basic refusals eviction,case_file=tests/cases/deep/eviction_ceiling.hex \
  freelist,case_file=tests/cases/deep/freelist_ceiling.hex backpressure reset latency workload single_slice \
  random,seed=32,second_seed=2,third_seed=9 ceiling capacity

.PHONY: bench-deep

ifeq ($(VARIANT),deep)

deep_bench_list := $(deep_bench_dir)/files.f

$(deep_bench_list): $(deep_src)/assembled
	@mkdir -p $(@D)
	@for file in $(rtl_sabarmati_ree) $(deep_src)/rtl/models/*.v $(deep_src)/tb/sabarmati_tb_pkg.sv \
	  $(deep_src)/tb/sabarmati_tb.sv; do echo $$file; done > $@

# a run's log is named after its test and seed; a run passes when its last line is BENCH PASS
bench-deep: $(deep_bench_list)
	@failed=0; for run in $(deep_bench_runs); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  log=$(deep_bench_dir)/$$(echo $$run | cut -d, -f1)$$(echo $$run | grep -o ',seed=[0-9]*' | sed 's/,seed=/_/').log; \
	  start=$$(date +%s); \
	  taskset -c $(deep_bench_cpus) timeout $(deep_bench_time) $(run_simulation) -f $(deep_bench_list) --top sabarmati_tb \
	    $$args +period_ns=$(period_ns) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "bench-deep $$run: pass ($$seconds s)"; \
	  else echo "bench-deep $$run: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed

# faults that the derivative's new checks must catch, each a sed edit of one file of a copy of the source: the
# slice full one context early, the crowd level's reset value of the release, and index bit 8 lost from or
# misplaced in either record. A fault is caught when one of its runs ends in BENCH FAIL or hangs; an edit
# that matches nothing, or a run without a verdict, fails the target
deep_faults :=
define deep_fault
deep_faults += $(1)
deep_fault_file_$(1) := $(2)
deep_fault_edit_$(1) := $(3)
deep_fault_runs_$(1) := $(4)
endef

$(eval $(call deep_fault,full_at_510,slice/context_pipeline.sv,s/occupied_count == LIVE_W'(CONTEXTS)/occupied_count == LIVE_W'(CONTEXTS - 1)/,capacity))
$(eval $(call deep_fault,crowd_reset_240,common/sabarmati_pkg.sv,s/CROWD_RESET = 10'd480/CROWD_RESET = 10'd240/,capacity))
$(eval $(call deep_fault,victim_bit_30,top/status_fifo.sv,s/{victim_q\[s\]\[8\]$(comma) 1'b0$(comma)/{1'b0$(comma) victim_q[s][8]$(comma)/,capacity workload))
$(eval $(call deep_fault,grant_bit_63_low,granule/granule_grant_pipeline.sv,s/{record_index\[8\]$(comma) record_granted/{1'b0$(comma) record_granted/,capacity workload))

deep_fault_run = dir=$(deep_bench_dir)/faults/$(1); file=$(deep_fault_file_$(1)); \
  rm -rf $$dir && mkdir -p $$dir && cp -r $(deep_src)/rtl $$dir/ && sed -i "$(deep_fault_edit_$(1))" $$dir/rtl/$$file; \
  if cmp -s $$dir/rtl/$$file $(deep_src)/rtl/$$file; then verdict="NOT APPLIED"; where="the edit matched nothing"; \
  else \
    sed 's\#^$(deep_src)/rtl/\#'$$dir'/rtl/\#' $(deep_bench_list) > $$dir/files.f; verdict=SURVIVED; where="every run passed"; \
    for run in $(deep_fault_runs_$(1)); do \
      log=$$dir/$$run.log; \
      taskset -c $(deep_bench_cpus) timeout $(deep_bench_time) $(run_simulation) -f $$dir/files.f --top sabarmati_tb \
        +test=$$run +period_ns=$(period_ns) > $$log 2>&1; status=$$?; \
      if [ $$status -eq 124 ]; then verdict=caught; where="$$run hangs"; break; fi; \
      if tail -n 1 $$log | grep -qx 'BENCH PASS'; then continue; fi; \
      if tail -n 1 $$log | grep -qx 'BENCH FAIL'; then verdict=caught; \
        where="$$run: $$(grep -m 1 '^ERROR cycle' $$log | cut -c 1-110)"; break; fi; \
      verdict="NO VERDICT"; where="$$run ended without one ($$log)"; break; \
    done; \
  fi; \
  printf '%-18s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  if [ "$$verdict" != caught ]; then failed=1; fi;

.PHONY: bench-deep-faults
bench-deep-faults: $(deep_bench_list)
	@failed=0; $(foreach fault,$(deep_faults),$(call deep_fault_run,$(fault))) exit $$failed

endif
