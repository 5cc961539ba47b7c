# release 1.5's layouts of the evicted-contexts fix (VARIANT=compact_fix and VARIANT=eco_fix, mk/evicted.mk)

fix_make := $(MAKE) --no-print-directory

ifneq ($(filter $(VARIANT),$(evicted_variants)),)

# starts
# each fix starts from its design's released layouts, which the design's own make rules build
fix_start_granule_compact_fix := build/compact/granule_manager
fix_start_slice_compact_fix := build/compact/context_slice
fix_start_top_compact_fix := build/compact/$(top)
fix_start_top_final_compact_fix := build/compact/$(top)/final
fix_start_signoff_compact_fix := build/compact/signoff
fix_start_limits_compact_fix := signoff/$(top)_compact.limits.toml
fix_start_make_compact_fix := VARIANT=compact GRADE= COMPACT_SHAPE= DEEP_HEIGHT= final views $(top)-final

# the ECO design's top was never routed again: the released ECO top finishes the frozen top's routed database
fix_start_granule_eco_fix := build/eco/granule_manager
fix_start_slice_eco_fix := build/context_slice
fix_start_top_eco_fix := build/$(top)
fix_start_top_final_eco_fix := build/eco/$(top)/final
fix_start_signoff_eco_fix := build/signoff
fix_start_limits_eco_fix := signoff/$(top).limits.toml
fix_start_make_eco_fix := VARIANT= GRADE= COMPACT_SHAPE= DEEP_HEIGHT= final views $(top)-final eco

fix_start_granule := $(fix_start_granule_$(VARIANT))
fix_start_slice := $(fix_start_slice_$(VARIANT))
fix_start_top := $(fix_start_top_$(VARIANT))
fix_start_top_final := $(fix_start_top_final_$(VARIANT))
fix_start_signoff := $(fix_start_signoff_$(VARIANT))
fix_start_db := $(fix_start_granule)/final/$(eco_level).odb

# every start layout that the fix reads
fix_start_files := $(fix_start_db) $(fix_start_granule)/final/$(eco_level).def $(fix_start_granule)/views/$(eco_level).lef \
  $(fix_start_slice)/final/context_slice.v $(fix_start_slice)/final/context_slice.def \
  $(fix_start_slice)/final/context_slice.gds $(fix_start_slice)/place/scan_chains.txt \
  $(fix_start_slice)/views/context_slice.lef \
  $(foreach corner,$(view_corners),$(fix_start_slice)/views/context_slice_$(corner).lib \
  $(fix_start_slice)/views/context_slice_$(corner).spef $(fix_start_slice)/views/clock_$(corner).txt) \
  $(fix_start_top)/route/$(top).odb $(fix_start_top)/place/scan_chains.txt $(fix_start_top)/floorplan/outline.tcl \
  $(fix_start_top_final)/$(top).def $(fix_start_top_final)/$(top).v

# The start's make keeps this make's flags but none of its command-line variables: the start's digests hold the
# cores and threads that it was built with, by release-defs among others, and other values would build it again.
.PHONY: evicted-starts
evicted-starts:
	env MAKEFLAGS="$${MAKEFLAGS%% -- *}" $(MAKE) $(fix_start_make_$(VARIANT))

# the fix's stages stand apart from the level's own folders, whose rules the release's make files define
fix_dir := $(BUILD)/evicted
fix_gm_dir := $(fix_dir)/$(eco_level)
fix_top_dir := $(fix_dir)/$(top)
fix_settings := flow/$(VARIANT)/eco_$(eco_level).tcl
fix_settings_files := $(fix_settings) flow/eco/$(eco_level).tcl $(call level_settings_files,$(eco_level)) \
  $(if $(filter compact_fix,$(VARIANT)),flow/compact/$(eco_level).tcl flow/spare/$(eco_level).tcl flow/spare/common.tcl)

# patch
# the fixed netlist against the start's final database, compared by simulation. The ECO design's database
# already holds the ceiling's eco_cell and eco_net names, so the fix names its own with another prefix. The
# patch takes a start net wherever its simulated value equals a net of the fix, and at the default 16,384
# patterns a net that is low in 44 of them was taken for another that differs in rarer cases, which sign-off's
# equivalence check found on the compact's counter read; four times as many patterns leave no such match.
fix_patch_dir := $(fix_gm_dir)/patch
fix_netlist := $(BUILD)/$(eco_level)/synth/$(eco_level).v

fix_patch_command = $(call pin_cpus,$(eco_level)) env INPUT_DB=$(fix_start_db) DUMP=$(fix_patch_dir)/routed.tsv \
  $(run_layout) flow/eco/dump.tcl && \
  $(call pin_cpus,$(eco_level)) env $(call level_env,$(eco_level)) INPUT_DB= NETLIST=$(fix_netlist) \
  DUMP=$(fix_patch_dir)/new.tsv $(run_layout) flow/eco/dump.tcl && \
  $(call pin_cpus,$(eco_level)) $(PYTHON) flow/eco/patch.py --routed $(fix_patch_dir)/routed.tsv --new $(fix_patch_dir)/new.tsv \
  --liberty $(call cell_libs,SS) $(call memory_libs,$(eco_level)) \
  --patch $(fix_patch_dir)/patch.tcl --report $(fix_patch_dir)/report.txt --prefix evicted --width 65536

$(fix_patch_dir)/digest: $(fix_start_db) $(fix_netlist) flow/eco/dump.tcl flow/eco/patch.py flow/eco/netlists.py FORCE
	$(call digest,$(fix_patch_command))

$(fix_patch_dir)/patch.tcl $(fix_patch_dir)/report.txt $(fix_patch_dir)/routed.tsv &: $(fix_patch_dir)/digest
	$(call logged,$(fix_patch_command),$(fix_patch_dir)/patch.log,$(eco_level) $(VARIANT))

.PHONY: evicted-patch
evicted-patch: $(fix_patch_dir)/patch.tcl
	@head -n 3 $(fix_patch_dir)/report.txt

# spare count
# the patch's cells against the spare islands within reach of the lane queues, the splice slot and the counter
# read, written before the stage is chosen. The ECO design has no island, so its count has no spare list.
fix_spare_dir := $(fix_gm_dir)/spares
fix_spare_count := $(fix_spare_dir)/spare_count.txt
fix_spare_list := $(if $(filter compact_fix,$(VARIANT)),$(fix_spare_dir)/start_spares.tsv)
# the spare plan's own reach: every register within 30 um of an island
fix_spare_reach := 30
fix_spare_groups := lanes='gen_lane\[[0-3]\]\.u_link_queue\.' splice_slot='u_splice\.' \
  counter_read='u_registers\.(cfg_read_|request_|gen_counter\[7\]\.)'

$(fix_spare_dir)/start_spares.tsv: $(fix_start_granule)/final/$(eco_level).def flow/spare_list.py checks/spares.py
	@mkdir -p $(@D)
	$(call pin_cpus,$(eco_level)) $(PYTHON) flow/spare_list.py --def $< $(foreach lef,$(CELL_LEFS),--lef $(lef)) --level $(eco_level) --out $@

$(fix_spare_count): $(fix_patch_dir)/patch.tcl $(fix_patch_dir)/routed.tsv $(fix_spare_list) flow/evicted/spare_count.py
	@mkdir -p $(@D)
	$(call pin_cpus,$(eco_level)) $(PYTHON) flow/evicted/spare_count.py --level $(eco_level)_$(VARIANT) --routed $(fix_patch_dir)/routed.tsv \
	  --patch $(fix_patch_dir)/patch.tcl $(if $(fix_spare_list),--spares $(fix_spare_list)) --reach $(fix_spare_reach) \
	  $(foreach group,$(fix_spare_groups),--group $(group)) --out $@

.PHONY: evicted-spare-count
evicted-spare-count: $(fix_spare_count)
	@cat $<

# ECO stage
# the project's ECO stage on the start's final database, first as a trial that stops on global routes, then
# through the detailed route
fix_stage_command = $(call pin_cpus,$(eco_level)) env $(call backend_env,$(eco_level)) ECO_SETTINGS=$(fix_settings) \
  PATCH=$(fix_patch_dir)/patch.tcl STAGE_DIR=$(fix_gm_dir)/$(1) INPUT_DB=$(fix_start_db) $(run_layout) $(2)

fix_stage_inputs := $(fix_start_db) $(fix_patch_dir)/patch.tcl flow/eco/apply.tcl flow/common.tcl $(fix_settings_files) \
  $(call level_sdc,$(eco_level))

$(fix_gm_dir)/trial/digest: $(fix_stage_inputs) flow/evicted/trial.tcl FORCE
	$(call digest,$(call fix_stage_command,trial,flow/evicted/trial.tcl))

$(fix_gm_dir)/trial/trial.txt: $(fix_gm_dir)/trial/digest
	$(call logged,$(call fix_stage_command,trial,flow/evicted/trial.tcl),$(fix_gm_dir)/trial/trial.log,$(eco_level) $(VARIANT))

$(fix_gm_dir)/route/digest: $(fix_stage_inputs) FORCE
	$(call digest,$(call fix_stage_command,route,flow/eco/apply.tcl))

$(foreach file,$(eco_level).odb scan_chains.txt frozen.toml changes.txt,$(fix_gm_dir)/route/$(file)) &: $(fix_gm_dir)/route/digest
	$(call logged,$(call fix_stage_command,route,flow/eco/apply.tcl),$(fix_gm_dir)/route/route.log,$(eco_level) $(VARIANT))

.PHONY: evicted-trial evicted-route
evicted-trial: $(fix_gm_dir)/trial/trial.txt
	@cat $<
evicted-route: $(fix_gm_dir)/route/$(eco_level).odb
	@cat $(fix_gm_dir)/route/summary.txt

# final layout and views, by the level's own scripts; every corner's view is written in a session of its own
fix_final_command = $(call pin_cpus,$(eco_level)) env $(call backend_env,$(eco_level)) STAGE_DIR=$(fix_gm_dir)/final \
  INPUT_DB=$(fix_gm_dir)/route/$(eco_level).odb $(run_layout) flow/finish.tcl

$(fix_gm_dir)/final/digest: $(fix_gm_dir)/route/$(eco_level).odb flow/finish.tcl flow/common.tcl \
  $(call level_settings_files,$(eco_level)) $(fix_settings_files) $(call level_sdc,$(eco_level)) FORCE
	$(call digest,$(fix_final_command))

$(foreach suffix,odb def v gds spef lyt,$(fix_gm_dir)/final/$(eco_level).$(suffix)) &: $(fix_gm_dir)/final/digest
	$(call logged,$(fix_final_command),$(fix_gm_dir)/final/final.log,$(eco_level) $(VARIANT))

fix_view_dir := $(fix_gm_dir)/views
fix_views_command = $(call pin_cpus,$(eco_level)) env LEVEL=$(eco_level) THREADS=$(THREADS) \
  SDC=$(call level_sdc,$(eco_level)) SETTINGS=$(call level_settings,$(eco_level)) CORNER=$(1) \
  LIBS="$(call cell_libs,$(1)) $(call memory_libs,$(eco_level))" STAGE_DIR=$(fix_view_dir) \
  INPUT_DB=$(fix_gm_dir)/final/$(eco_level).odb $(run_layout) flow/views.tcl

define fix_view_rules
$(fix_view_dir)/$(1).digest: $(fix_gm_dir)/final/$(eco_level).odb flow/views.tcl flow/common.tcl \
  $(call level_settings_files,$(eco_level)) $(fix_settings_files) $(call level_sdc,$(eco_level)) FORCE
	$$(call digest,$$(call fix_views_command,$(1)))

$(foreach suffix,lib spef,$(fix_view_dir)/$(eco_level)_$(1).$(suffix)) $(fix_view_dir)/clock_$(1).txt \
  $(if $(filter SS,$(1)),$(fix_view_dir)/$(eco_level).lef) &: $(fix_view_dir)/$(1).digest
	$$(call logged,$$(call fix_views_command,$(1)),$(fix_view_dir)/views_$(1).log,$(eco_level) $(VARIANT))
endef
$(foreach corner,$(view_corners),$(eval $(call fix_view_rules,$(corner))))

fix_views := $(fix_view_dir)/$(eco_level).lef $(foreach corner,$(view_corners),$(fix_view_dir)/$(eco_level)_$(corner).lib \
  $(fix_view_dir)/$(eco_level)_$(corner).spef $(fix_view_dir)/clock_$(corner).txt)

.PHONY: evicted-final evicted-views
evicted-final: $(fix_gm_dir)/final/$(eco_level).odb
	@cat $(fix_gm_dir)/final/summary.txt
evicted-views: $(fix_views)
	@grep -H . $(fix_view_dir)/clock_*.txt

# new paths
# setup and hold through every cell that the stage added, on the final layout and its extraction, one corner a
# session
fix_paths_command = $(call pin_cpus,$(eco_level)) env CORNER=$(1) LIBS="$(call cell_libs,$(1)) $(call memory_libs,$(eco_level))" \
  INPUT_DB=$(fix_gm_dir)/final/$(eco_level).odb SDC=$(call level_sdc,$(eco_level)) SPEF=$(fix_gm_dir)/final/$(eco_level).spef \
  CHANGES=$(fix_gm_dir)/route/changes.txt OUTPUT=$(fix_gm_dir)/paths_$(1).tsv $(run_layout) flow/evicted/new_paths.tcl

define fix_paths_rule
$(fix_gm_dir)/paths_$(1).tsv: $(fix_gm_dir)/final/$(eco_level).odb $(fix_gm_dir)/route/changes.txt flow/evicted/new_paths.tcl
	$$(call logged,$$(call fix_paths_command,$(1)),$(fix_gm_dir)/paths_$(1).log,$(eco_level) $(VARIANT))
endef
$(foreach corner,SS FF,$(eval $(call fix_paths_rule,$(corner))))

# the worst of each column, and every pin's line in the files
.PHONY: evicted-paths
evicted-paths: $(fix_gm_dir)/paths_SS.tsv $(fix_gm_dir)/paths_FF.tsv
	@for corner in SS FF; do awk -F'\t' -v corner=$$corner '!/^#/ && $$1 != "cell" { \
	  if ($$6 != "-" && (setup == "" || $$6 < setup)) setup = $$6; if ($$9 != "-" && (hold == "" || $$9 < hold)) hold = $$9; \
	  pins++ } \
	  END {printf "%s: %d pins of added cells, worst setup %s ps, worst hold %s ps\n", corner, pins, setup, hold}' \
	  $(fix_gm_dir)/paths_$$corner.tsv; done

# top
# the start's routed top finished again over the fixed granule manager's views and GDS
fix_partition_dirs := $(fix_start_slice) $(fix_gm_dir)
fix_partition_lefs := $(foreach dir,$(fix_partition_dirs),$(dir)/views/$(notdir $(dir)).lef)
fix_partition_views = $(foreach dir,$(fix_partition_dirs),$(dir)/views/$(notdir $(dir))_$(1).lib)
fix_partition_gds := $(foreach dir,$(fix_partition_dirs),$(dir)/final/$(notdir $(dir)).gds)
fix_top_settings_files := $(top_settings_files) \
  $(if $(filter compact_fix,$(VARIANT)),flow/compact/$(top).tcl flow/spare/$(top).tcl flow/spare/common.tcl)

fix_top_env = LEVEL=$(top) THREADS=$(THREADS) SDC=$(top_sdc) SETTINGS=$(top_settings) LIBS= \
  SLOW_LIBS="$(call cell_libs,SS) $(call fix_partition_views,SS)" \
  FAST_LIBS="$(call cell_libs,FF) $(call fix_partition_views,FF)" \
  PARTITION_LEFS="$(fix_partition_lefs)" PARTITION_VIEWS="$(foreach dir,$(fix_partition_dirs),$(dir)/views)" \
  PARTITION_GDS="$(fix_partition_gds)" DONT_USE="$(layout_dont_use)" \
  CELL_GDS="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

fix_top_command = $(call pin_cpus,$(top)) env $(fix_top_env) STAGE_DIR=$(fix_top_dir)/final \
  INPUT_DB=$(fix_start_top)/route/$(top).odb $(run_layout) $(top_flow)/finish.tcl

$(fix_top_dir)/final/digest: $(fix_start_top)/route/$(top).odb $(fix_partition_lefs) $(fix_partition_gds) \
  $(call fix_partition_views,SS) $(call fix_partition_views,FF) $(foreach dir,$(fix_partition_dirs),$(dir)/views/clock_SS.txt \
  $(dir)/views/clock_FF.txt) $(top_flow)/finish.tcl flow/merge_gds.py flow/common.tcl $(fix_top_settings_files) $(top_sdc) FORCE
	$(call digest,$(fix_top_command))

$(foreach suffix,odb def v gds spef lyt,$(fix_top_dir)/final/$(top).$(suffix)) &: $(fix_top_dir)/final/digest
	$(call logged,$(fix_top_command),$(fix_top_dir)/final/final.log,$(top) $(VARIANT))

.PHONY: evicted-top
evicted-top: $(fix_top_dir)/final/$(top).odb
	@cat $(fix_top_dir)/final/summary.txt

# the top's final DEF against the start's, and against a copy with one component moved, which it must fail
fix_top_same = if cmp -s $(fix_start_top_final)/$(top).def $(1); then \
  echo "$(top) layout: the fix's final DEF equals the start's final DEF PASS"; \
  else echo "$(top) layout: the fix's final DEF differs from the start's final DEF FAIL"; false; fi

# own checks
# the project's own sign-off checks on the fixed layouts and RTL, each by the released design's script
fix_own_dir := $(fix_dir)/own-checks
fix_fault_dir := $(fix_dir)/faults
fix_gm_netlist := $(fix_gm_dir)/final/$(eco_level).v
fix_top_netlist := $(fix_top_dir)/final/$(top).v
fix_gm_chains := $(fix_gm_dir)/route/scan_chains.txt
fix_slice_netlist := $(fix_start_slice)/final/context_slice.v

fix_scan_partitions := --partition context_slice:$(fix_slice_netlist):$(fix_start_slice)/place/scan_chains.txt \
  --partition $(eco_level):$(fix_gm_netlist):$(fix_gm_chains)
fix_scan_run = $(own_pin) env SIMULATE="$(own_netlist_simulation)" $(PYTHON) checks/scan_shift.py --level $(1) \
  --netlist $(2) --order $(3) $(4) --models $(own_models) --work $(5)
fix_scan_all = $(call fix_scan_run,$(eco_level),$(fix_gm_netlist),$(fix_gm_chains),,$(fix_own_dir)/scan/$(eco_level)) || failed=1; \
  $(call fix_scan_run,$(top),$(fix_top_netlist),$(fix_start_top)/place/scan_chains.txt,$(fix_scan_partitions),\
  $(fix_own_dir)/scan/$(top)) || failed=1;

fix_reset_files := $(fix_own_dir)/reset/files.f
$(fix_reset_files): $(evicted_fixed_list)
	@mkdir -p $(@D)
	@grep -v '^$(evicted_src)/tb/' $(evicted_fixed_list) > $@
	@echo tests/reset_xcheck_tb.sv >> $@
fix_reset_run = $(own_pin) env SIMULATE="$(own_simulation)" $(PYTHON) checks/reset_xcheck.py --files $(1) \
  --top reset_xcheck_tb --work $(2)

fix_slvt_levels := context_slice:final:$(fix_slice_netlist) $(eco_level):final:$(fix_gm_netlist) $(top):final:$(fix_top_netlist)
fix_slvt_run = $(own_pin) $(PYTHON) checks/vt_share.py --limit $(slvt_share_pct) $(or $(1),$(fix_slvt_levels))

# the bench figures against the goals of the start's own top limits
fix_figures_run = $(own_pin) env SIMULATE="$(own_simulation)" $(PYTHON) checks/bench_figures.py --files $(1) \
  --top sabarmati_tb --limits $(fix_start_limits_$(VARIANT)) --period-ns $(period_ns) --work $(2) $(or $(3),$(own_figures))

fix_clock_slew_command = $(own_pin) env LEVEL=$(1) CORNER=$(2) MODE=$(3) LIMIT_PS=$(call clock_slew_limit,$(2)) \
  LIBS="$(call cell_libs,$(2)) $(if $(filter $(top),$(1)),$(call fix_partition_views,$(2)),$(call memory_libs,$(1)))" \
  INPUT_DB=$(4)/final/$(1).odb SDC=$(call level_sdc,$(1),$(3)) SPEF=$(or $(5),$(4)/final/$(1).spef) \
  $(own_layout) checks/clock_slew.tcl
fix_clock_slew_run = $(call fix_clock_slew_command,$(1),$(2),$(3),$(4)) > $(fix_own_dir)/clock-slew/$(1)_$(2)_$(3).log 2>&1; \
  status=$$?; grep -E ' (PASS|FAIL)$$' $(fix_own_dir)/clock-slew/$(1)_$(2)_$(3).log \
  || tail -n 20 $(fix_own_dir)/clock-slew/$(1)_$(2)_$(3).log; [ $$status -eq 0 ] || failed=1;
fix_clock_slew_all = $(foreach corner,$(own_corners),$(foreach mode,$(own_modes),\
  $(call fix_clock_slew_run,$(eco_level),$(corner),$(mode),$(fix_gm_dir)) \
  $(call fix_clock_slew_run,$(top),$(corner),$(mode),$(fix_top_dir))))

fix_flat_spefs = $(foreach slice,0 1 2 3,u_slice$(slice):$(fix_start_slice)/views/context_slice_$(1).spef) \
  u_granule:$(fix_view_dir)/$(eco_level)_$(1).spef
fix_flat_command = $(own_pin) env TOP=$(top) CORNER=$(1) MODE=$(2) SDC=$(or $(3),$(call level_sdc,$(top),$(2))) \
  LIBS="$(call cell_libs,$(1)) $(foreach memory,$(flat_memories),$(lib_dir)/$(memory).lib)" \
  NETLISTS="$(fix_slice_netlist) $(fix_gm_netlist) $(fix_top_netlist)" \
  TOP_SPEF=$(fix_top_dir)/final/$(top).spef PARTITION_SPEFS="$(call fix_flat_spefs,$(1))" $(own_layout) checks/flat_timing.tcl
fix_flat_run = $(call fix_flat_command,$(1),$(2)) > $(fix_own_dir)/flat/$(1)_$(2).log 2>&1; status=$$?; \
  grep -E ' (PASS|FAIL)$$' $(fix_own_dir)/flat/$(1)_$(2).log || tail -n 20 $(fix_own_dir)/flat/$(1)_$(2).log; \
  [ $$status -eq 0 ] || failed=1;
fix_flat_all = $(foreach corner,$(flat_corners),$(foreach mode,$(own_modes),$(call fix_flat_run,$(corner),$(mode))))

fix_lef_check = $(own_pin) $(PYTHON) flow/eco/lef_check.py --macro $(eco_level) --frozen $(fix_start_granule)/views/$(eco_level).lef

fix_drc_markers ?= $(BUILD)/signoff/$(top)/drc/violations.txt
fix_nested_pins = $(own_pin) $(PYTHON) checks/nested_pins.py --markers $(or $(1),$(fix_drc_markers)) --rule M4.W.3 --layer M4 \
  --top-def $(fix_top_dir)/final/$(top).def --partition context_slice:$(fix_start_slice)/final/context_slice.def \
  --partition $(eco_level):$(fix_gm_dir)/final/$(eco_level).def \
  $(foreach m,$(sort $(foreach p,$(PARTITIONS),$(memories_$(p)))),--lef $(lef_dir)/$(m).lef)

fix_own_inputs := $(fix_gm_dir)/final/$(eco_level).odb $(fix_top_dir)/final/$(top).odb $(fix_views) $(own_models_file) \
  $(fix_reset_files) $(evicted_fixed_list) $(fix_start_files)

.PHONY: evicted-own-checks evicted-own-checks-faults
evicted-own-checks: $(fix_own_inputs)
	@mkdir -p $(fix_own_dir)/clock-slew $(fix_own_dir)/flat
	@failed=0; \
	$(fix_scan_all) \
	$(call fix_reset_run,$(fix_reset_files),$(fix_own_dir)/reset) || failed=1; \
	$(fix_slvt_run) || failed=1; \
	$(call fix_figures_run,$(evicted_fixed_list),$(fix_own_dir)/figures) || failed=1; \
	$(fix_clock_slew_all) \
	$(fix_flat_all) \
	$(fix_lef_check) --eco $(fix_view_dir)/$(eco_level).lef || failed=1; \
	$(call fix_top_same,$(fix_top_dir)/final/$(top).def) || failed=1; \
	$(fix_nested_pins) || failed=1; \
	exit $$failed

# planted faults
# each check is given a broken copy of one input and must fail on it with the expected line
fix_fault_first_flop = awk -F'\t' '$$3 ~ /^u_registers\.held/ {print $$$(1); exit}' $(fix_gm_chains)

evicted-own-checks-faults: $(fix_own_inputs)
	@mkdir -p $(fix_fault_dir)
	@failed=0; \
	echo "scan shift: scan enable of the fix's held flag left open in the granule manager"; \
	flop=$$($(call fix_fault_first_flop,3)); chain=$$($(call fix_fault_first_flop,1)); \
	awk -v flop="$$flop" '$(open_scan_enable)' $(fix_gm_netlist) > $(fix_fault_dir)/$(eco_level).v; \
	$(call own_fault,$(call fix_scan_run,$(eco_level),$(fix_fault_dir)/$(eco_level).v,$(fix_gm_chains),,$(fix_fault_dir)/scan),\
	  $(fix_fault_dir)/scan.log,^$(eco_level) chain [0-9]+: .* FAIL$$) || failed=1; \
	grep -qE "^$(eco_level) chain $$chain: .* FAIL$$" $(fix_fault_dir)/scan.log \
	  || { echo "chain $$chain, which holds the held flag, did not fail"; failed=1; }; \
	echo "reset: the held flag of the fixed counter read left out of reset"; \
	sed "0,/held <= 1'b0;/{/held <= 1'b0;/d}" $(evicted_src)/rtl/granule/granule_registers.sv \
	  > $(fix_fault_dir)/granule_registers.sv; \
	cmp -s $(evicted_src)/rtl/granule/granule_registers.sv $(fix_fault_dir)/granule_registers.sv \
	  && { echo "the held flag's reset was not found in $(evicted_src)/rtl/granule/granule_registers.sv"; failed=1; }; \
	sed 's#^$(evicted_src)/rtl/granule/granule_registers.sv$$#$(fix_fault_dir)/granule_registers.sv#' $(fix_reset_files) \
	  > $(fix_fault_dir)/reset_files.f; \
	$(call own_fault,$(call fix_reset_run,$(fix_fault_dir)/reset_files.f,$(fix_fault_dir)/reset),\
	  $(fix_fault_dir)/reset.log,^reset after reset: .* FAIL$$) || failed=1; \
	echo "SLVT share: every cell of the fixed granule manager made SLVT"; \
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(fix_gm_netlist) > $(fix_fault_dir)/$(eco_level)_slvt.v; \
	$(call own_fault,$(call fix_slvt_run,$(eco_level):final:$(fix_fault_dir)/$(eco_level)_slvt.v),\
	  $(fix_fault_dir)/slvt.log,^$(eco_level) SLVT share: .* FAIL$$) || failed=1; \
	echo "figures: grant latency line taken out of the fixed testbench"; \
	sed '/FIGURE grant_latency/d' $(evicted_src)/tb/sabarmati_tb.sv > $(fix_fault_dir)/sabarmati_tb.sv; \
	sed 's#^$(evicted_src)/tb/sabarmati_tb.sv$$#$(fix_fault_dir)/sabarmati_tb.sv#' $(evicted_fixed_list) > $(fix_fault_dir)/bench_files.f; \
	$(call own_fault,$(call fix_figures_run,$(fix_fault_dir)/bench_files.f,$(fix_fault_dir)/figures,latency:grant_latency),\
	  $(fix_fault_dir)/figures.log,^bench grant_latency: no FIGURE grant_latency line .* FAIL$$) || failed=1; \
	echo "clock slew: wire capacitance of the fixed granule manager raised thirtyfold"; \
	awk '/^\*CAP/ {cap = 1; print; next} /^\*/ {cap = 0} cap && NF >= 3 {$$NF = $$NF * 30} {print}' \
	  $(fix_gm_dir)/final/$(eco_level).spef > $(fix_fault_dir)/$(eco_level).spef; \
	$(call own_fault,$(call fix_clock_slew_command,$(eco_level),TT,func,$(fix_gm_dir),$(fix_fault_dir)/$(eco_level).spef),\
	  $(fix_fault_dir)/clock_slew.log,^$(eco_level) TT func clock slew: .* FAIL$$) || failed=1; \
	echo "flat timing: clock period of the top cut to half"; \
	sed 's/^set period [0-9]*$$/set period 560/' $(call level_sdc,$(top)) > $(fix_fault_dir)/$(top).func.sdc; \
	$(call own_fault,$(call fix_flat_command,SS,func,$(fix_fault_dir)/$(top).func.sdc),\
	  $(fix_fault_dir)/flat_timing.log,^$(top) flat SS func setup: .* FAIL$$) || failed=1; \
	echo "abstract: the outline grown by one site and bm_tx_valid moved"; \
	awk '/^ *SIZE / && !done {$$2 = $$2 + 0.054; done = 1} /^ *PIN bm_tx_valid/ {pin = 1} pin && /RECT/ {$$2 = $$2 + 0.144; pin = 0} {print}' \
	  $(fix_view_dir)/$(eco_level).lef > $(fix_fault_dir)/$(eco_level).lef; \
	$(call own_fault,$(fix_lef_check) --eco $(fix_fault_dir)/$(eco_level).lef,\
	  $(fix_fault_dir)/lef_check.log,^$(eco_level) pins: .*bm_tx_valid.* FAIL$$) || failed=1; \
	grep -qE 'outline: .* FAIL$$' $(fix_fault_dir)/lef_check.log || { echo "no outline line fails in $(fix_fault_dir)/lef_check.log"; failed=1; }; \
	echo "top layout: one component of the top moved to the die's west edge"; \
	awk '/^COMPONENTS/ {inside = 1} inside && /PLACED \( [0-9]+ [0-9]+ \)/ && !done {sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1} {print}' \
	  $(fix_top_dir)/final/$(top).def > $(fix_fault_dir)/$(top).def; \
	$(call own_fault,$(call fix_top_same,$(fix_fault_dir)/$(top).def),\
	  $(fix_fault_dir)/top_layout.log,^$(top) layout: .* differs .* FAIL$$) || failed=1; \
	echo "nested pins: an M4.W.3 marker planted at the die's origin, away from every memory"; \
	{ cat $(fix_drc_markers) 2>/dev/null; echo "M4.W.3 0.5 0.5 0.5 0.548"; } > $(fix_fault_dir)/violations.txt; \
	$(call own_fault,$(call fix_nested_pins,$(fix_fault_dir)/violations.txt),\
	  $(fix_fault_dir)/nested_pins.log,^M4.W.3 at the top: .* FAIL$$) || failed=1; \
	exit $$failed

# equivalence of the fixed granule manager's final netlist with the patched RTL, the fix's synthesis stages as hints
fix_equivalence_command = $(call pin_cpus,$(eco_level)) env $(call level_env,$(eco_level)) \
  DESIGN=designs/$(eco_level)_$(VARIANT).json NETLIST=$(fix_gm_netlist) STAGES=$(BUILD)/$(eco_level)/synth/stages \
  WORK_DIR=$(fix_dir)/equivalence $(run_equivalence_check)

.PHONY: evicted-equivalence
evicted-equivalence: $(fix_gm_dir)/final/$(eco_level).odb $(fix_netlist) $(evicted_src)/assembled designs/$(eco_level)_$(VARIANT).json
	$(call logged,$(fix_equivalence_command),$(fix_dir)/equivalence.log,$(eco_level) $(VARIANT))
	@tail -n 1 $(fix_dir)/equivalence.log

# sign-off
# each run writes to a folder of its own under $(BUILD)/signoff. The top's levels check reads the granule
# manager's report and the start slice's, so the slice's run is made beside the granule manager's when it is
# missing, and neither runs while the top does.
fix_signoff_run = mkdir -p $(BUILD)/signoff && $(call pin_cpus,$(2)) $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) \
  --out $(BUILD)/signoff/$(2) > $(BUILD)/signoff/$(2).log 2>&1; status=$$?; tail -n 1 $(BUILD)/signoff/$(2).log; exit $$status
fix_slice_report := $(fix_start_signoff)/context_slice/report.json
fix_sources := $(evicted_src)/assembled designs/$(eco_level)_$(VARIANT).json designs/$(top)_$(VARIANT).json

.PHONY: evicted-signoff-$(eco_level) evicted-signoff-$(top) evicted-signoff-slice evicted-signoff evicted-signoff-runs
evicted-signoff-$(eco_level): $(fix_gm_dir)/final/$(eco_level).odb $(fix_gm_dir)/route/frozen.toml $(fix_sources)
	@$(call fix_signoff_run,$(eco_level)_$(VARIANT),$(eco_level))

evicted-signoff-$(top): $(fix_top_dir)/final/$(top).odb $(fix_views) $(fix_sources)
	@$(call fix_signoff_run,$(top)_$(VARIANT),$(top))

# the start's own slice run, by the start's own rule
# the compact slice's configuration reads release 1.2's patched sources, which its own make builds
fix_slice_sources_compact_fix := build/compact/metal/rtl/patched build/compact/metal/bench/patched
fix_slice_sources_eco_fix :=

evicted-signoff-slice:
	$(call pin_cpus,context_slice) $(MAKE) $(firstword $(fix_start_make_$(VARIANT))) $(fix_slice_sources_$(VARIANT)) \
	  signoff-context_slice

evicted-signoff-runs: $(fix_views) $(fix_top_dir)/final/$(top).odb $(fix_sources)
	@status=0; \
	  $(fix_make) -k -j 2 evicted-signoff-$(eco_level) $(if $(wildcard $(fix_slice_report)),,evicted-signoff-slice) || status=1; \
	  $(fix_make) evicted-signoff-$(top) || status=1; \
	  $(fix_make) evicted-own-checks || status=1; \
	  $(fix_make) evicted-own-checks-faults || status=1; \
	  $(fix_make) evicted-equivalence || status=1; \
	  exit $$status

# from an empty build: the starts by their own rules, then the fix's stages and its whole sign-off
evicted-signoff: evicted-starts
	$(fix_make) evicted-spare-count evicted-trial evicted-paths evicted-picture evicted-signoff-runs

# picture of the fixed granule manager: its cells, the spare islands of the start and every cell that the stage
# added in a colour of its own
fix_picture := doc/images/$(eco_level)_$(VARIANT)_eco.png
fix_picture_cells := $(fix_gm_dir)/picture/cells.tsv

# the picture script selects by name pattern, in which a bracket of a bus register would open a class
$(fix_picture_cells): $(fix_gm_dir)/route/changes.txt
	@mkdir -p $(@D)
	@{ echo "# cells that the ECO stage added, from $<"; printf 'gate\tkind\tcell\n'; \
	  awk -F'\t' '$$1 == "added" {name = $$2; gsub(/[][\\]/, "?", name); print $$2 "\t" $$3 "\t" name}' $<; } > $@

fix_picture_command = QT_QPA_PLATFORM=offscreen $(call pin_cpus,$(eco_level)) env TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" MEMORY_LEFS="$(foreach m,$(memories_$(eco_level)),$(lef_dir)/$(m).lef)" \
  DEF=$(fix_gm_dir)/final/$(eco_level).def USED=$(fix_picture_cells) IMAGE=$(fix_picture) \
  openroad -exit -no_splash flow/spare_picture.tcl

$(fix_picture): $(fix_gm_dir)/final/$(eco_level).odb $(fix_picture_cells) flow/spare_picture.tcl
	@mkdir -p $(@D)
	$(call logged,$(fix_picture_command),$(fix_gm_dir)/picture/picture.log,$(eco_level) $(VARIANT))

.PHONY: evicted-picture
evicted-picture: $(fix_picture)

# hand-off: the start's slice, the fixed granule manager and the start's top finished over it, with the top's views
# and GDS made again over the fixed partition. The top's abstract is cut to the outline of the start's floorplan,
# which is copied to where the hand-off's rules read it, since this build has no top floorplan of its own.
$(top_dir)/floorplan/outline.tcl: $(fix_start_top)/floorplan/outline.tcl
	@mkdir -p $(@D)
	cp $< $@

# the compact keeps its spare islands, whose lists go beside each level's views as in the compact's own hand-off
ifeq ($(VARIANT),compact_fix)
fix_spare_list_def_context_slice := $(fix_start_slice)/final/context_slice.def
fix_spare_list_def_$(eco_level) := $(fix_gm_dir)/final/$(eco_level).def
fix_spare_list_def_$(top) := $(fix_top_dir)/final/$(top).def

define fix_spare_list_rule
$(fix_dir)/spare-lists/$(1)_spares.tsv: $(fix_spare_list_def_$(1)) flow/spare_list.py checks/spares.py
	@mkdir -p $$(@D)
	$(call pin_cpus,$(eco_level)) $(PYTHON) flow/spare_list.py --def $$< $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  --level $(1) --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call fix_spare_list_rule,$(level))))
$(foreach level,$(LEVELS),$(eval handoff_files_$(level) += $(fix_dir)/spare-lists/$(level)_spares.tsv))
handoff-variant: $(foreach level,$(LEVELS),$(fix_dir)/spare-lists/$(level)_spares.tsv)
endif

.PHONY: evicted-handoff handoff
handoff: evicted-handoff
evicted-handoff: $(fix_views) $(fix_top_dir)/final/$(top).odb $(top_dir)/floorplan/outline.tcl
	$(fix_make) handoff-variant handoff_variant=$(VARIANT) handoff_granule_final=$(fix_gm_dir)/final \
	  handoff_granule_views=$(fix_view_dir) handoff_top_final=$(fix_top_dir)/final \
	  handoff_final_context_slice=$(fix_start_slice)/final handoff_views_context_slice=$(fix_start_slice)/views \
	  handoff_gds_context_slice=$(fix_start_slice)/final/context_slice.gds

# the fix's sources and bench, and its ECO stage with the frozen check, from the start's final layouts. The top's
# configuration shares the bench, so its run reads the sources alone. Release 1.6 lays both designs out again with
# the fix in their RTL, so this stage is kept outside CI and the default build
.PHONY: evicted-function-check
evicted-function-check: evicted-starts
	$(fix_make) $(fix_gm_dir)/final/$(eco_level).odb $(fix_gm_dir)/route/frozen.toml $(fix_sources)
	$(call pin_cpus,$(eco_level)) $(SIGNOFF) run signoff/$(eco_level)_$(VARIANT).toml -j $(THREADS) \
	  --only lock,design,bench,frozen --out $(BUILD)/signoff-function/$(eco_level)
	$(call pin_cpus,$(top)) $(SIGNOFF) run signoff/$(top)_$(VARIANT).toml -j $(THREADS) --only lock,design \
	  --out $(BUILD)/signoff-function/$(top)

endif

.PHONY: ci-evicted
ci-evicted:
	$(fix_make) VARIANT=compact_fix evicted-function-check
	$(fix_make) VARIANT=eco_fix evicted-function-check
