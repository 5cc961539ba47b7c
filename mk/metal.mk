# release 1.2's functional change, which is laid in metal on the spare gates of the ECO design: counter 0x00 reads
# the free count, and the pressure thresholds reset to 96 and 192. The change is a patch on top of the ceiling
# patch, and both are applied to copies in metal_dir, which the bench and the change's own checks read.

metal_dir ?= $(BUILD)/metal
metal_cpus ?= 0-3
metal_pin = taskset -c $(metal_cpus)
metal_comma := ,

metal_rtl_patches := eco/rtl.patch eco/metal/rtl.patch
metal_bench_patches := eco/bench.patch eco/metal/bench.patch
metal_rtl_sources := $(sort $(wildcard rtl/*/*.sv rtl/models/*.v))
metal_bench_sources := $(sort $(wildcard tb/*.sv))

.PHONY: metal-rtl metal-bench metal-base bench-metal bench-metal-on-base metal-mutants

# patched copies: the release 1.2 RTL and bench, and the ceiling RTL alone as the base that the change starts from
$(metal_dir)/rtl/digest: $(metal_rtl_sources) $(metal_rtl_patches) FORCE
	$(call digest,patch rtl $(metal_rtl_patches))

$(metal_dir)/rtl/patched: $(metal_dir)/rtl/digest
	@rm -rf $(metal_dir)/rtl/rtl && mkdir -p $(metal_dir)/rtl && cp -r rtl $(metal_dir)/rtl/
	@for patch_file in $(metal_rtl_patches); do \
	  patch -s -p1 -d $(metal_dir)/rtl --no-backup-if-mismatch < $$patch_file || exit 1; done
	@touch $@

$(metal_dir)/base/digest: $(metal_rtl_sources) eco/rtl.patch FORCE
	$(call digest,patch rtl eco/rtl.patch)

$(metal_dir)/base/patched: $(metal_dir)/base/digest
	@rm -rf $(metal_dir)/base/rtl && mkdir -p $(metal_dir)/base && cp -r rtl $(metal_dir)/base/
	@patch -s -p1 -d $(metal_dir)/base --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(metal_dir)/bench/digest: $(metal_bench_sources) $(metal_bench_patches) FORCE
	$(call digest,patch bench $(metal_bench_patches))

$(metal_dir)/bench/patched: $(metal_dir)/bench/digest
	@rm -rf $(metal_dir)/bench/tb && mkdir -p $(metal_dir)/bench && cp -r tb $(metal_dir)/bench/
	@for patch_file in $(metal_bench_patches); do \
	  patch -s -p1 -d $(metal_dir)/bench --no-backup-if-mismatch < $$patch_file || exit 1; done
	@touch $@

metal-rtl: $(metal_dir)/rtl/patched
metal-bench: $(metal_dir)/bench/patched
metal-base: $(metal_dir)/base/patched

$(metal_dir)/rtl/rtl/%: $(metal_dir)/rtl/patched ;
$(metal_dir)/bench/tb/%: $(metal_dir)/bench/patched ;

# file lists, from the design files with the copies in place of the sources
metal_files_command = $(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
  | sed 's\#^rtl/\#$(1)/rtl/\#; s\#^tb/\#$(metal_dir)/bench/tb/\#' > $@ && for m in $(1)/rtl/models/*.v; do echo $$m; done >> $@

metal_bench_list := $(metal_dir)/bench/files.f
metal_base_list := $(metal_dir)/bench/files_base.f

$(metal_bench_list): design.json $(metal_dir)/rtl/patched $(metal_dir)/bench/patched
	@$(call metal_files_command,$(metal_dir)/rtl)

$(metal_base_list): design.json $(metal_dir)/base/patched $(metal_dir)/bench/patched
	@$(call metal_files_command,$(metal_dir)/base)

# bench runs of release 1.2: the ECO design's runs, whose programs the new thresholds leave valid. The reset run
# also holds the free count reads and the pressure from the reset thresholds, and every run reads the free
# count in its closing tally
metal_bench_runs := basic refusals eviction,case_file=tests/cases/eviction_ceiling.hex \
  freelist,case_file=tests/cases/freelist_ceiling.hex backpressure reset latency workload single_slice \
  random,seed=2 random,seed=9 ceiling

# runs that hold the new checks: the reset run, and a random run that reads counter 0x00 amid traffic
metal_new_runs := reset random,seed=2

# one run of the bench with file list $(1), its log in folder $(2); the run's status is left in status
metal_run_time ?= 600
metal_run = args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
  log=$(2)/$$(echo $$run | cut -d, -f1)$$(echo $$run | grep -o 'seed=[0-9]*' | sed 's/seed=/_/').log; \
  $(metal_pin) timeout $(metal_run_time) $(run_simulation) -f $(1) --top sabarmati_tb $$args +period_ns=$(period_ns) \
  > $$log 2>&1; status=$$?

bench-metal: $(metal_bench_list)
	@failed=0; for run in $(metal_bench_runs); do \
	  $(call metal_run,$(metal_bench_list),$(metal_dir)/bench); \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "bench-metal $$run: pass"; \
	  else echo "bench-metal $$run: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed

# the new checks on the base RTL must fail, and by a check of the bench: a run that ends without its verdict,
# such as a simulator that cannot start, fails this target too
bench-metal-on-base: $(metal_base_list)
	@mkdir -p $(metal_dir)/on-base
	@failed=0; for run in $(metal_new_runs); do \
	  $(call metal_run,$(metal_base_list),$(metal_dir)/on-base); \
	  first=$$(grep -m 1 '^ERROR cycle' $$log); \
	  if tail -n 1 $$log | grep -qx 'BENCH FAIL' && [ -n "$$first" ]; then \
	    echo "bench-metal-on-base $$run: fails on the base RTL as it must ($$(grep -c '^ERROR cycle' $$log) errors, first: $$first)"; \
	  elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "bench-metal-on-base $$run: PASSES on the base RTL ($$log)"; failed=1; \
	  else echo "bench-metal-on-base $$run: ended without a verdict ($$log)"; failed=1; fi; \
	done; exit $$failed

# targeted mutants of the change, each a sed edit of one file of a copy of the release 1.2 RTL
metal_mutants :=
define metal_mutant
metal_mutants += $(1)
metal_mutant_file_$(1) := $(2)
metal_mutant_edit_$(1) := $(3)
endef

registers_file := granule/granule_registers.sv
thresholds_file := top/config_registers.sv
select_line := read_value = COUNTER_W'(free_count);
edit_select = s/$(select_line)/read_value = COUNTER_W'($(1));/

# the 0x00 select: another address, the low nibble alone, every address
$(eval $(call metal_mutant,select_address_1,$(registers_file),s/(request_address == '0)/(request_address == 8'h01)/))
$(eval $(call metal_mutant,select_low_nibble,$(registers_file),s/(request_address == '0)/(request_address[3:0] == 4'h0)/))
$(eval $(call metal_mutant,select_every_address,$(registers_file),s/read_value = '0;/read_value = COUNTER_W'(free_count);/))

# bits of the count in the read path, stuck or inverted, and the extension to 24 bits
$(eval $(call metal_mutant,count_bit_0_low,$(registers_file),$(call edit_select,free_count \& 12'hffe)))
$(eval $(call metal_mutant,count_bit_4_low,$(registers_file),$(call edit_select,free_count \& 12'hfef)))
$(eval $(call metal_mutant,count_bit_11_low,$(registers_file),$(call edit_select,free_count \& 12'h7ff)))
$(eval $(call metal_mutant,count_bit_0_high,$(registers_file),$(call edit_select,free_count | 12'h001)))
$(eval $(call metal_mutant,count_bit_6_high,$(registers_file),$(call edit_select,free_count | 12'h040)))
$(eval $(call metal_mutant,count_bit_3_inverted,$(registers_file),$(call edit_select,free_count ^ 12'h008)))
$(eval $(call metal_mutant,count_bit_11_inverted,$(registers_file),$(call edit_select,free_count ^ 12'h800)))
$(eval $(call metal_mutant,count_bit_11_extended,$(registers_file),$(call edit_select,COUNTER_W'(free_count) | (COUNTER_W'(free_count[11]) << 12))))

# the free list's count without the prefetch queue: in the read path alone, and in the register that the
# thresholds compare as well
$(eval $(call metal_mutant,read_without_prefetch,granule/granule_manager.sv,s/\.free_count     (free_count)$(metal_comma)/.free_count     (u_free_list.list_count)$(metal_comma)/))
$(eval $(call metal_mutant,count_without_prefetch,granule/granule_free_list.sv,s/free_count <= list_count + FREE_COUNT_W'(prefetch_count);/free_count <= list_count;/))

# each reset value with one bit inverted or one off, and both left at the values of release 1.1
low_mutant_values := 97 98 100 104 112 64 32 224 352 608 1120 2144 95
high_mutant_values := 193 194 196 200 208 224 128 64 448 704 1216 2240 191
$(foreach value,$(low_mutant_values),$(eval $(call metal_mutant,low_reset_$(value),$(thresholds_file),s/RESET_VALUE(12'd96)/RESET_VALUE(12'd$(value))/)))
$(foreach value,$(high_mutant_values),$(eval $(call metal_mutant,high_reset_$(value),$(thresholds_file),s/RESET_VALUE(12'd192)/RESET_VALUE(12'd$(value))/)))
$(eval $(call metal_mutant,reset_values_1_1,$(thresholds_file),s/RESET_VALUE(12'd96)/RESET_VALUE(12'd64)/; s/RESET_VALUE(12'd192)/RESET_VALUE(12'd128)/))

# a mutant is caught when a run ends in BENCH FAIL or hangs; an edit that changes nothing, or a run that ends
# without a verdict, fails the target as a survivor does
metal_mutant_run = dir=$(metal_dir)/mutants/$(1); file=$(metal_mutant_file_$(1)); \
  mkdir -p $$dir && cp -r $(metal_dir)/rtl/rtl $$dir/ && sed -i "$(metal_mutant_edit_$(1))" $$dir/rtl/$$file; \
  if cmp -s $$dir/rtl/$$file $(metal_dir)/rtl/rtl/$$file; then verdict="NOT APPLIED"; where="the edit matched nothing"; \
  else \
    sed 's\#$(metal_dir)/rtl/rtl/\#'$$dir'/rtl/\#' $(metal_bench_list) > $$dir/files.f; verdict=SURVIVED; where="every run passed"; \
    for run in $(metal_new_runs); do \
      $(call metal_run,$$dir/files.f,$$dir); \
      if [ $$status -eq 124 ]; then verdict=caught; where="$$run hangs"; break; fi; \
      if tail -n 1 $$log | grep -qx 'BENCH PASS'; then continue; fi; \
      if tail -n 1 $$log | grep -qx 'BENCH FAIL'; then verdict=caught; \
        where="$$run: $$(grep -m 1 '^ERROR cycle' $$log | sed 's/^ERROR cycle [0-9]* //' | cut -c 1-90)"; break; fi; \
      verdict="NO VERDICT"; where="$$run ended without one ($$log)"; break; \
    done; \
  fi; \
  printf '%-24s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  total=$$((total + 1)); if [ "$$verdict" = caught ]; then caught=$$((caught + 1)); else missed="$$missed $(1)"; fi;

metal-mutants: $(metal_bench_list)
	@rm -rf $(metal_dir)/mutants && mkdir -p $(metal_dir)/mutants
	@total=0; caught=0; missed=; \
	printf '%-24s %-12s %s\n' mutant verdict "first failing run and check"; \
	$(foreach mutant,$(metal_mutants),$(call metal_mutant_run,$(mutant))) \
	echo "metal-mutants: $$caught of $$total caught$${missed:+, missed:$$missed}"; \
	[ $$caught -eq $$total ]
