# release 1.2: the base with spare islands at every level (make VARIANT=spare, under build/spare), and the
# metal-only change of specification 1.2 laid on the spares of the base's final databases. The base keeps the
# release's limits, constraints, floorplans and pins. The change's RTL and bench are patches over the ECO
# design's, applied to copies by mk/metal.mk.

ifeq ($(VARIANT),spare)

metal_dir ?= $(BUILD)/metal
metal_levels := $(eco_level) $(top)
metal_rtl = $(patsubst rtl/%,$(metal_dir)/rtl/rtl/%,$(1))

# reference netlists: the patched RTL synthesized whole by each level's own script and settings
metal_synth_command = $(call pin_cpus,$(1)) env $(call level_env,$(1)) SYNTH_DIR=$(metal_dir)/$(1)/synth \
  RTL_FILES="$(call metal_rtl,$(source_rtl_$(1)))" BLACKBOXES="$(blackboxes_$(1))" DONT_USE="$(synth_dont_use)" \
  $(run_synthesis)

define metal_synth_rules
$(metal_dir)/$(1)/synth/digest: $(call metal_rtl,$(source_rtl_$(1))) $(call level_sdc,$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call digest,$$(call metal_synth_command,$(1)))

$(metal_dir)/$(1)/synth/$(1).v &: $(metal_dir)/$(1)/synth/digest
	$$(call logged,$$(call metal_synth_command,$(1)),$(metal_dir)/$(1)/synth/synth.log,$(1) metal)
endef
$(foreach level,$(metal_levels),$(eval $(call metal_synth_rules,$(level))))

# the stage on the base's final database: the change mapped onto spares, the touched nets routed again
metal_gm_dir := $(metal_dir)/$(eco_level)
metal_top_dir := $(metal_dir)/$(top)

metal_partition_dirs := $(BUILD)/context_slice $(metal_gm_dir)
metal_partition_lefs := $(foreach dir,$(metal_partition_dirs),$(dir)/views/$(notdir $(dir)).lef)
metal_partition_views = $(foreach dir,$(metal_partition_dirs),$(dir)/views/$(notdir $(dir))_$(1).lib)
metal_partition_gds := $(foreach dir,$(metal_partition_dirs),$(dir)/final/$(notdir $(dir)).gds)

metal_top_env = LEVEL=$(top) THREADS=$(THREADS) SDC=$(top_sdc) SETTINGS=$(top_settings) LIBS= \
  SLOW_LIBS="$(call cell_libs,SS) $(call metal_partition_views,SS)" \
  FAST_LIBS="$(call cell_libs,FF) $(call metal_partition_views,FF)" \
  PARTITION_LEFS="$(metal_partition_lefs)" PARTITION_VIEWS="$(foreach dir,$(metal_partition_dirs),$(dir)/views)" \
  PARTITION_GDS="$(metal_partition_gds)" DONT_USE="$(layout_dont_use)" \
  CELL_GDS="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

metal_env = $(if $(filter $(top),$(1)),$(metal_top_env),$(call backend_env,$(1)))
metal_inputs_$(eco_level) :=
metal_inputs_$(top) := $(metal_partition_lefs) $(call metal_partition_views,SS) $(call metal_partition_views,FF)

metal_apply_command = $(call pin_cpus,$(1)) env $(call metal_env,$(1)) CHANGE=flow/metal/$(1).tcl \
  STAGE_DIR=$(metal_dir)/$(1)/route INPUT_DB=$(BUILD)/$(1)/final/$(1).odb $(run_layout) flow/metal/apply.tcl

metal_finish_script_$(eco_level) := flow/finish.tcl
metal_finish_script_$(top) := $(top_flow)/finish.tcl
metal_finish_inputs_$(eco_level) :=
metal_finish_inputs_$(top) := $(metal_partition_gds) $(metal_partition_lefs) flow/merge_gds.py

metal_finish_command = $(call pin_cpus,$(1)) env $(call metal_env,$(1)) STAGE_DIR=$(metal_dir)/$(1)/final \
  INPUT_DB=$(metal_dir)/$(1)/route/$(1).odb $(run_layout) $(metal_finish_script_$(1))

define metal_stage_rules
$(metal_dir)/$(1)/route/digest: $(BUILD)/$(1)/final/$(1).odb flow/metal/apply.tcl flow/metal/$(1).tcl flow/common.tcl \
  $(metal_inputs_$(1)) $(if $(filter $(top),$(1)),$(top_settings_files) $(top_sdc),$(call level_settings_files,$(1)) \
  $(call level_sdc,$(1))) FORCE
	$$(call digest,$$(call metal_apply_command,$(1)))

$(metal_dir)/$(1)/route/$(1).odb: $(metal_dir)/$(1)/route/digest
	$$(call logged,$$(call metal_apply_command,$(1)),$(metal_dir)/$(1)/route/route.log,$(1) metal)

$(metal_dir)/$(1)/final/digest: $(metal_dir)/$(1)/route/$(1).odb $(metal_finish_script_$(1)) flow/common.tcl \
  $(metal_inputs_$(1)) $(metal_finish_inputs_$(1)) $(if $(filter $(top),$(1)),$(top_settings_files) $(top_sdc),\
  $(call level_settings_files,$(1)) $(call level_sdc,$(1))) FORCE
	$$(call digest,$$(call metal_finish_command,$(1)))

$(foreach suffix,odb def v gds,$(metal_dir)/$(1)/final/$(1).$(suffix)) &: $(metal_dir)/$(1)/final/digest
	$$(call logged,$$(call metal_finish_command,$(1)),$(metal_dir)/$(1)/final/final.log,$(1) metal)
endef
$(foreach level,$(metal_levels),$(eval $(call metal_stage_rules,$(level))))

# views of the changed granule manager, one corner a session, by the level's own script
metal_views_command = $(call pin_cpus,$(eco_level)) env LEVEL=$(eco_level) THREADS=$(THREADS) \
  SDC=$(call level_sdc,$(eco_level)) SETTINGS=$(call level_settings,$(eco_level)) CORNER=$(1) \
  LIBS="$(call cell_libs,$(1)) $(call memory_libs,$(eco_level))" STAGE_DIR=$(metal_gm_dir)/views \
  INPUT_DB=$(metal_gm_dir)/final/$(eco_level).odb $(run_layout) flow/views.tcl

define metal_view_rules
$(metal_gm_dir)/views/$(1).digest: $(metal_gm_dir)/final/$(eco_level).odb flow/views.tcl flow/common.tcl \
  $(call level_settings_files,$(eco_level)) $(call level_sdc,$(eco_level)) FORCE
	$$(call digest,$$(call metal_views_command,$(1)))

$(foreach suffix,lib spef,$(metal_gm_dir)/views/$(eco_level)_$(1).$(suffix)) $(metal_gm_dir)/views/clock_$(1).txt \
  $(if $(filter SS,$(1)),$(metal_gm_dir)/views/$(eco_level).lef) &: $(metal_gm_dir)/views/$(1).digest
	$$(call logged,$$(call metal_views_command,$(1)),$(metal_gm_dir)/views/views_$(1).log,$(eco_level) metal)
endef
$(foreach corner,$(view_corners),$(eval $(call metal_view_rules,$(corner))))

metal_views := $(metal_gm_dir)/views/$(eco_level).lef $(foreach corner,$(view_corners),$(metal_gm_dir)/views/$(eco_level)_$(corner).lib)

# the new paths: the worst through each spare that the change took, on the final layout and its extraction,
# setup at SS and hold at FF, one corner a session
metal_paths_libs = $(call cell_libs,$(2)) $(if $(filter $(top),$(1)),$(call metal_partition_views,$(2)),$(call memory_libs,$(1)))
metal_paths_command = $(call pin_cpus,$(1)) env CORNER=$(2) LIBS="$(call metal_paths_libs,$(1),$(2))" \
  INPUT_DB=$(metal_dir)/$(1)/final/$(1).odb SDC=$(call level_sdc,$(1)) SPEF=$(metal_dir)/$(1)/final/$(1).spef \
  USED=$(metal_dir)/$(1)/route/spares_used.tsv OUTPUT=$(metal_dir)/$(1)/paths_$(2).tsv $(run_layout) flow/metal/paths.tcl

define metal_paths_rule
$(metal_dir)/$(1)/paths_$(2).tsv: $(metal_dir)/$(1)/final/$(1).odb flow/metal/paths.tcl $(metal_inputs_$(1))
	$$(call logged,$$(call metal_paths_command,$(1),$(2)),$(metal_dir)/$(1)/paths_$(2).log,$(1) metal)
endef
$(foreach level,$(metal_levels),$(foreach corner,SS FF,$(eval $(call metal_paths_rule,$(level),$(corner)))))

.PHONY: metal-paths
metal-paths: $(foreach level,$(metal_levels),$(foreach corner,SS FF,$(metal_dir)/$(level)/paths_$(corner).tsv))
	@for file in $^; do echo "== $$file"; cat $$file; done

.PHONY: metal metal-synth metal-granule-manager metal-top
metal-synth: $(foreach level,$(metal_levels),$(metal_dir)/$(level)/synth/$(level).v)
metal-granule-manager: $(metal_gm_dir)/final/$(eco_level).odb $(metal_views)
metal-top: $(metal_top_dir)/final/$(top).odb
metal: metal-synth metal-granule-manager metal-top

# pictures: the granule manager's routed base and its change with the spare islands marked, and the routed base
# top by the top's own rule
spare_picture_command = QT_QPA_PLATFORM=offscreen $(call pin_cpus,$(eco_level)) env TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" MEMORY_LEFS="$(foreach m,$(memories_$(eco_level)),$(lef_dir)/$(m).lef)" DEF=$(1) USED=$(2) \
  IMAGE=$(3) openroad -exit -no_splash flow/spare_picture.tcl

spare_pictures := doc/images/$(eco_level)_spare_islands.png doc/images/$(eco_level)_metal_islands.png

doc/images/$(eco_level)_spare_islands.png: $(BUILD)/$(eco_level)/final/$(eco_level).def flow/spare_picture.tcl
	$(call logged,$(call spare_picture_command,$<,,$@),$(BUILD)/$(eco_level)/picture/islands.log,$(eco_level))

doc/images/$(eco_level)_metal_islands.png: $(metal_gm_dir)/final/$(eco_level).def $(metal_gm_dir)/route/$(eco_level).odb \
  flow/spare_picture.tcl
	$(call logged,$(call spare_picture_command,$<,$(metal_gm_dir)/route/spares_used.tsv,$@),$(metal_gm_dir)/islands.log,$(eco_level) metal)

.PHONY: spare-pictures
spare-pictures: $(spare_pictures) doc/images/$(top)_spare_routed.png

# sign-off
# each configuration's whole run: the two base partitions beside the changed granule manager, whose runs the
# tops' levels checks read, then the base top beside the changed top
.PHONY: $(foreach level,$(metal_levels),metal-signoff-$(level)) spare-signoff
$(foreach level,$(metal_levels),metal-signoff-$(level)): metal-signoff-%:
	@$(call level_signoff,$*_metal,$(BUILD)/signoff-metal/$*)

# the patched copies that the configurations name: the base's RTL and bench, and the change's
spare_sources := $(BUILD)/eco/rtl/patched $(BUILD)/eco/bench/patched $(metal_dir)/rtl/patched $(metal_dir)/bench/patched
function-check: $(spare_sources)

# the release's final layouts, which the base's frozen checks take as their start, come from release-databases
spare-signoff: final views $(top)-final metal release-databases $(spare_sources)
	@status=0; \
	  $(MAKE) -k -j 3 $(foreach level,$(PARTITIONS),signoff-$(level)) metal-signoff-$(eco_level) || status=1; \
	  $(MAKE) -k -j 2 signoff-$(top) metal-signoff-$(top) || status=1; \
	  $(MAKE) own-checks || status=1; $(MAKE) spares-check-all || status=1; \
	  $(MAKE) metal-own-checks || status=1; $(MAKE) metal-spares-check || status=1; \
	  $(MAKE) metal-equivalence || status=1; \
	  exit $$status

# the project's own checks on the change: scan shift, reset, SLVT share, bench figures, clock-path slew and flat
# timing on its netlists, layouts and RTL, and the marker check on its top's DRC
metal_own_dir := $(metal_dir)/own-checks
metal_gm_netlist := $(metal_gm_dir)/final/$(eco_level).v
metal_top_netlist := $(metal_top_dir)/final/$(top).v

metal_scan_partitions := --partition context_slice:$(BUILD)/context_slice/final/context_slice.v:$(BUILD)/context_slice/place/scan_chains.txt \
  --partition $(eco_level):$(metal_gm_netlist):$(BUILD)/$(eco_level)/place/scan_chains.txt
metal_scan_run = $(own_pin) env SIMULATE="$(own_netlist_simulation)" $(PYTHON) checks/scan_shift.py --level $(1) \
  --netlist $(2) --order $(3) $(4) --models $(own_models) --work $(metal_own_dir)/scan/$(1)

metal_reset_files := $(metal_own_dir)/reset/files.f
$(metal_reset_files): $(metal_bench_list)
	@mkdir -p $(@D)
	@grep -v '/bench/tb/' $(metal_bench_list) > $@
	@echo tests/reset_xcheck_tb.sv >> $@

metal_slvt_levels := context_slice:final:$(BUILD)/context_slice/final/context_slice.v $(eco_level):final:$(metal_gm_netlist) \
  $(top):final:$(metal_top_netlist)

metal_clock_slew_run = $(own_pin) env LEVEL=$(1) CORNER=$(2) MODE=$(3) LIMIT_PS=$(call clock_slew_limit,$(2)) \
  LIBS="$(call cell_libs,$(2)) $(if $(filter $(top),$(1)),$(call metal_partition_views,$(2)),$(call memory_libs,$(1)))" \
  INPUT_DB=$(4)/final/$(1).odb SDC=$(call level_sdc,$(1),$(3)) SPEF=$(4)/final/$(1).spef $(own_layout) checks/clock_slew.tcl \
  > $(metal_own_dir)/clock-slew/$(1)_$(2)_$(3).log 2>&1; status=$$?; grep -E ' (PASS|FAIL)$$' $(metal_own_dir)/clock-slew/$(1)_$(2)_$(3).log; \
  [ $$status -eq 0 ] || failed=1;
metal_clock_slew_all = $(foreach corner,$(own_corners),$(foreach mode,$(own_modes),\
  $(call metal_clock_slew_run,$(eco_level),$(corner),$(mode),$(metal_gm_dir)) \
  $(call metal_clock_slew_run,$(top),$(corner),$(mode),$(metal_top_dir))))

metal_flat_spefs = $(foreach slice,0 1 2 3,u_slice$(slice):$(BUILD)/context_slice/views/context_slice_$(1).spef) \
  u_granule:$(metal_gm_dir)/views/$(eco_level)_$(1).spef
metal_flat_run = $(own_pin) env TOP=$(top) CORNER=$(1) MODE=$(2) SDC=$(call level_sdc,$(top),$(2)) \
  LIBS="$(call cell_libs,$(1)) $(foreach memory,$(flat_memories),$(lib_dir)/$(memory).lib)" \
  NETLISTS="$(BUILD)/context_slice/final/context_slice.v $(metal_gm_netlist) $(metal_top_netlist)" \
  TOP_SPEF=$(metal_top_dir)/final/$(top).spef PARTITION_SPEFS="$(call metal_flat_spefs,$(1))" $(own_layout) checks/flat_timing.tcl \
  > $(metal_own_dir)/flat/$(1)_$(2).log 2>&1; status=$$?; grep -E ' (PASS|FAIL)$$' $(metal_own_dir)/flat/$(1)_$(2).log; \
  [ $$status -eq 0 ] || failed=1;

metal_drc_markers ?= $(BUILD)/signoff-metal/$(top)/drc/violations.txt
metal_nested_pins = $(PYTHON) checks/nested_pins.py --markers $(metal_drc_markers) --rule M4.W.3 --layer M4 \
  --top-def $(metal_top_dir)/final/$(top).def --partition context_slice:$(BUILD)/context_slice/final/context_slice.def \
  --partition $(eco_level):$(metal_gm_dir)/final/$(eco_level).def \
  $(foreach m,$(sort $(foreach p,$(PARTITIONS),$(memories_$(p)))),--lef $(lef_dir)/$(m).lef)

.PHONY: metal-own-checks
metal-own-checks: $(metal_gm_dir)/final/$(eco_level).odb $(metal_top_dir)/final/$(top).odb $(metal_views) $(own_models_file) \
  $(metal_reset_files) $(metal_bench_list)
	@mkdir -p $(metal_own_dir)/clock-slew $(metal_own_dir)/flat
	@failed=0; \
	$(call metal_scan_run,$(eco_level),$(metal_gm_netlist),$(BUILD)/$(eco_level)/place/scan_chains.txt) || failed=1; \
	$(call metal_scan_run,$(top),$(metal_top_netlist),$(top_dir)/place/scan_chains.txt,$(metal_scan_partitions)) || failed=1; \
	$(own_pin) env SIMULATE="$(own_simulation)" $(PYTHON) checks/reset_xcheck.py --files $(metal_reset_files) \
	  --top reset_xcheck_tb --work $(metal_own_dir)/reset || failed=1; \
	$(PYTHON) checks/vt_share.py --limit $(slvt_share_pct) $(metal_slvt_levels) || failed=1; \
	$(call figures_run,$(metal_bench_list),$(metal_own_dir)/figures) || failed=1; \
	$(metal_clock_slew_all) \
	$(foreach corner,$(flat_corners),$(foreach mode,$(own_modes),$(call metal_flat_run,$(corner),$(mode)))) \
	$(metal_nested_pins) || failed=1; \
	exit $$failed

# equivalence of the changed granule manager's final netlist with the patched RTL, the reference synthesis's
# stages as hints
metal_equivalence_command = $(call pin_cpus,$(eco_level)) env $(call level_env,$(eco_level)) \
  DESIGN=designs/$(eco_level)_metal.json NETLIST=$(metal_gm_netlist) STAGES=$(metal_gm_dir)/synth/stages \
  WORK_DIR=$(metal_dir)/equivalence $(run_equivalence_check)

.PHONY: metal-equivalence
metal-equivalence: $(metal_gm_dir)/final/$(eco_level).odb $(metal_dir)/$(eco_level)/synth/$(eco_level).v
	$(call logged,$(metal_equivalence_command),$(metal_dir)/equivalence.log,$(eco_level) metal)
	@tail -n 1 $(metal_dir)/equivalence.log

endif

# spare islands of release 1.2's base, of release 1.3's compact outline and of release 1.4's derivative
ifneq ($(filter $(VARIANT),$(spare_variants)),)

# spare distribution of each level's final layout against the plan: the mix of every island, every register
# within 30 um of an island, and a share of about 2% (1.5 to 3%, since islands are added where registers lie
# out of reach)
spares_share_plan := 1.5:3.0
# the derivative's slice has more registers and takes 42 islands (flow/deep/context_slice.tcl), in its mended
# design too
spares_islands_context_slice := $(if $(filter deep deep_mend,$(VARIANT)),42,29)
spares_islands_granule_manager := 18
spares_islands_$(top) := 14
spares_final_def = $(if $(filter $(top),$(1)),$(top_dir),$(BUILD)/$(1))/final/$(1).def

spares_level_check = $(MAKE) --no-print-directory SPARES_LEVEL=$(1) SPARES_DEF=$(or $(2),$(call spares_final_def,$(1))) \
  SPARES_SHARE=$(spares_share_plan) SPARES_ISLANDS_MIN=$(spares_islands_$(1)) \
  $(if $(filter $(top),$(1)),SPARES_LEFS="$(CELL_LEFS) $(partition_lefs)") $(or $(3),spares-check)

.PHONY: spares-check-all spares-check-all-fault metal-spares-check
spares-check-all: $(foreach level,$(LEVELS),$(call spares_final_def,$(level)))
	@failed=0; $(foreach level,$(LEVELS),$(call spares_level_check,$(level)) || failed=1;) exit $$failed

spares-check-all-fault: $(call spares_final_def,$(eco_level))
	@$(call spares_level_check,$(eco_level),,spares-check-fault)

# hand-off lists: every spare cell of each level, its kind, place and state, beside each hand-off's views (release
# 1.2's base and change in build/spare/handoff/base and metal, the compact outline's in build/compact/handoff/compact,
# the derivative's in build/deep/handoff/deep)
spare_list_file = $(BUILD)/spare-lists/$(handoff_variant)/$(1)_spares.tsv
spare_list_def_context_slice = $(handoff_final_context_slice)/context_slice.def
spare_list_def_$(eco_level) = $(handoff_granule_final)/$(eco_level).def
spare_list_def_$(top) = $(handoff_top_final)/$(top).def

define spare_list_rule
$(call spare_list_file,$(1)): $(spare_list_def_$(1)) flow/spare_list.py checks/spares.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/spare_list.py --def $$< $(foreach lef,$(CELL_LEFS),--lef $(lef)) --level $(1) --out $$@
endef
$(foreach level,$(LEVELS),$(eval $(call spare_list_rule,$(level))))
$(foreach level,$(LEVELS),$(eval handoff_files_$(level) += $(call spare_list_file,$(level))))
handoff-variant: $(foreach level,$(LEVELS),$(call spare_list_file,$(level)))

endif

ifeq ($(VARIANT),spare)

# the changed levels keep every island; their spare reports say which spares the change took
metal-spares-check: $(metal_gm_dir)/final/$(eco_level).def $(metal_top_dir)/final/$(top).def
	@failed=0; \
	  $(call spares_level_check,$(eco_level),$(metal_gm_dir)/final/$(eco_level).def) || failed=1; \
	  $(call spares_level_check,$(top),$(metal_top_dir)/final/$(top).def) || failed=1; exit $$failed

.PHONY: handoff
handoff:
	@$(MAKE) handoff-variant handoff_variant=base
	@$(MAKE) metal
	@$(MAKE) handoff-variant handoff_variant=metal handoff_granule_final=$(metal_gm_dir)/final \
	  handoff_granule_views=$(metal_gm_dir)/views handoff_top_final=$(metal_top_dir)/final

# the spares' cost against the 1.0 ECO design, level by level, from both designs' whole sign-off runs: the ECO
# design's slice is the frozen one
spare_cost_record := runs/spare_cost.txt
spare_cost_before_context_slice := $(release_build)/signoff/context_slice/report.json
spare_cost_before_$(eco_level) := $(release_build)/signoff-eco/$(eco_level)/report.json
spare_cost_before_$(top) := $(release_build)/signoff-eco/$(top)/report.json

.PHONY: spare-cost
spare-cost:
	@{ echo "# generated by make VARIANT=spare spare-cost (flow/spare_cost.py) from the whole sign-off runs of the 1.0 ECO design and of release 1.2's base"; \
	  $(PYTHON) flow/spare_cost.py --names "1.0 ECO:1.2 base" \
	  $(foreach level,$(LEVELS),--level $(level):$(spare_cost_before_$(level)):$(BUILD)/signoff/$(level)/report.json); } \
	  > $(spare_cost_record).new && mv $(spare_cost_record).new $(spare_cost_record)
	@cat $(spare_cost_record)

# CI: the metal-only configurations' sources, bench and reference programs after their stage
.PHONY: metal-function-check
metal-function-check: metal $(spare_sources)
	@failed=0; $(foreach level,$(metal_levels),$(SIGNOFF) run signoff/$(level)_metal.toml -j $(THREADS) \
	  --only lock,design,bench --out $(BUILD)/signoff-function/$(level)_metal || failed=1;) exit $$failed

endif

# CI covers release 1.2 through placement of every level with the sign-off command's source checks, the spare
# check and its fault, and the metal-only stage with its configurations' source checks
.PHONY: ci-spare
ci-spare:
	$(MAKE) VARIANT=spare function-check early-check spares-check-all spares-check-all-fault metal-function-check

ci: ci-spare
