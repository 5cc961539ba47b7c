# release 1.6's mend of the eviction path on release 1.4's deep-context derivative (make VARIANT=deep_mend, under
# build/deep_mend). The build assembles the derivative's source as mk/deep.mk does, keeps it as the released
# copy, and applies eco/mend's derivative patches to a second copy. Both patches carry the whole mend, ported to
# the derivative's own files. The layout is release 1.4's on the derivative's frozen outlines and pins, under its
# limits and constraints. Earlier configurations never read these patches.

deep_mend_rtl_patch := eco/mend/deep_rtl.patch
deep_mend_bench_patch := eco/mend/deep_bench.patch

.PHONY: deep-mend-sources deep-mend-diff deep-mend-designs deep-mend-designs-check

ifeq ($(VARIANT),deep_mend)

deep_mend_src := $(BUILD)/src
deep_mend_released := $(BUILD)/released

# the derivative as released: release 1.2's copies with deep/ laid over
$(deep_mend_released)/digest: $(BUILD)/metal/rtl/digest $(BUILD)/metal/bench/digest $(deep_rtl_overlay) \
  $(deep_bench_overlay) FORCE
	$(call digest,overlay deep)

$(deep_mend_released)/assembled: $(deep_mend_released)/digest $(BUILD)/metal/rtl/patched $(BUILD)/metal/bench/patched
	@rm -rf $(deep_mend_released)/rtl $(deep_mend_released)/tb && mkdir -p $(deep_mend_released)
	@cp -r $(BUILD)/metal/rtl/rtl $(deep_mend_released)/rtl && cp -r $(BUILD)/metal/bench/tb $(deep_mend_released)/tb
	@$(foreach file,$(deep_removed),rm -f $(deep_mend_released)/$(file);)
	@for file in $(deep_rtl_overlay) $(deep_bench_overlay); do \
	  mkdir -p $(deep_mend_released)/$$(dirname $${file#deep/}) && cp $$file $(deep_mend_released)/$${file#deep/} || exit 1; done
	@touch $@

# the mended copy
$(deep_mend_src)/digest: $(deep_mend_released)/digest $(deep_mend_rtl_patch) $(deep_mend_bench_patch) FORCE
	$(call digest,patch $(deep_mend_rtl_patch) $(deep_mend_bench_patch))

$(deep_mend_src)/assembled: $(deep_mend_src)/digest $(deep_mend_released)/assembled
	@rm -rf $(deep_mend_src)/rtl $(deep_mend_src)/tb && mkdir -p $(deep_mend_src)
	@cp -r $(deep_mend_released)/rtl $(deep_mend_released)/tb $(deep_mend_src)/
	@for patch_file in $(deep_mend_rtl_patch) $(deep_mend_bench_patch); do \
	  patch -s -p1 -d $(deep_mend_src) --no-backup-if-mismatch < $$patch_file || exit 1; done
	@touch $@

$(deep_mend_src)/rtl/%: $(deep_mend_src)/assembled ;
$(deep_mend_src)/tb/%: $(deep_mend_src)/assembled ;
$(deep_mend_released)/rtl/%: $(deep_mend_released)/assembled ;
$(deep_mend_released)/tb/%: $(deep_mend_released)/assembled ;

deep-mend-sources: $(deep_mend_src)/assembled $(deep_mend_released)/assembled

# what the mend changes against the derivative's source
deep-mend-diff: $(deep_mend_src)/assembled $(deep_mend_released)/assembled
	@diff -ruN $(deep_mend_released)/rtl $(deep_mend_src)/rtl; diff -ruN $(deep_mend_released)/tb $(deep_mend_src)/tb; true

# the design files' source lists are the build's own, so that sign-off reads what synthesis reads
deep_mend_bench_files := $(deep_mend_src)/tb/sabarmati_tb_pkg.sv $(deep_mend_src)/tb/sabarmati_tb.sv
deep_mend_design_run = $(PYTHON) flow/deep/design_files.py --design designs/$(1)_deep_mend.json --files "$(rtl_$(1))" \
  --all "$(rtl_$(top))" --bench "$(deep_mend_bench_files)" $(2)

deep-mend-designs:
	@$(foreach level,$(LEVELS),$(call deep_mend_design_run,$(level));)

deep-mend-designs-check:
	@failed=0; $(foreach level,$(LEVELS),$(call deep_mend_design_run,$(level),--check) || failed=1;) exit $$failed

# bench file lists: the mended RTL with the mended bench, the released RTL with the mended bench, and the
# released RTL with its own bench
deep_mend_list_command = for file in $(patsubst $(deep_mend_src)/%,$(1)/%,$(rtl_$(top))) $(1)/rtl/models/*.v \
  $(2)/tb/sabarmati_tb_pkg.sv $(2)/tb/sabarmati_tb.sv; do echo $$file; done > $@

deep_mend_fixed_list := $(deep_mend_src)/files.f
deep_mend_on_released_list := $(deep_mend_src)/files_released_rtl.f
deep_mend_released_list := $(deep_mend_released)/files.f

$(deep_mend_fixed_list): $(deep_mend_src)/assembled
	@$(call deep_mend_list_command,$(deep_mend_src),$(deep_mend_src))

$(deep_mend_on_released_list): $(deep_mend_src)/assembled $(deep_mend_released)/assembled
	@$(call deep_mend_list_command,$(deep_mend_released),$(deep_mend_src))

$(deep_mend_released_list): $(deep_mend_released)/assembled
	@$(call deep_mend_list_command,$(deep_mend_released),$(deep_mend_released))

endif

# bench runs of the mended derivative and of the derivative's RTL, on the copies and file lists above

.PHONY: bench-deep-mend bench-deep-mend-on-released bench-deep-mend-faults bench-deep-mend-reset-flood \
  deep-mend-turn-rules

ifeq ($(VARIANT),deep_mend)

deep_mend_bench_dir := $(BUILD)/bench
deep_mend_cpus ?= 0-3
deep_mend_cpu ?= 0
deep_mend_run_time ?= 300
deep_mend_design := designs/$(top)_deep_mend.json

# the runs of the design file: the derivative's twelve, where the capacity run also takes the runs of the
# eviction path but for the burst at a tick period of 16, which key_span and mend hold
deep_mend_json_runs = $(shell $(PYTHON) -c "import json; print(' '.join(p.replace('+test=', '').replace(' +', ',') \
  for p in json.load(open('$(deep_mend_design)'))['bench']['plusargs']))")

# the directed runs one by one, the run that holds them all and the capacity run, which must each fail on the
# derivative's RTL. pressure_spacing bounds what the mend costs, and passes there too
deep_mend_fault_runs := give_back key_span pressure_splices
deep_mend_on_released_runs := $(deep_mend_fault_runs) mend capacity slice_flood

# one run of the bench on file list $(1) with its log in folder $(2), on the cores $(3); it leaves status, log,
# verdict and the first error. a run passes only when its last line is BENCH PASS, and a time-out is a hang
deep_mend_run = args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
  log=$(2)/$$(echo $$run | sed 's/,case_file=[^,]*//; s/,[a-z]*_*seed=/_/g').log; \
  taskset -c $(3) timeout $(deep_mend_run_time) $(run_simulation) -f $(1) --top sabarmati_tb $$args \
    +period_ns=$(period_ns) > $$log 2>&1; status=$$?; \
  first=$$(grep -m 1 '^ERROR cycle' $$log | cut -c 1-200); \
  if [ $$status -eq 124 ]; then verdict=hang; \
  elif tail -n 1 $$log | grep -qx 'BENCH PASS'; then verdict=pass; \
  elif tail -n 1 $$log | grep -qx 'BENCH FAIL' && [ -n "$$first" ]; then verdict=FAIL; \
  else verdict="no verdict"; fi

# every run of the design file on the mended RTL, one after the other on one core, with the time of each and
# of all together
bench-deep-mend: $(deep_mend_fixed_list)
	@rm -rf $(deep_mend_bench_dir)/fixed && mkdir -p $(deep_mend_bench_dir)/fixed
	@failed=0; total=0; for run in $(deep_mend_json_runs); do \
	  start=$$(date +%s%N); \
	  $(call deep_mend_run,$(deep_mend_fixed_list),$(deep_mend_bench_dir)/fixed,$(deep_mend_cpu)); \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + milliseconds )); \
	  seconds=$$(echo $$milliseconds | awk '{ printf "%.1f", $$1 / 1000 }'); \
	  if [ "$$verdict" = pass ]; then echo "bench-deep-mend $$run: pass ($$seconds s)"; \
	  else echo "bench-deep-mend $$run: $$verdict ($$log) $$first"; failed=1; fi; \
	done; \
	echo "bench-deep-mend: $(words $(deep_mend_json_runs)) runs in $$(echo $$total | awk '{ printf "%.1f", $$1 / 1000 }') s on one core"; \
	exit $$failed

# the new runs on the derivative's RTL with the mended bench must each fail by a check of the bench
bench-deep-mend-on-released: $(deep_mend_on_released_list)
	@rm -rf $(deep_mend_bench_dir)/on-released && mkdir -p $(deep_mend_bench_dir)/on-released
	@failed=0; for run in $(deep_mend_on_released_runs); do \
	  $(call deep_mend_run,$(deep_mend_on_released_list),$(deep_mend_bench_dir)/on-released,$(deep_mend_cpus)); \
	  if [ "$$verdict" = FAIL ]; then \
	    echo "bench-deep-mend-on-released $$run: fails as it must ($$(grep -c '^ERROR cycle' $$log) errors, first: $$first)"; \
	  else echo "bench-deep-mend-on-released $$run: $$verdict on the derivative's RTL ($$log)"; failed=1; fi; \
	done; exit $$failed

# planted faults of the mend, the edits of mk/mend_bench.mk on a copy of the mended derivative. A fault is
# caught when one of its runs ends in BENCH FAIL or hangs; an edit that matches nothing, a run without a verdict,
# or a survivor that deep_mend_unseen does not list fails the target
deep_mend_grant := granule/granule_grant_pipeline.sv
deep_mend_select := top/victim_select.sv
deep_mend_links := slice/link_stream.sv
deep_mend_victim := slice/victim_unit.sv
deep_mend_status := top/status_fifo.sv
deep_mend_faults :=
define deep_mend_fault
deep_mend_faults += $(1)
deep_mend_fault_file_$(1) := $(2)
deep_mend_fault_edit_$(1) := $(3)
deep_mend_fault_runs_$(1) := $(4)
endef

$(eval $(call deep_mend_fault,give_back_left_out,$(deep_mend_grant),s/(prefetch_valid || returned_valid || give_back)/(prefetch_valid || returned_valid)/,give_back))
$(eval $(call deep_mend_fault,hold_without_busy,$(deep_mend_select),s/assign age_hold = |(hold_valid & due_after);/assign age_hold = |(hold_valid \& due_after \& ~outstanding);/,key_span))
$(eval $(call deep_mend_fault,stand_in_dropped,$(deep_mend_select),s/^  assign hold_valid = .*;/  assign hold_valid = valid_q;/,key_span))
$(eval $(call deep_mend_fault,hold_before_advance,$(deep_mend_select),s/assign limit_after = tick_advance ? hold_limit_next : hold_limit;/assign limit_after = hold_limit;/,key_span))
$(eval $(call deep_mend_fault,hold_without_room,$(deep_mend_select),s/assign tick_hold = room_hold | age_hold;/assign tick_hold = age_hold;/,pressure_splices))
$(eval $(call deep_mend_fault,offset_unclamped,top/top_logic.sv,s/cfg_offset <= (quota_offset > age_timeout) ? age_timeout : quota_offset;/cfg_offset <= quota_offset;/,key_span))
$(eval $(call deep_mend_fault,record_at_accept,$(deep_mend_victim),s/^              record_held <= 1'b1;/              victim_valid <= 1'b1;/,pressure_splices))
$(eval $(call deep_mend_fault,owed_one_short,$(deep_mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ - CREDIT_W'(link_credit_in);/,pressure_splices key_span))
$(eval $(call deep_mend_fault,owed_one_over,$(deep_mend_links),s/ + CREDIT_W'(1) - CREDIT_W'(link_credit_in);/ + CREDIT_W'(2) - CREDIT_W'(link_credit_in);/,pressure_splices key_span))

# the second eviction of a slice: its cause kept apart from the first one's, and each slice's settle window
$(eval $(call deep_mend_fault,cause_two_unused,$(deep_mend_status),s/if (evict_pick\[s\] && outstanding\[s\] && !victim_grant\[s\])/if (evict_pick[s] \&\& 1'b0)/;s/if (evict_pick\[s\] && !(outstanding\[s\] && !victim_grant\[s\]))/if (evict_pick[s] \&\& !(1'b0))/,crowd_edge))
$(eval $(call deep_mend_fault,settle_index_bit_one,$(deep_mend_select),s/assign busy\[s\] = outstanding\[s\] | (settle\[s\] != '0)/assign busy[s] = outstanding[s] | (settle[s ^ 2] != '0)/,pressure_spacing))
$(eval $(call deep_mend_fault,second_eviction_lost,$(deep_mend_select),s/assign ready\[s\] = .*;/assign ready[s] = !outstanding[s];/,slice_flood))
$(eval $(call deep_mend_fault,settle_index_bit_zero,$(deep_mend_select),s/assign busy\[s\] = outstanding\[s\] | (settle\[s\] != '0)/assign busy[s] = outstanding[s] | (settle[s ^ 1] != '0)/,pressure_spacing))

# the heap's insert turns: one insert after every delete, and release 1.7's rule, whose second turn also goes
# within 64 entries of a full heap
deep_mend_heap := slice/heap.sv
$(eval $(call deep_mend_fault,insert_turns_one,$(deep_mend_heap),s/insert_turns <= (insert_count >= TRACK_COUNT_W'(6) && size < NODE_W'(SECOND_TURN_SIZE)) ? 2'd2 : 2'd1;/insert_turns <= 2'd1;/,single_slice))
$(eval $(call deep_mend_fault,second_turn_near_full,$(deep_mend_heap),s/TRACK_COUNT_W'(6) && size < NODE_W'(SECOND_TURN_SIZE)/TRACK_COUNT_W'(6)/,single_slice))

# the fault that the ports cannot show, as for the other mended designs: the tick takes one step more than the
# rule allows when a hold begins, so a key stands one tick past the timeout until its eviction, and the ports
# place a key only to within two ticks
deep_mend_unseen := hold_before_advance

deep_mend_fault_run = dir=$(deep_mend_bench_dir)/faults/$(1); file=$(deep_mend_fault_file_$(1)); \
  mkdir -p $$dir && cp -r $(deep_mend_src)/rtl $$dir/ && sed -i "$(deep_mend_fault_edit_$(1))" $$dir/rtl/$$file; \
  if cmp -s $$dir/rtl/$$file $(deep_mend_src)/rtl/$$file; then verdict="NOT APPLIED"; where="the edit matched nothing"; \
  else \
    sed 's\#^$(deep_mend_src)/rtl/\#'$$dir'/rtl/\#' $(deep_mend_fixed_list) > $$dir/files.f; verdict=SURVIVED; \
    where="every run passed"; \
    for run in $(deep_mend_fault_runs_$(1)); do \
      $(call deep_mend_run,$$dir/files.f,$$dir,$(deep_mend_cpus)); \
      if [ "$$verdict" = hang ]; then verdict=caught; where="$$run hangs"; break; fi; \
      if [ "$$verdict" = pass ]; then verdict=SURVIVED; continue; fi; \
      if [ "$$verdict" = FAIL ]; then verdict=caught; \
        where="$$run: $$(echo "$$first" | sed 's/^ERROR cycle [0-9]* //' | cut -c 1-100)"; break; fi; \
      where="$$run ended without one ($$log)"; break; \
    done; \
  fi; \
  printf '%-22s %-12s %s\n' $(1) "$$verdict" "$$where"; \
  total=$$((total + 1)); \
  if [ "$$verdict" = caught ]; then caught=$$((caught + 1)); \
  elif [ "$$verdict" = SURVIVED ] && echo " $(deep_mend_unseen) " | grep -q " $(1) "; then unseen="$$unseen $(1)"; \
  else missed="$$missed $(1)"; fi;

bench-deep-mend-faults: $(deep_mend_fixed_list)
	@rm -rf $(deep_mend_bench_dir)/faults
	@total=0; caught=0; unseen=; missed=; \
	$(foreach fault,$(deep_mend_faults),$(call deep_mend_fault_run,$(fault))) \
	echo "bench-deep-mend-faults: $$caught of $$total caught$${unseen:+, not seen at the ports:$$unseen}$${missed:+, missed:$$missed}"; \
	[ -z "$$missed" ]

# the flood of new flows into slice 0 at the reset crowd level, on the mended RTL and on the derivative's RTL with
# the mended bench, compared draw by draw. It fails on the source as built, a listed miss, and stays out of the
# design file and CI
deep_mend_reset_flood_dir := $(deep_mend_bench_dir)/reset-flood

bench-deep-mend-reset-flood: $(deep_mend_fixed_list) $(deep_mend_on_released_list)
	@rm -rf $(deep_mend_reset_flood_dir) && mkdir -p $(deep_mend_reset_flood_dir)/mended $(deep_mend_reset_flood_dir)/derivative
	@run=slice_reset_flood; \
	  $(call deep_mend_run,$(deep_mend_fixed_list),$(deep_mend_reset_flood_dir)/mended,$(deep_mend_cpu)); \
	  echo "bench-deep-mend-reset-flood: mended RTL $$verdict$${first:+, first: $$first}"; \
	  $(call deep_mend_run,$(deep_mend_on_released_list),$(deep_mend_reset_flood_dir)/derivative,$(deep_mend_cpu)); \
	  echo "bench-deep-mend-reset-flood: the derivative's RTL $$verdict"; \
	  $(PYTHON) eco/mend/flood_figures.py compare --mended $(deep_mend_reset_flood_dir)/mended/slice_reset_flood.log \
	    --released $(deep_mend_reset_flood_dir)/derivative/slice_reset_flood.log --draws 4 --limit 3.11

# the heap's insert turn rules of eco/mend/turn_rules.py, each on a copy of the mended RTL, and the derivative's
# RTL, in the saturated single-slice run and the flood at the reset crowd level; the table goes to
# runs/deep_mend_turn_rules.txt. The study is outside the build and CI
deep_mend_turn_dir := $(deep_mend_bench_dir)/turn-rules
deep_mend_turn_rules = $(shell $(PYTHON) eco/mend/turn_rules.py --list | cut -f 1)

deep-mend-turn-rules: $(deep_mend_fixed_list) $(deep_mend_on_released_list)
	@rm -rf $(deep_mend_turn_dir) && mkdir -p $(deep_mend_turn_dir)/derivative
	@for rule in $(deep_mend_turn_rules); do \
	  $(PYTHON) eco/mend/turn_rules.py --rtl $(deep_mend_src)/rtl --out $(deep_mend_turn_dir)/$$rule $$rule || exit 1; \
	  sed 's#^$(deep_mend_src)/rtl/#$(deep_mend_turn_dir)/'$$rule'/rtl/#' $(deep_mend_fixed_list) \
	    > $(deep_mend_turn_dir)/$$rule/files.f; done
	@cp $(deep_mend_on_released_list) $(deep_mend_turn_dir)/derivative/files.f
	@core=0; for rule in derivative $(deep_mend_turn_rules); do \
	  ( for run in single_slice slice_reset_flood; do \
	      $(call deep_mend_run,$(deep_mend_turn_dir)/$$rule/files.f,$(deep_mend_turn_dir)/$$rule,$$core); \
	      echo "deep-mend-turn-rules $$rule $$run: $$verdict"; done ) & \
	  core=$$(( (core + 1) % 4 )); [ $$core -ne 0 ] || wait; done; wait
	@$(PYTHON) eco/mend/flood_figures.py study --folder $(deep_mend_turn_dir) --draws 4 \
	  derivative $(deep_mend_turn_rules) > $(deep_mend_turn_dir)/table.txt; status=$$?; \
	  cat $(deep_mend_turn_dir)/table.txt; cp $(deep_mend_turn_dir)/table.txt runs/deep_mend_turn_rules.txt; exit $$status

endif

# sign-off of the mended derivative from a clean checkout (make VARIANT=deep_mend signoff): every level laid out
# again from the mended source, the derivative's final layouts that the frozen checks start from, the sign-off
# command on both partitions side by side and then on the top, whose levels check reads their runs, the project's
# own checks and spare checks with their planted faults, and each level's abstract against the derivative's. The
# earlier releases' final DEFs are checked apart, by make release-defs-check

.PHONY: deep-mend-signoff deep-mend-databases deep-mend-faults deep-mend-abstract-check deep-mend-function-check \
  ci-deep-mend

# the derivative's final layouts and views in build/deep, each by its own rules
deep_mend_start := build/deep

deep-mend-databases:
	$(MAKE) VARIANT=deep GRADE= COMPACT_SHAPE= DEEP_HEIGHT= final views $(top)-final $(top)-views

ifeq ($(VARIANT),deep_mend)

function-check: $(deep_mend_src)/assembled deep-mend-designs-check

deep-mend-signoff: $(deep_mend_src)/assembled final views $(top)-final $(top)-views deep-mend-databases
	@status=0; \
	  $(MAKE) -k -j 2 $(foreach level,$(PARTITIONS),signoff-$(level)) || status=1; \
	  $(MAKE) signoff-$(top) || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) spares-check-all || status=1; \
	  $(MAKE) deep-mend-abstract-check || status=1; \
	  $(MAKE) deep-mend-faults || status=1; \
	  exit $$status

# each own check and the spare check fail on their planted faults in this build
deep-mend-faults:
	@status=0; \
	  $(MAKE) own-checks-faults || status=1; \
	  $(MAKE) spares-check-all-fault || status=1; \
	  exit $$status

# every level's abstract is the derivative's byte for byte, so that the mended levels drop into the
# derivative's places with nothing to change around them
deep_mend_abstract = $(if $(filter $(top),$(1)),$(top_dir),$(BUILD)/$(1))/views/$(1).lef
deep_mend_abstract_start = $(deep_mend_start)/$(1)/views/$(1).lef

deep-mend-abstract-check: $(foreach level,$(LEVELS),$(call deep_mend_abstract,$(level)))
	@failed=0; $(foreach level,$(LEVELS),\
	  if [ ! -f $(call deep_mend_abstract_start,$(level)) ]; then \
	    echo "$(level) abstract: no $(call deep_mend_abstract_start,$(level)) to compare with FAIL"; failed=1; \
	  elif cmp -s $(call deep_mend_abstract,$(level)) $(call deep_mend_abstract_start,$(level)); then \
	    echo "$(level) abstract: $(call deep_mend_abstract,$(level)) is the derivative's byte for byte PASS"; \
	  else echo "$(level) abstract: $(call deep_mend_abstract,$(level)) differs from $(call deep_mend_abstract_start,$(level)) FAIL"; \
	    failed=1; fi;) exit $$failed

# hand-off: every level's views, netlists, extraction and GDS, with the spare lists, in $(BUILD)/handoff
.PHONY: handoff
handoff:
	@$(MAKE) handoff-variant handoff_variant=deep_mend

endif

# CI covers the mended derivative with the sign-off command's lock and design checks at every level, the bench at
# the top (the partitions' bench runs are the same twelve), the design files' source lists, and every level
# through placement with the sign-off command's early checks. Mutants and coverage are left to the whole runs
deep_mend_function_command = $(SIGNOFF) run signoff/$(1)_deep_mend.toml -j $(THREADS) --only $(2) \
  --out $(BUILD)/signoff-function/$(1)

deep-mend-function-check: $(if $(filter deep_mend,$(VARIANT)),$(deep_mend_src)/assembled deep-mend-designs-check)
	$(call deep_mend_function_command,context_slice,lock$(comma)design)
	$(call deep_mend_function_command,granule_manager,lock$(comma)design)
	$(call deep_mend_function_command,$(top),lock$(comma)design$(comma)bench)

ci-deep-mend:
	$(MAKE) VARIANT=deep_mend deep-mend-function-check early-check

ci: ci-deep-mend
