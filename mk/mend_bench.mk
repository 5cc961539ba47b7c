# bench runs of release 1.6's mended designs (VARIANT=eco_mend or compact_mend) and of release 1.5's RTL, on the
# copies and file lists of mk/mend.mk

.PHONY: bench-mend bench-mend-on-released bench-mend-on-1.6 mend-sweep bench-mend-faults mend-mutants

ifneq ($(filter $(VARIANT),$(mend_variants)),)

mend_bench_dir := $(BUILD)/bench
mend_cpus ?= 0-3
mend_cpu ?= 0
mend_run_time ?= 300
mend_design ?= designs/sabarmati_ree_$(VARIANT).json

# the runs of the design file. They are release 1.5's runs, the evicted run also takes the new directed runs
# but for the burst at a tick period of 16 and the single-slice flood, which the single_slice run takes, and
# mend holds them all
mend_json_runs = $(if $(wildcard $(mend_design)),$(shell $(PYTHON) -c "import json; print(' '.join(p.replace('+test=', '') \
  .replace(' +', ',') for p in json.load(open('$(mend_design)'))['bench']['plusargs']))"))

# the directed runs one by one, and the run that holds them all, which must each fail on release 1.5's RTL
mend_fault_runs := give_back key_span pressure_splices
mend_on_released_runs := $(mend_fault_runs) mend

# one run of the bench on file list $(1) with its log in folder $(2), on the cores $(3) or else mend_cpus; it
# leaves status, log, verdict and the first error. a run passes only when its last line is BENCH PASS, and a
# time-out is a hang
mend_run = args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
  log=$(2)/$$(echo $$run | sed 's/,case_file=[^,]*//; s/,[a-z]*_*seed=/_/g').log; \
  taskset -c $(if $(3),$(3),$(mend_cpus)) timeout $(mend_run_time) $(run_simulation) -f $(1) --top sabarmati_tb $$args \
    +period_ns=$(period_ns) > $$log 2>&1; status=$$?; \
  first=$$(grep -m 1 '^ERROR cycle' $$log | cut -c 1-200); \
  if [ $$status -eq 124 ]; then verdict=hang; \
  elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then verdict=pass; \
  elif tail -n 1 $$log | grep -qx 'BENCH FAIL' && [ -n "$$first" ]; then verdict=FAIL; \
  else verdict="no verdict"; fi

# the probes of a run's log: held counts probed, the longest wait of a probe after its record, and free counts read
mend_chain_figures = sed -n 's/^check chains: \([0-9]*\) probes .* taken at most \([0-9]*\) cycles after the record.*, \([0-9]*\) reads of the free count.*/\1 \2 \3/p'

# every run of the design file on the mended RTL, one after the other on one core, with the time of each and
# of all together
bench-mend: $(mend_fixed_list)
	@test -f $(mend_design) || { echo "bench-mend: no design file $(mend_design)"; exit 1; }
	@rm -rf $(mend_bench_dir)/fixed && mkdir -p $(mend_bench_dir)/fixed
	@failed=0; total=0; for run in $(mend_json_runs); do \
	  start=$$(date +%s%N); \
	  $(call mend_run,$(mend_fixed_list),$(mend_bench_dir)/fixed,$(mend_cpu)); \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + milliseconds )); \
	  seconds=$$(echo $$milliseconds | awk '{ printf "%.1f", $$1 / 1000 }'); \
	  chains=$$($(mend_chain_figures) $$log | awk '$$1 > 0 { printf ", %d held counts probed, the longest probe %d cycles after its record, %d free counts read", $$1, $$2, $$3 }'); \
	  if [ "$$verdict" = pass ]; then echo "bench-mend $$run: pass ($$seconds s$$chains)"; \
	  else echo "bench-mend $$run: $$verdict ($$log) $$first"; failed=1; fi; \
	done; \
	echo "bench-mend: $(words $(mend_json_runs)) runs in $$(echo $$total | awk '{ printf "%.1f", $$1 / 1000 }') s on one core"; \
	exit $$failed

# the new runs on release 1.5's RTL with the mended bench must each fail by a check of the bench
bench-mend-on-released: $(mend_on_released_list)
	@rm -rf $(mend_bench_dir)/on-released && mkdir -p $(mend_bench_dir)/on-released
	@failed=0; for run in $(mend_on_released_runs); do \
	  $(call mend_run,$(mend_on_released_list),$(mend_bench_dir)/on-released); \
	  if [ "$$verdict" = FAIL ]; then \
	    echo "bench-mend-on-released $$run: fails as it must ($$(grep -c '^ERROR cycle' $$log) errors, first: $$first)"; \
	  else echo "bench-mend-on-released $$run: $$verdict on release 1.5's RTL ($$log)"; failed=1; fi; \
	done; exit $$failed

# the mended bench on release 1.6's RTL, whose slices start no eviction while the last one's record waits for
# its splice, and which holds a read of 0x07 behind queued eviction splices. both runs of the single-slice
# victim rate must fail on it, and so must the evicted run, on the time of its reads of 0x07
mend_1_6_rtl_patch := eco/mend/rtl_1_6.patch
mend_1_6 := $(BUILD)/release_1_6
mend_1_6_list := $(mend_1_6)/files.f
mend_on_1_6_runs := slice_flood single_slice evicted

$(mend_1_6)/digest: $(mend_sources) $(mend_released_rtl) $(mend_1_6_rtl_patch) FORCE
	$(call digest,patch $(mend_released_rtl) $(mend_1_6_rtl_patch))

$(mend_1_6)/assembled: $(mend_1_6)/digest
	@$(call mend_copy,$(mend_1_6),$(mend_released_rtl) $(mend_1_6_rtl_patch))
	@touch $@

$(mend_1_6_list): design.json $(mend_1_6)/assembled $(mend_src)/assembled
	@$(call mend_list_command,$(mend_1_6),$(mend_src))

bench-mend-on-1.6: $(mend_1_6_list)
	@rm -rf $(mend_bench_dir)/on-1.6 && mkdir -p $(mend_bench_dir)/on-1.6
	@failed=0; for run in $(mend_on_1_6_runs); do \
	  $(call mend_run,$(mend_1_6_list),$(mend_bench_dir)/on-1.6); \
	  figures=$$(grep '^FIGURE .*victim_interval' $$log | sed 's/^FIGURE //' | paste -sd, | sed 's/,/, /g'); \
	  if [ "$$verdict" = FAIL ]; then \
	    echo "bench-mend-on-1.6 $$run: fails as it must ($$(grep -c '^ERROR cycle' $$log) errors, first: $$first$${figures:+; $$figures})"; \
	  else echo "bench-mend-on-1.6 $$run: $$verdict on release 1.6's RTL ($$log)"; failed=1; fi; \
	done; exit $$failed

# random seeds on the mended RTL, four side by side. each summary line holds the seed, the verdict and the first
# error; the target fails when a run does not pass
mend_sweep_dir := $(BUILD)/bench-sweep
mend_sweep_first ?= 1
mend_sweep_last ?= 200

mend_sweep_lane = for seed in $$(seq $(mend_sweep_first) $(mend_sweep_last)); do \
    [ $$(( seed % 4 )) -eq $(1) ] || continue; run=random,seed=$$seed; \
    $(call mend_run,$(mend_fixed_list),$(mend_sweep_dir)); \
    echo "$$seed $$verdict $${first:--}" > $(mend_sweep_dir)/$$seed.line; \
    if [ "$$verdict" = pass ]; then rm -f $$log; fi; \
  done

mend-sweep: $(mend_fixed_list)
	@rm -rf $(mend_sweep_dir) && mkdir -p $(mend_sweep_dir)
	@$(foreach lane,0 1 2 3,( $(call mend_sweep_lane,$(lane)) ) &) wait
	@summary=$(mend_sweep_dir)/summary.txt; \
	for seed in $$(seq $(mend_sweep_first) $(mend_sweep_last)); do \
	  cat $(mend_sweep_dir)/$$seed.line 2>/dev/null || echo "$$seed missing -"; done > $$summary; \
	rm -f $(mend_sweep_dir)/*.line; \
	echo "mend-sweep: $$(grep -c ' pass ' $$summary) pass, $$(grep -c ' FAIL ' $$summary) fail, $$(grep -vc ' pass \| FAIL ' $$summary) without a verdict, of $$(wc -l < $$summary) seeds ($$summary)"; \
	grep ' FAIL ' $$summary | sed 's/^[0-9]* FAIL ERROR cycle [0-9]* \([a-z ]*\):.*/\1/' | sort | uniq -c | \
	  sed 's/^ *\([0-9]*\) \(.*\)/  \1 with the first error in group "\2"/'; \
	grep -v ' pass ' $$summary | sed 's/^/  /'; \
	! grep -qv ' pass ' $$summary

# planted faults of the mend that the new runs must catch, each a sed edit of one file of a copy of the mended
# RTL: the given-back granule left out of the grant, the tick hold without the slices that have an eviction in
# flight, a withdrawn report without its stand-in key, the hold compared with the tick before the increment
# under way, the hold without the wait for status room, the quota offset taken off whole or without bit 9, the
# victim record sent at the splice's acceptance, the credits owed for the splice one short or one over, and a
# settle window two cycles longer or started by the next slice's record. then the second eviction of a slice:
# none at all, the heap's insert turns held to one, the crowded flag that still counts the cleared context, the
# renewed flag set within three cycles of the pick, an empty answer sent right behind a record, the first
# record's cause written over by the second pick, and a slice's busy flag taken from the settle window of slice
# s^2 or s^1. a fault is caught when one of its runs ends in BENCH FAIL or hangs; an edit that matches nothing,
# a run without a verdict, or a survivor that mend_unseen does not list fails the target
mend_grant := granule/granule_grant_pipeline.sv
mend_select := top/victim_select.sv
mend_status := top/status_fifo.sv
mend_top := top/top_logic.sv
mend_links := slice/link_stream.sv
mend_victim := slice/victim_unit.sv
mend_slice := slice/context_slice.sv
mend_heap := slice/heap.sv

# the design file's random run, which places empty answers right behind records
mend_random_run = $(filter random%,$(mend_json_runs))
mend_faults :=
define mend_fault
mend_faults += $(1)
mend_fault_file_$(1) := $(2)
mend_fault_edit_$(1) := $(3)
mend_fault_runs_$(1) := $(4)
endef

$(eval $(call mend_fault,give_back_left_out,$(mend_grant),s/(prefetch_valid || returned_valid || give_back)/(prefetch_valid || returned_valid)/,give_back))
$(eval $(call mend_fault,hold_without_busy,$(mend_select),s/assign age_hold = |(hold_valid & due_after);/assign age_hold = |(hold_valid \& due_after \& ~outstanding);/,key_span))
$(eval $(call mend_fault,stand_in_dropped,$(mend_select),s/^  assign hold_valid = .*;/  assign hold_valid = valid_q;/,key_span))
$(eval $(call mend_fault,hold_before_advance,$(mend_select),s/assign limit_after = tick_advance ? hold_limit_next : hold_limit;/assign limit_after = hold_limit;/,key_span))
$(eval $(call mend_fault,hold_without_room,$(mend_select),s/assign tick_hold = room_hold | age_hold;/assign tick_hold = age_hold;/,pressure_splices))
$(eval $(call mend_fault,offset_unclamped,$(mend_top),s/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;/cfg_offset <= quota_offset;/,key_span))
$(eval $(call mend_fault,record_at_accept,$(mend_victim),s/^              record_held <= 1'b1;/              victim_valid <= 1'b1;/,pressure_splices))
$(eval $(call mend_fault,owed_one_short,$(mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ - CREDIT_W'(link_credit_in);/,pressure_splices key_span))
$(eval $(call mend_fault,owed_one_over,$(mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ + CREDIT_W'(2) - CREDIT_W'(link_credit_in);/,pressure_splices key_span))
$(eval $(call mend_fault,offset_bit_lost,$(mend_top),s/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : (quota_offset \& ~13'h200);/,key_offset))
$(eval $(call mend_fault,settle_longer,$(mend_select),s/SETTLE_CYCLES = 3'd5;/SETTLE_CYCLES = 3'd7;/,pressure_spacing))
$(eval $(call mend_fault,settle_other_slice,$(mend_select),s/end else if (returned\[s\]) begin/end else if (returned[(s + 1) % SLICES]) begin/,pressure_spacing))
$(eval $(call mend_fault,second_eviction_lost,$(mend_select),s/assign ready\[s\] = .*;/assign ready[s] = !outstanding[s];/,slice_flood))
$(eval $(call mend_fault,insert_turns_one,$(mend_heap),s/insert_turns <= (insert_count >= TRACK_COUNT_W'(6)) ? 2'd2 : 2'd1;/insert_turns <= 2'd1;/,slice_flood))
$(eval $(call mend_fault,crowded_without_clear,$(mend_slice),s/oldest_crowded <= live_count - COUNT_W'(clear_valid) >= crowd_level;/oldest_crowded <= live_count >= crowd_level;/,crowd_edge))
$(eval $(call mend_fault,renewed_unguarded,$(mend_select),s/end else if (!reported\[s\] && pick_history\[s\] == '0) begin/end else if (!reported[s]) begin/,crowd_edge))
$(eval $(call mend_fault,cause_overwritten,$(mend_status),s/if (evict_pick\[s\] && !(outstanding\[s\] && !victim_grant\[s\])) begin/if (evict_pick[s]) begin/,crowd_edge))
$(eval $(call mend_fault,settle_partner_read,$(mend_select),s/assign busy\[s\] = outstanding\[s\] | (settle\[s\] != '0);/assign busy[s] = outstanding[s] | (settle[s ^ 2] != '0);/,pressure_spacing))
$(eval $(call mend_fault,settle_neighbour_read,$(mend_select),s/assign busy\[s\] = outstanding\[s\] | (settle\[s\] != '0);/assign busy[s] = outstanding[s] | (settle[s ^ 1] != '0);/,pressure_spacing))
$(eval $(call mend_fault,answer_unspaced,$(mend_victim),s/if (answer_held && spacing == '0 && !victim_valid) begin/if (answer_held \&\& !victim_valid) begin/,$(mend_random_run)))

# faults and mutants that the ports cannot show, so that the bench passes with them:
# - hold_before_advance, limit_next_same, limit_without_advance: the tick takes one step more than the rule
#   allows when a hold begins, at a tick period of 1 (2 for limit_without_advance), so a key stands one tick
#   past the timeout until its eviction. The ports place a key only to within two ticks, and do not show how
#   long a hold lasts, so a bound on the tick from above would have to allow for every eviction's hold.
# - stand_in_raw_key, stand_in_any_key: while a report is withdrawn for an eviction, the hold compares the
#   slice's next root in place of the last reported key. The tick then runs only while that root is not yet
#   due, which is at the end of a backlog, and the victims still leave in key order.
# - withdrawn_without_drop, withdrawn_without_window, window_one_cycle: an eviction in flight holds the tick
#   through its own stand-in, and no run changes the tick with these edits.
# - guard_two_cycles: the slice's own withdrawal reaches the compare stage in the fourth cycle after a pick,
#   so a report that drops in the third cycle stays down into it, and a flag set a cycle early changes nothing.
# - root_any_clear: the clear of a release leaves evict_busy low unless a command waits, so the edit gives the
#   same report.
# - answer_over_record: an empty answer is held only after a start, which waits for the record or answer
#   before it to leave, so the spacing count is running whenever victim_valid is high.
# - ready_past_second, root_with_command: a slice withdraws its report while a command waits and starts none
#   while a record is held, so the top sees no report of the slice while both of its evictions are in flight.
#   The report of a splice cycle with a command waiting is withdrawn in the next cycle.
# - turns_at_four: two inserts after a delete from a queue of four instead of six. The single-slice draws
#   stay within both bounds (3.01 to 3.02 cycles a descriptor, 14.44 to 14.49 a victim).
# mutants that the ports can show but no run reaches:
# - spacing_short: records of a slice 4 cycles apart are lost only when the status logic takes the first one
#   at least 3 cycles late, behind records of lower slices or a counter record in each of those cycles. The
#   random runs place stale answers right behind a record (11 to 13 a run), but none with such a delay.
# - start_past_answer: a command that starts while an empty answer waits is lost only when it is stale too,
#   which needs two stale commands of a slice back to back.
# - empty_at_once: no run reaches an eviction that finds the heap empty at its heap step. The races of a
#   release with an eviction all end at the start, through the stale flag.
mend_unseen := hold_before_advance limit_next_same limit_without_advance stand_in_raw_key stand_in_any_key \
  withdrawn_without_drop withdrawn_without_window window_one_cycle guard_two_cycles root_any_clear \
  answer_over_record ready_past_second root_with_command turns_at_four spacing_short start_past_answer \
  empty_at_once

mend_judge = if cmp -s $$dir/rtl/$$file $(mend_src)/rtl/$$file; then verdict="NOT APPLIED"; where="the edit matched nothing"; \
  else \
    sed 's\#^$(mend_src)/rtl/\#'$$dir'/rtl/\#' $(mend_fixed_list) > $$dir/files.f; verdict=SURVIVED; where="every run passed"; \
    for run in $(1); do \
      $(call mend_run,$$dir/files.f,$$dir); \
      if [ "$$verdict" = hang ]; then verdict=caught; where="$${run%%,*} hangs"; break; fi; \
      if [ "$$verdict" = pass ]; then verdict=SURVIVED; continue; fi; \
      if [ "$$verdict" = FAIL ]; then verdict=caught; where="$${run%%,*}: $$(echo "$$first" | sed 's/^ERROR cycle [0-9]* //' | cut -c 1-100)"; break; fi; \
      where="$$run ended without one ($$log)"; break; \
    done; \
  fi

# the tally of one verdict: caught, a listed survivor, or missed
mend_tally = total=$$((total + 1)); \
  if [ "$$verdict" = caught ]; then caught=$$((caught + 1)); \
  elif [ "$$verdict" = SURVIVED ] && echo " $(mend_unseen) " | grep -q " $(1) "; then unseen="$$unseen $(1)"; \
  else missed="$$missed $(1)"; fi;

mend_fault_run = dir=$(mend_bench_dir)/faults/$(1); file=$(mend_fault_file_$(1)); \
  mkdir -p $$dir && cp -r $(mend_src)/rtl $$dir/ && sed -i "$(mend_fault_edit_$(1))" $$dir/rtl/$$file; \
  $(call mend_judge,$(mend_fault_runs_$(1))); \
  printf '%-22s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  $(call mend_tally,$(1))

bench-mend-faults: $(mend_fixed_list)
	@rm -rf $(mend_bench_dir)/faults
	@total=0; caught=0; unseen=; missed=; \
	$(foreach fault,$(mend_faults),$(call mend_fault_run,$(fault))) \
	echo "bench-mend-faults: $$caught of $$total caught$${unseen:+, not seen at the ports:$$unseen}$${missed:+, missed:$$missed}"; \
	[ -z "$$missed" ]

# targeted mutants of the lines that the mend changes, each a sed edit of one file of a copy of the mended RTL,
# run against the run that holds every directed run and, where that passes, the design file's random run
mend_mutants :=
define mend_mutant
mend_mutants += $(1)
mend_mutant_file_$(1) := $(2)
mend_mutant_edit_$(1) := $(3)
endef

# the grant in the cycle of a ceiling refusal
$(eval $(call mend_mutant,take_without_returned,$(mend_grant),s/(prefetch_valid || returned_valid || give_back)/(prefetch_valid || give_back)/))

# the tick hold and its limits
$(eval $(call mend_mutant,limit_without_advance,$(mend_select),s/hold_limit <= tick + TICK_W'(tick_advance) - /hold_limit <= tick - /))
$(eval $(call mend_mutant,limit_next_same,$(mend_select),s/hold_limit_next <= tick + TICK_W'(tick_advance) + TICK_W'(1) - /hold_limit_next <= tick + TICK_W'(tick_advance) - /))
$(eval $(call mend_mutant,limits_swapped,$(mend_select),s/assign limit_after = tick_advance ? hold_limit_next : hold_limit;/assign limit_after = tick_advance ? hold_limit : hold_limit_next;/))
$(eval $(call mend_mutant,due_inverted,$(mend_select),s/due_after\[i\] = !hold_margin\[TICK_W-1\];/due_after[i] = hold_margin[TICK_W-1];/))
$(eval $(call mend_mutant,stand_in_raw_key,$(mend_select),s/hold_key = valid_q\[i\] ? key_q\[i\*TICK_W +: TICK_W\] : last_key\[i\];/hold_key = key_q[i*TICK_W +: TICK_W];/))
$(eval $(call mend_mutant,stand_in_any_key,$(mend_select),s/^      if (valid_q\[s\]) begin/      if (1'b1) begin/))
$(eval $(call mend_mutant,withdrawn_without_flight,$(mend_select),s/ | (outstanding & ~valid_q)//))
$(eval $(call mend_mutant,withdrawn_without_drop,$(mend_select),s/ | (reported & ~valid_q)//))
$(eval $(call mend_mutant,withdrawn_without_window,$(mend_select),s/ | report_gone;/;/))
$(eval $(call mend_mutant,window_one_cycle,$(mend_select),s/gone\[s\] <= 3'd7;/gone[s] <= 3'd1;/))
$(eval $(call mend_mutant,hold_room_only,$(mend_select),s/assign tick_hold = room_hold | age_hold;/assign tick_hold = room_hold;/))
$(eval $(call mend_mutant,hold_age_only,$(mend_select),s/assign tick_hold = room_hold | age_hold;/assign tick_hold = age_hold;/))
$(eval $(call mend_mutant,hold_idle_slices,$(mend_select),s/assign age_hold = |(hold_valid & due_after);/assign age_hold = |(hold_valid \& due_after \& ~outstanding);/))

# the quota offset against the timeout
$(eval $(call mend_mutant,offset_whole,$(mend_top),s/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;/cfg_offset <= quota_offset;/))
$(eval $(call mend_mutant,offset_timeout,$(mend_top),s/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;/cfg_offset <= age_timeout;/))
$(eval $(call mend_mutant,offset_larger,$(mend_top),s/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;/cfg_offset <= (quota_offset > age_timeout) ? quota_offset : age_timeout;/))

# the credits owed for an eviction splice
$(eval $(call mend_mutant,owed_short,$(mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ - CREDIT_W'(link_credit_in);/))
$(eval $(call mend_mutant,owed_over,$(mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ + CREDIT_W'(2) - CREDIT_W'(link_credit_in);/))
$(eval $(call mend_mutant,owed_late_credit,$(mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ + CREDIT_W'(1);/))
$(eval $(call mend_mutant,owed_any_splice,$(mend_links),s/if (splice_accept && !splice_data.released) begin/if (splice_accept) begin/))
$(eval $(call mend_mutant,owed_kept,$(mend_links),s/owed <= owed - CREDIT_W'(link_credit_in);/owed <= owed;/))
$(eval $(call mend_mutant,taken_without_credit,$(mend_links),s/splice_taken <= owed == CREDIT_W'(1) \&\& link_credit_in;/splice_taken <= owed == CREDIT_W'(1);/))

# the held victim record
$(eval $(call mend_mutant,record_at_accept,$(mend_victim),s/^              record_held <= 1'b1;/              victim_valid <= 1'b1;/))
$(eval $(call mend_mutant,record_kept,$(mend_victim),/if (record_held && splice_taken) begin/{n;n;s/record_held <= 1'b0;/record_held <= 1'b1;/}))
$(eval $(call mend_mutant,record_data_free,$(mend_victim),s/^    if (!record_held && !answer_held) begin/    if (1'b1) begin/))

# the second eviction of a slice at the top
$(eval $(call mend_mutant,ready_first_only,$(mend_select),s/assign ready\[s\] = .*;/assign ready[s] = !outstanding[s];/))
$(eval $(call mend_mutant,ready_past_second,$(mend_select),s/assign ready\[s\] = .*;/assign ready[s] = !outstanding[s] | renewed[s];/))
$(eval $(call mend_mutant,ready_unrenewed,$(mend_select),s/assign ready\[s\] = .*;/assign ready[s] = !outstanding[s] | !outstanding_two[s];/))
$(eval $(call mend_mutant,candidate_any,$(mend_select),s/assign candidate = reported & ready;/assign candidate = reported;/))
$(eval $(call mend_mutant,renewed_unguarded,$(mend_select),s/end else if (!reported\[s\] && pick_history\[s\] == '0) begin/end else if (!reported[s]) begin/))
$(eval $(call mend_mutant,renewed_on_report,$(mend_select),s/end else if (!reported\[s\] && pick_history\[s\] == '0) begin/end else if (reported[s] \&\& pick_history[s] == '0) begin/))
$(eval $(call mend_mutant,guard_two_cycles,$(mend_select),s/(!reported\[s\] && pick_history\[s\] == '0)/(!reported[s] \&\& pick_history[s][1:0] == '0)/))
$(eval $(call mend_mutant,renewed_kept,$(mend_select),/if (evict_pick\[s\]) begin/{n;s/renewed\[s\] <= 1'b0;/renewed[s] <= renewed[s];/}))
$(eval $(call mend_mutant,second_not_first,$(mend_status),s/outstanding\[s\] <= evict_pick\[s\] | outstanding_two\[s\] | /outstanding[s] <= evict_pick[s] | /))
$(eval $(call mend_mutant,second_never,$(mend_status),s/outstanding_two\[s\] <= (evict_pick\[s\] & outstanding\[s\] & !victim_grant\[s\])/outstanding_two[s] <= (1'b0)/))
$(eval $(call mend_mutant,second_kept,$(mend_status),s/| (outstanding_two\[s\] & !victim_grant\[s\]);/| outstanding_two[s];/))
$(eval $(call mend_mutant,cause_two_dropped,$(mend_status),s/end else if (victim_grant\[s\] && outstanding_two\[s\]) begin/end else if (1'b0) begin/))
$(eval $(call mend_mutant,cause_overwritten,$(mend_status),s/if (evict_pick\[s\] && !(outstanding\[s\] && !victim_grant\[s\])) begin/if (evict_pick[s]) begin/))

# the root report in the splice cycle
$(eval $(call mend_mutant,root_after_splice,$(mend_slice),s/(!evict_busy || (clear_valid && clear_evicted && !evict_waiting))/!evict_busy/))
$(eval $(call mend_mutant,root_with_command,$(mend_slice),s/clear_valid && clear_evicted && !evict_waiting/clear_valid \&\& clear_evicted/))
$(eval $(call mend_mutant,root_any_clear,$(mend_slice),s/clear_valid && clear_evicted && !evict_waiting/clear_valid \&\& !evict_waiting/))
$(eval $(call mend_mutant,crowded_without_clear,$(mend_slice),s/oldest_crowded <= live_count - COUNT_W'(clear_valid) >= crowd_level;/oldest_crowded <= live_count >= crowd_level;/))

# the heap's insert turns
$(eval $(call mend_mutant,turns_one,$(mend_heap),s/? 2'd2 : 2'd1;/? 2'd1 : 2'd1;/))
$(eval $(call mend_mutant,turns_two,$(mend_heap),s/? 2'd2 : 2'd1;/? 2'd2 : 2'd2;/))
$(eval $(call mend_mutant,turns_at_eight,$(mend_heap),s/insert_count >= TRACK_COUNT_W'(6)/insert_count >= TRACK_COUNT_W'(8)/))
$(eval $(call mend_mutant,turns_at_four,$(mend_heap),s/insert_count >= TRACK_COUNT_W'(6)/insert_count >= TRACK_COUNT_W'(4)/))
$(eval $(call mend_mutant,turns_spent_at_once,$(mend_heap),s/insert_turns <= insert_turns - 2'd1;/insert_turns <= '0;/))
$(eval $(call mend_mutant,delete_past_turns,$(mend_heap),s/ && !(insert_turns != '0 && insert_valid);/;/))

# empty answers behind a record
$(eval $(call mend_mutant,start_past_answer,$(mend_victim),s/ && !record_held && !answer_held;/ \&\& !record_held;/))
$(eval $(call mend_mutant,answer_unspaced,$(mend_victim),s/if (answer_held && spacing == '0 && !victim_valid) begin/if (answer_held \&\& !victim_valid) begin/))
$(eval $(call mend_mutant,answer_over_record,$(mend_victim),s/if (answer_held && spacing == '0 && !victim_valid) begin/if (answer_held \&\& spacing == '0) begin/))
$(eval $(call mend_mutant,spacing_short,$(mend_victim),s/spacing <= 3'd4;/spacing <= 3'd2;/))
$(eval $(call mend_mutant,answer_data_free,$(mend_victim),s/^    if (!record_held && !answer_held) begin/    if (!record_held) begin/))
$(eval $(call mend_mutant,stale_never,$(mend_victim),s/assign stale = evict_stale;/assign stale = 1'b0;/))
$(eval $(call mend_mutant,empty_at_once,$(mend_victim),/end else if (delete_empty) begin/{n;s/answer_held <= 1'b1;/victim_valid <= 1'b1;/}))

mend_mutant_run = dir=$(mend_bench_dir)/mutants/$(1); file=$(mend_mutant_file_$(1)); \
  mkdir -p $$dir && cp -r $(mend_src)/rtl $$dir/ && sed -i "$(mend_mutant_edit_$(1))" $$dir/rtl/$$file; \
  $(call mend_judge,mend $(mend_random_run)); \
  printf '%-26s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  $(call mend_tally,$(1))

mend-mutants: $(mend_fixed_list)
	@rm -rf $(mend_bench_dir)/mutants
	@total=0; caught=0; unseen=; missed=; \
	printf '%-26s %-12s %s\n' mutant verdict "first failing check"; \
	$(foreach mutant,$(mend_mutants),$(call mend_mutant_run,$(mutant))) \
	echo "mend-mutants: $$caught of $$total caught$${unseen:+, not seen at the ports:$$unseen}$${missed:+, survived or not run:$$missed}"; \
	[ -z "$$missed" ]

endif
