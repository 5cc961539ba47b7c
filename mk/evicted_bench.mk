# bench runs of release 1.5's fixed designs (VARIANT=compact_fix or eco_fix) and of their released RTL, on the
# copies and file lists of mk/evicted.mk

.PHONY: bench-evicted bench-evicted-on-released bench-evicted-released evicted-sweep bench-evicted-faults \
  evicted-mutants evicted-intake

ifneq ($(filter $(VARIANT),$(evicted_variants)),)

evicted_bench_dir := $(BUILD)/bench
evicted_cpus ?= 0-3
evicted_run_time ?= 300

# the runs of the fixed design's file, which keeps the release's runs with seeds 2 and 9 in one random run
# beside the seeds that failed the released bench (322 on the counter bound, 260 and 102 on its tick bound),
# and adds the new directed runs in one (evicted)
evicted_json_runs := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace('+test=', '').replace(' +', ',') \
  for p in json.load(open('designs/sabarmati_ree_$(VARIANT).json'))['bench']['plusargs']))")

# the directed runs one by one and the seed that reaches the fault of the released RTL, which faults and
# mutants run too, and the design file's runs that must fail on the released RTL
evicted_fault_runs := backlog evicted_reads evicted_stat evicted_reset evicted_flood evicted_deep random,seed=322
evicted_on_released_runs := $(evicted_fault_runs) evicted $(filter random%,$(evicted_json_runs))

# one run of the bench on file list $(1) with its log in folder $(2); it leaves status, log, verdict and the
# first error. a run passes only when its last line is BENCH PASS, and a time-out is a hang
evicted_run = args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
  log=$(2)/$$(echo $$run | sed 's/,case_file=[^,]*//; s/,read_every=/_/; s/,[a-z]*_*seed=/_/g').log; \
  taskset -c $(evicted_cpus) timeout $(evicted_run_time) $(run_simulation) -f $(1) --top sabarmati_tb $$args \
    +period_ns=$(period_ns) > $$log 2>&1; status=$$?; \
  first=$$(grep -m 1 '^ERROR cycle' $$log | cut -c 1-150); \
  if [ $$status -eq 124 ]; then verdict=hang; \
  elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then verdict=pass; \
  elif tail -n 1 $$log | grep -qx 'BENCH FAIL' && [ -n "$$first" ]; then verdict=FAIL; \
  else verdict="no verdict"; fi

# every run of the fixed design, and the workload with reads of 0x07
bench-evicted: $(evicted_fixed_list)
	@mkdir -p $(evicted_bench_dir)/fixed
	@failed=0; for run in $(evicted_json_runs) workload_reads; do \
	  start=$$(date +%s); \
	  $(call evicted_run,$(evicted_fixed_list),$(evicted_bench_dir)/fixed); \
	  seconds=$$(( $$(date +%s) - start )); \
	  hold=$$(sed -n 's/^check evicted hold: .*, the longest \([0-9]*\)$$/\1/p' $$log); \
	  if [ "$$verdict" = pass ]; then echo "bench-evicted $$run: pass ($$seconds s, longest answer of 0x07 $${hold:-?} cycles)"; \
	  else echo "bench-evicted $$run: $$verdict ($$log) $$first"; failed=1; fi; \
	done; exit $$failed

# the new runs on the released RTL must each fail by a check of the bench
bench-evicted-on-released: $(evicted_on_released_list)
	@mkdir -p $(evicted_bench_dir)/on-released
	@failed=0; for run in $(evicted_on_released_runs); do \
	  $(call evicted_run,$(evicted_on_released_list),$(evicted_bench_dir)/on-released); \
	  if [ "$$verdict" = FAIL ]; then \
	    echo "bench-evicted-on-released $$run: fails as it must ($$(grep -c '^ERROR cycle' $$log) errors, first: $$first)"; \
	  else echo "bench-evicted-on-released $$run: $$verdict on the released RTL ($$log)"; failed=1; fi; \
	done; exit $$failed

# the fault on the released RTL: the backlog run, which the released bench does not have, with the new bench,
# and the seed that fails on the counter bound with the released bench
bench-evicted-released: $(evicted_on_released_list) $(evicted_released_list)
	@mkdir -p $(evicted_bench_dir)/released
	@failed=0; \
	for entry in backlog:$(evicted_on_released_list):new random,seed=322:$(evicted_released_list):released; do \
	  run=$${entry%%:*}; list=$$(echo $$entry | cut -d: -f2); bench=$${entry##*:}; \
	  $(call evicted_run,$$list,$(evicted_bench_dir)/released); \
	  if [ "$$verdict" = FAIL ]; then echo "bench-evicted-released $$run ($$bench bench): fails, first: $$first"; \
	  else echo "bench-evicted-released $$run ($$bench bench): $$verdict ($$log)"; failed=1; fi; \
	done; exit $$failed

# random seeds on the released RTL with its own bench and on the fixed RTL with the new bench, four seeds side
# by side. each summary line holds the seed, the verdict and the first error; the target fails when a run of
# the fixed design does not pass or a run of either ends without a verdict
evicted_sweep_dir := $(BUILD)/bench-sweep
evicted_sweep_first ?= 1
evicted_sweep_last ?= 400

evicted_sweep_lane = for seed in $$(seq $(evicted_sweep_first) $(evicted_sweep_last)); do \
    [ $$(( seed % 4 )) -eq $(1) ] || continue; run=random,seed=$$seed; \
    for design in released fixed; do \
      dir=$(evicted_sweep_dir)/$$design; list=$$( [ $$design = fixed ] && echo $(evicted_fixed_list) || echo $(evicted_released_list) ); \
      $(call evicted_run,$$list,$$dir); \
      echo "$$seed $$verdict $${first:--}" > $$dir/$$seed.line; \
      if [ "$$verdict" = pass ]; then rm -f $$log; fi; \
    done; \
  done

evicted-sweep: $(evicted_fixed_list) $(evicted_released_list)
	@rm -rf $(evicted_sweep_dir) && mkdir -p $(evicted_sweep_dir)/released $(evicted_sweep_dir)/fixed
	@$(foreach lane,0 1 2 3,( $(call evicted_sweep_lane,$(lane)) ) &) wait
	@failed=0; for design in released fixed; do \
	  summary=$(evicted_sweep_dir)/$$design.txt; \
	  for seed in $$(seq $(evicted_sweep_first) $(evicted_sweep_last)); do \
	    cat $(evicted_sweep_dir)/$$design/$$seed.line 2>/dev/null || echo "$$seed missing -"; done > $$summary; \
	  rm -f $(evicted_sweep_dir)/$$design/*.line; \
	  echo "evicted-sweep $$design: $$(grep -c ' pass ' $$summary) pass, $$(grep -c ' FAIL ' $$summary) fail, $$(grep -vc ' pass \| FAIL ' $$summary) without a verdict, of $$(wc -l < $$summary) seeds ($$summary)"; \
	  grep ' FAIL ' $$summary | sed 's/^[0-9]* FAIL ERROR cycle [0-9]* \([a-z ]*\):.*/\1/' | sort | uniq -c | \
	    sed 's/^ *\([0-9]*\) \(.*\)/  \1 with the first error in group "\2"/'; \
	  grep ' FAIL \| hang \| no verdict\| missing ' $$summary | sed 's/^/  /'; \
	  if grep -q ' hang \| no verdict\| missing ' $$summary; then failed=1; fi; \
	  if [ $$design = fixed ] && grep -q ' FAIL ' $$summary; then failed=1; fi; \
	done; exit $$failed

# planted faults of the fix and of the tick that the new checks must catch, each a sed edit of one file of a
# copy of the fixed RTL: the held read answered from the address register, class-limit writes lost during a
# hold, the hold skipped, the snapshot taken without subtracting the splice taken in its cycle, the held flag
# cleared at power-up but kept through reset, the count-down wrapping below zero, release splices counted with
# the evictions, a hold that waits for lanes free of eviction splices, which only the bound on the hold can
# catch, and a tick at half its period, which the tick bound corrected after a period write must still
# catch. A fault is caught when one of its runs ends in BENCH FAIL or hangs; an edit that matches nothing, or a
# run without a verdict, fails the target
evicted_comma := ,
evicted_registers := granule/granule_registers.sv
evicted_faults :=
define evicted_fault
evicted_faults += $(1)
evicted_fault_file_$(1) := $(2)
evicted_fault_edit_$(1) := $(3)
evicted_fault_runs_$(1) := $(4)
endef

$(eval $(call evicted_fault,answer_from_address,$(evicted_registers),s/cfg_read_data <= counters\[STAT_EVICTED\];/cfg_read_data <= read_value;/,evicted_reads))
$(eval $(call evicted_fault,limit_write_lost,$(evicted_registers),s/assign load = request_valid && request_write && /assign load = !held \&\& request_valid \&\& request_write \&\& /,evicted_reads))
$(eval $(call evicted_fault,hold_skipped,$(evicted_registers),s/assign hold_start = evicted_read && evictions_queued;/assign hold_start = 1'b0;/,backlog))
$(eval $(call evicted_fault,snapshot_with_take,$(evicted_registers),s/assign pending_next\[lane\] = start - /assign pending_next[lane] = !held ? start : start - /,evicted_reads evicted_stat evicted_reset))
$(eval $(call evicted_fault,held_through_reset,$(evicted_registers),s/^  logic                   held;/  logic                   held = 1'b0;/; /if (!rst_n) begin/{n;s/held <= 1'b0;/held <= held;/},evicted_reset))
$(eval $(call evicted_fault,count_below_zero,$(evicted_registers),s/QUEUED_W'(eviction_take\[lane\] && (start != '0))/QUEUED_W'(eviction_take[lane])/,evicted_reads evicted_stat evicted_reset))
$(eval $(call evicted_fault,releases_counted,granule/granule_manager.sv,s/EVICTION_MASK = {2'b11/EVICTION_MASK = {2'b10/,evicted_reads))
$(eval $(call evicted_fault,hold_until_lanes_empty,$(evicted_registers),s/assign start = held ? pending\[lane\] : /assign start = /,evicted_flood))
$(eval $(call evicted_fault,tick_half_speed,top/tick_counter.sv,s/countdown <= tick_period;/countdown <= tick_period << 1;/,random$(evicted_comma)seed=260 random$(evicted_comma)seed=102 random$(evicted_comma)seed=2))

evicted_judge = if cmp -s $$dir/rtl/$$file $(evicted_src)/rtl/$$file; then verdict="NOT APPLIED"; where="the edit matched nothing"; \
  else \
    sed 's\#^$(evicted_src)/rtl/\#'$$dir'/rtl/\#' $(evicted_fixed_list) > $$dir/files.f; verdict=SURVIVED; where="every run passed"; \
    for run in $(1); do \
      $(call evicted_run,$$dir/files.f,$$dir); \
      if [ "$$verdict" = hang ]; then verdict=caught; where="$$run hangs"; break; fi; \
      if [ "$$verdict" = pass ]; then verdict=SURVIVED; continue; fi; \
      if [ "$$verdict" = FAIL ]; then verdict=caught; where="$$run: $$(echo "$$first" | sed 's/^ERROR cycle [0-9]* //' | cut -c 1-100)"; break; fi; \
      where="$$run ended without one ($$log)"; break; \
    done; \
  fi

evicted_fault_run = dir=$(evicted_bench_dir)/faults/$(1); file=$(evicted_fault_file_$(1)); \
  mkdir -p $$dir && cp -r $(evicted_src)/rtl $$dir/ && sed -i "$(evicted_fault_edit_$(1))" $$dir/rtl/$$file; \
  $(call evicted_judge,$(evicted_fault_runs_$(1))); \
  printf '%-20s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  total=$$((total + 1)); if [ "$$verdict" = caught ]; then caught=$$((caught + 1)); else missed="$$missed $(1)"; fi;

bench-evicted-faults: $(evicted_fixed_list)
	@rm -rf $(evicted_bench_dir)/faults
	@total=0; caught=0; missed=; \
	$(foreach fault,$(evicted_faults),$(call evicted_fault_run,$(fault))) \
	echo "bench-evicted-faults: $$caught of $$total caught$${missed:+, missed:$$missed}"; \
	[ $$caught -eq $$total ]

# targeted mutants of the lines that the fix adds, each a sed edit of one file of a copy of the fixed RTL, run
# against the runs that reach the fault until one fails
evicted_queue := granule/granule_lane_queue.sv
evicted_manager := granule/granule_manager.sv
evicted_mutants :=
define evicted_mutant
evicted_mutants += $(1)
evicted_mutant_file_$(1) := $(2)
evicted_mutant_edit_$(1) := $(3)
endef

# marked words of a lane: the pin register's word and the stored entries. A splice in the pin register entered
# the lane after every record that a read must count had left, so leaving that word out changes no bound
$(eval $(call evicted_mutant,pin_word_never,$(evicted_queue),s/marked = (pin_valid && ((pin_data & MARK_MASK) == MARK_VALUE)) ? 1 : 0;/marked = 0;/))
$(eval $(call evicted_mutant,pin_word_invalid,$(evicted_queue),s/marked = (pin_valid && ((pin_data & MARK_MASK) == MARK_VALUE)) ? 1 : 0;/marked = ((pin_data \& MARK_MASK) == MARK_VALUE) ? 1 : 0;/))
$(eval $(call evicted_mutant,pin_word_unmarked,$(evicted_queue),s/(pin_valid && ((pin_data & MARK_MASK) == MARK_VALUE))/(pin_valid \&\& ((pin_data \& MARK_MASK) != MARK_VALUE))/))
$(eval $(call evicted_mutant,offset_plus,$(evicted_queue),s/POINTER_W'(entry) - read_pointer;/POINTER_W'(entry) + read_pointer;/))
$(eval $(call evicted_mutant,offset_reversed,$(evicted_queue),s/POINTER_W'(entry) - read_pointer;/read_pointer - POINTER_W'(entry);/))
$(eval $(call evicted_mutant,entry_at_count,$(evicted_queue),s/'(entry_offset\[entry\]) < count/'(entry_offset[entry]) <= count/))
$(eval $(call evicted_mutant,entry_any_offset,$(evicted_queue),s/if (((POINTER_W + 1)'(entry_offset\[entry\]) < count) && ((entries\[entry\] & MARK_MASK) == MARK_VALUE)) begin/if ((entries[entry] \& MARK_MASK) == MARK_VALUE) begin/))
$(eval $(call evicted_mutant,entry_unmarked,$(evicted_queue),s/((entries\[entry\] & MARK_MASK) == MARK_VALUE)/((entries[entry] \& MARK_MASK) != MARK_VALUE)/))
$(eval $(call evicted_mutant,entry_counts_one,$(evicted_queue),s/marked = marked + 1'b1;/marked = 1;/))

# eviction splices in the lanes and at the slot. A 2-bit count fails only with four eviction splices in one
# lane, which the deep-lane run queues
$(eval $(call evicted_mutant,mask_splice_only,$(evicted_manager),s/EVICTION_MASK = {2'b11/EVICTION_MASK = {2'b10/))
$(eval $(call evicted_mutant,value_releases,$(evicted_manager),s/EVICTION_VALUE = {2'b10/EVICTION_VALUE = {2'b11/))
$(eval $(call evicted_mutant,count_width_two,$(evicted_manager),s/QUEUED_W = .clog2(LINK_CREDITS + 2)/QUEUED_W = 2/))
$(eval $(call evicted_mutant,take_releases,$(evicted_manager),s/splice_take\[lane\] && !link_head/splice_take[lane] \&\& link_head/))
$(eval $(call evicted_mutant,take_any_splice,$(evicted_manager),s/assign eviction_take\[lane\] = splice_take\[lane\] && .*;/assign eviction_take[lane] = splice_take[lane];/))
$(eval $(call evicted_mutant,take_any_word,$(evicted_manager),s/assign eviction_take\[lane\] = splice_take\[lane\] && .*;/assign eviction_take[lane] = link_take[lane];/))
$(eval $(call evicted_mutant,lanes_crossed,$(evicted_manager),s/(lane_evictions\[lane\*QUEUED_W +: QUEUED_W\])/(lane_evictions[(lane ^ 1)*QUEUED_W +: QUEUED_W])/))

# the held read. With the lanes' counts followed through the hold, the read waits for lanes free of eviction
# splices, which the counter bounds allow, so only the bound on the hold's length in the flood catches
# start_lanes
$(eval $(call evicted_mutant,read_with_writes,$(evicted_registers),s/assign read_request = request_valid && !request_write;/assign read_request = request_valid;/))
$(eval $(call evicted_mutant,hold_on_0x06,$(evicted_registers),s/(request_address == STAT_EVICTED)/(request_address == STAT_RELEASED)/))
$(eval $(call evicted_mutant,queued_always,$(evicted_registers),s/assign evictions_queued = (lane_evictions != '0);/assign evictions_queued = 1'b1;/))
$(eval $(call evicted_mutant,queued_never,$(evicted_registers),s/assign evictions_queued = (lane_evictions != '0);/assign evictions_queued = 1'b0;/))
$(eval $(call evicted_mutant,queued_lane_0,$(evicted_registers),s/assign evictions_queued = (lane_evictions != '0);/assign evictions_queued = (lane_evictions[QUEUED_W-1:0] != '0);/))
$(eval $(call evicted_mutant,start_swapped,$(evicted_registers),s/assign start = held ? pending\[lane\] : lane_evictions\[lane\*QUEUED_W +: QUEUED_W\];/assign start = held ? lane_evictions[lane*QUEUED_W +: QUEUED_W] : pending[lane];/))
$(eval $(call evicted_mutant,start_lanes,$(evicted_registers),s/assign start = held ? pending\[lane\] : /assign start = /))
$(eval $(call evicted_mutant,no_count_down,$(evicted_registers),s/assign pending_next\[lane\] = start - .*;/assign pending_next[lane] = start;/))
$(eval $(call evicted_mutant,count_up,$(evicted_registers),s/assign pending_next\[lane\] = start - /assign pending_next[lane] = start + /))
$(eval $(call evicted_mutant,held_reset_high,$(evicted_registers),/if (!rst_n) begin/{n;s/held <= 1'b0;/held <= 1'b1;/}))
$(eval $(call evicted_mutant,held_never_set,$(evicted_registers),s/held <= 1'b1;/held <= 1'b0;/))
$(eval $(call evicted_mutant,held_never_cleared,$(evicted_registers),/end else if (held_answer) begin/{n;s/held <= 1'b0;/held <= 1'b1;/}))
$(eval $(call evicted_mutant,answer_at_once,$(evicted_registers),s/assign held_answer = held && (pending == '0);/assign held_answer = held;/))
$(eval $(call evicted_mutant,answer_unheld,$(evicted_registers),s/assign held_answer = held && (pending == '0);/assign held_answer = (pending == '0);/))
$(eval $(call evicted_mutant,answer_lane_0,$(evicted_registers),s/assign held_answer = held && (pending == '0);/assign held_answer = held \&\& (pending[0] == '0);/))
$(eval $(call evicted_mutant,valid_twice,$(evicted_registers),s/cfg_read_valid <= (read_request && !hold_start) || held_answer;/cfg_read_valid <= read_request || held_answer;/))
$(eval $(call evicted_mutant,valid_never_held,$(evicted_registers),s/cfg_read_valid <= (read_request && !hold_start) || held_answer;/cfg_read_valid <= read_request \&\& !hold_start;/))
$(eval $(call evicted_mutant,data_from_address,$(evicted_registers),s/cfg_read_data <= counters\[STAT_EVICTED\];/cfg_read_data <= read_value;/))
$(eval $(call evicted_mutant,data_released_count,$(evicted_registers),s/cfg_read_data <= counters\[STAT_EVICTED\];/cfg_read_data <= counters[STAT_RELEASED];/))

evicted_mutant_run = dir=$(evicted_bench_dir)/mutants/$(1); file=$(evicted_mutant_file_$(1)); \
  mkdir -p $$dir && cp -r $(evicted_src)/rtl $$dir/ && sed -i "$(evicted_mutant_edit_$(1))" $$dir/rtl/$$file; \
  $(call evicted_judge,$(evicted_fault_runs)); \
  printf '%-20s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  total=$$((total + 1)); if [ "$$verdict" = caught ]; then caught=$$((caught + 1)); else missed="$$missed $(1)"; fi;

evicted-mutants: $(evicted_fixed_list)
	@rm -rf $(evicted_bench_dir)/mutants
	@total=0; caught=0; missed=; \
	printf '%-20s %-12s %s\n' mutant verdict "first failing run and check"; \
	$(foreach mutant,$(evicted_mutants),$(call evicted_mutant_run,$(mutant))) \
	echo "evicted-mutants: $$caught of $$total caught$${missed:+, missed:$$missed}"; \
	[ $$caught -eq $$total ]

# descriptor intake of the workload with a read of 0x07 every 16 descriptors on the fixed and the released
# RTL, and without reads on the fixed RTL
evicted-intake: $(evicted_fixed_list) $(evicted_on_released_list)
	@mkdir -p $(evicted_bench_dir)/intake
	@failed=0; for entry in fixed:$(evicted_fixed_list):16 released:$(evicted_on_released_list):16 fixed:$(evicted_fixed_list):0; do \
	  design=$${entry%%:*}; list=$$(echo $$entry | cut -d: -f2); every=$${entry##*:}; run=workload_reads,read_every=$$every; \
	  $(call evicted_run,$$list,$(evicted_bench_dir)/intake); mv $$log $(evicted_bench_dir)/intake/$$design-$$every.log; \
	  log=$(evicted_bench_dir)/intake/$$design-$$every.log; \
	  reads=$$( [ $$every = 0 ] && echo "no reads of 0x07" || echo "a read of 0x07 every $$every descriptors" ); \
	  echo "evicted-intake $$design RTL, $$reads: $$verdict," \
	    $$(grep '^FIGURE' $$log | grep -v 'cycles\|_ns' | sed 's/^FIGURE //' | paste -sd, | sed 's/,/, /g'); \
	  [ "$$verdict" = pass ] || failed=1; \
	done; exit $$failed

endif
