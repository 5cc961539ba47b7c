# the per-source ceiling as an ECO of the frozen design. The frozen RTL and bench stay as they are, and the
# ECO's patches are applied to copies in build/eco, which the ECO's synthesis, bench and sign-off read.

eco_dir := $(BUILD)/eco
eco_patches := eco/rtl.patch eco/bench.patch

.PHONY: eco eco-rtl eco-bench bench-eco

# patched copies
# every file of rtl/ and tb/ is copied afresh and patched, so that a change on either side reaches the copy
eco_rtl_sources := $(sort $(wildcard rtl/*/*.sv rtl/models/*.v))
eco_bench_sources := $(sort $(wildcard tb/*.sv))

$(eco_dir)/rtl/digest: $(eco_rtl_sources) eco/rtl.patch FORCE
	$(call digest,patch rtl)

$(eco_dir)/rtl/patched: $(eco_dir)/rtl/digest
	@rm -rf $(eco_dir)/rtl/rtl && mkdir -p $(eco_dir)/rtl && cp -r rtl $(eco_dir)/rtl/
	@patch -s -p1 -d $(eco_dir)/rtl --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(eco_dir)/bench/digest: $(eco_bench_sources) eco/bench.patch FORCE
	$(call digest,patch bench)

$(eco_dir)/bench/patched: $(eco_dir)/bench/digest
	@rm -rf $(eco_dir)/bench/tb && mkdir -p $(eco_dir)/bench && cp -r tb $(eco_dir)/bench/
	@patch -s -p1 -d $(eco_dir)/bench --no-backup-if-mismatch < eco/bench.patch
	@touch $@

eco-rtl: $(eco_dir)/rtl/patched
eco-bench: $(eco_dir)/bench/patched

# file lists of the ECO design, from the design files with the copies in place of the sources
eco_rtl = $(patsubst rtl/%,$(eco_dir)/rtl/rtl/%,$(1))
eco_tb = $(patsubst tb/%,$(eco_dir)/bench/tb/%,$(1))

rtl_granule_manager_eco := $(call eco_rtl,$(rtl_granule_manager))

# bench runs of the ECO design: the frozen runs, the eviction and freelist runs on their programs under the
# ceiling, and the ceiling run
eco_bench_runs := basic refusals eviction,case_file=tests/cases/eviction_ceiling.hex \
  freelist,case_file=tests/cases/freelist_ceiling.hex backpressure reset latency workload single_slice \
  random,seed=2 random,seed=9 ceiling
eco_bench_list := $(eco_dir)/bench/files.f

$(eco_bench_list): design.json $(eco_dir)/rtl/patched $(eco_dir)/bench/patched
	@$(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  | sed 's#^rtl/#$(eco_dir)/rtl/rtl/#; s#^tb/#$(eco_dir)/bench/tb/#' > $@
	@for m in $(eco_dir)/rtl/rtl/models/*.v; do echo $$m; done >> $@

bench-eco: $(eco_bench_list)
	@failed=0; for run in $(eco_bench_runs); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  log=$(eco_dir)/bench/$$(echo $$run | cut -d, -f1)$$(echo $$run | grep -o 'seed=[0-9]*' | sed 's/seed=/_/').log; \
	  $(run_simulation) -f $(eco_bench_list) --top sabarmati_tb $$args +period_ns=$(period_ns) > $$log 2>&1; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "bench-eco $$run: pass"; else echo "bench-eco $$run: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed

# synthesis of the changed granule manager, by the frozen level's script and settings
$(eco_dir)/rtl/rtl/%: $(eco_dir)/rtl/patched ;

eco_level := granule_manager
eco_level_dir := $(eco_dir)/$(eco_level)

eco_synth_command = $(call pin_cpus,$(eco_level)) env $(call level_env,$(eco_level)) SYNTH_DIR=$(eco_level_dir)/synth \
  RTL_FILES="$(rtl_granule_manager_eco)" BLACKBOXES="" DONT_USE="$(synth_dont_use)" $(run_synthesis)

$(eco_level_dir)/synth/digest: $(rtl_granule_manager_eco) $(call level_sdc,$(eco_level)) tools/synth.tcl tools/tools.mk FORCE
	$(call digest,$(eco_synth_command))

$(eco_level_dir)/synth/$(eco_level).v &: $(eco_level_dir)/synth/digest
	$(call logged,$(eco_synth_command),$(eco_level_dir)/synth/synth.log,$(eco_level) eco)

eco-synth: $(eco_level_dir)/synth/$(eco_level).v
.PHONY: eco-synth

# the patch: connectivity of the frozen final database and of the new netlist, compared by simulation
eco_start_db := $(BUILD)/$(eco_level)/final/$(eco_level).odb
eco_patch_dir := $(eco_level_dir)/patch

eco_dump_routed = env INPUT_DB=$(eco_start_db) DUMP=$(eco_patch_dir)/routed.tsv $(run_layout) flow/eco/dump.tcl
eco_dump_new = env $(call level_env,$(eco_level)) INPUT_DB= NETLIST=$(eco_level_dir)/synth/$(eco_level).v \
  DUMP=$(eco_patch_dir)/new.tsv $(run_layout) flow/eco/dump.tcl
eco_patch_command = $(eco_dump_routed) && $(eco_dump_new) && $(PYTHON) flow/eco/patch.py \
  --routed $(eco_patch_dir)/routed.tsv --new $(eco_patch_dir)/new.tsv \
  --liberty $(call cell_libs,SS) $(call memory_libs,$(eco_level)) \
  --patch $(eco_patch_dir)/patch.tcl --report $(eco_patch_dir)/report.txt

$(eco_patch_dir)/digest: $(eco_start_db) $(eco_level_dir)/synth/$(eco_level).v flow/eco/dump.tcl flow/eco/patch.py \
  flow/eco/netlists.py FORCE
	$(call digest,$(eco_patch_command))

$(eco_patch_dir)/patch.tcl: $(eco_patch_dir)/digest
	$(call logged,$(eco_patch_command),$(eco_patch_dir)/patch.log,$(eco_level) eco)

# the ECO stage on the frozen final database: patch, placement in the free rows, incremental routing
eco_settings := $(if $(GRADE),flow/$(GRADE)/eco_$(eco_level).tcl,flow/eco/$(eco_level).tcl)
eco_settings_files := $(eco_settings) $(if $(GRADE),flow/eco/$(eco_level).tcl)

eco_route_command = $(call pin_cpus,$(eco_level)) env $(call backend_env,$(eco_level)) ECO_SETTINGS=$(eco_settings) \
  PATCH=$(eco_patch_dir)/patch.tcl STAGE_DIR=$(eco_level_dir)/route INPUT_DB=$(eco_start_db) $(run_layout) flow/eco/apply.tcl

$(eco_level_dir)/route/digest: $(eco_start_db) $(eco_patch_dir)/patch.tcl flow/eco/apply.tcl $(eco_settings_files) \
  flow/common.tcl $(call level_settings_files,$(eco_level)) $(call level_sdc,$(eco_level)) FORCE
	$(call digest,$(eco_route_command))

$(eco_level_dir)/route/$(eco_level).odb: $(eco_level_dir)/route/digest
	$(call logged,$(eco_route_command),$(eco_level_dir)/route/route.log,$(eco_level) eco)

# final layout and views of the ECO, by the frozen level's own scripts
eco_final_command = $(call pin_cpus,$(eco_level)) env $(call backend_env,$(eco_level)) STAGE_DIR=$(eco_level_dir)/final \
  INPUT_DB=$(eco_level_dir)/route/$(eco_level).odb $(run_layout) flow/finish.tcl

$(eco_level_dir)/final/digest: $(eco_level_dir)/route/$(eco_level).odb flow/finish.tcl flow/common.tcl \
  $(call level_settings_files,$(eco_level)) $(call level_sdc,$(eco_level)) FORCE
	$(call digest,$(eco_final_command))

$(foreach suffix,odb def v gds spef,$(eco_level_dir)/final/$(eco_level).$(suffix)) &: $(eco_level_dir)/final/digest
	$(call logged,$(eco_final_command),$(eco_level_dir)/final/final.log,$(eco_level) eco)

eco_view_dir := $(eco_level_dir)/views
eco_views_command = $(call pin_cpus,$(eco_level)) env LEVEL=$(eco_level) THREADS=$(THREADS) \
  SDC=$(call level_sdc,$(eco_level)) SETTINGS=$(call level_settings,$(eco_level)) CORNER=$(1) \
  LIBS="$(call cell_libs,$(1)) $(call memory_libs,$(eco_level))" STAGE_DIR=$(eco_view_dir) \
  INPUT_DB=$(eco_level_dir)/final/$(eco_level).odb $(run_layout) flow/views.tcl

define eco_view_rules
$(eco_view_dir)/$(1).digest: $(eco_level_dir)/final/$(eco_level).odb flow/views.tcl flow/common.tcl \
  $(call level_settings_files,$(eco_level)) $(call level_sdc,$(eco_level)) FORCE
	$$(call digest,$$(call eco_views_command,$(1)))

$(eco_view_dir)/$(eco_level)_$(1).lib $(if $(filter SS,$(1)),$(eco_view_dir)/$(eco_level).lef) &: $(eco_view_dir)/$(1).digest
	$$(call logged,$$(call eco_views_command,$(1)),$(eco_view_dir)/views_$(1).log,$(eco_level) eco)
endef
$(foreach corner,$(view_corners),$(eval $(call eco_view_rules,$(corner))))

eco_views := $(eco_view_dir)/$(eco_level).lef $(foreach corner,$(view_corners),$(eco_view_dir)/$(eco_level)_$(corner).lib)

.PHONY: eco-patch eco-route eco-final eco-views
eco-patch: $(eco_patch_dir)/patch.tcl
eco-route: $(eco_level_dir)/route/$(eco_level).odb
eco-final: $(eco_level_dir)/final/$(eco_level).odb
eco-views: $(eco_views)

# outline and pins of the ECO's abstract against the frozen one, and the same check on a copy with one pin
# moved and the outline grown, which it must fail
eco_lef_check = $(PYTHON) flow/eco/lef_check.py --macro $(eco_level) --frozen $(BUILD)/$(eco_level)/views/$(eco_level).lef

.PHONY: eco-lef-check eco-lef-check-fault
eco-lef-check: $(eco_view_dir)/$(eco_level).lef $(BUILD)/$(eco_level)/views/$(eco_level).lef
	@$(eco_lef_check) --eco $(eco_view_dir)/$(eco_level).lef

eco-lef-check-fault: $(eco_view_dir)/$(eco_level).lef $(BUILD)/$(eco_level)/views/$(eco_level).lef
	@mkdir -p $(eco_dir)/faults
	@awk '/^ *SIZE / && !done {$$2 = $$2 + 0.054; done = 1} /^ *PIN bm_tx_valid/ {pin = 1} pin && /RECT/ {$$2 = $$2 + 0.144; pin = 0} {print}' \
	  $(eco_view_dir)/$(eco_level).lef > $(eco_dir)/faults/$(eco_level).lef
	@if $(eco_lef_check) --eco $(eco_dir)/faults/$(eco_level).lef > $(eco_dir)/faults/lef_check.log; then \
	  echo "the LEF check passed on a grown outline and a moved pin"; false; fi
	@grep -E 'outline: .* FAIL$$' $(eco_dir)/faults/lef_check.log && grep -E 'pins: .*bm_tx_valid.* FAIL$$' $(eco_dir)/faults/lef_check.log

# the top over the ECO's views and GDS: its routed database and netlist as they are, a new merged GDS and
# timing on the new granule manager's views
eco_top_dir := $(eco_dir)/$(top)
eco_partition_dirs := $(BUILD)/context_slice $(eco_level_dir)
eco_partition_lefs := $(foreach dir,$(eco_partition_dirs),$(dir)/views/$(notdir $(dir)).lef)
eco_partition_views = $(foreach dir,$(eco_partition_dirs),$(dir)/views/$(notdir $(dir))_$(1).lib)
eco_partition_gds := $(foreach dir,$(eco_partition_dirs),$(dir)/final/$(notdir $(dir)).gds)

eco_top_env = LEVEL=$(top) THREADS=$(THREADS) SDC=$(top_sdc) SETTINGS=$(top_settings) LIBS= \
  SLOW_LIBS="$(call cell_libs,SS) $(call eco_partition_views,SS)" \
  FAST_LIBS="$(call cell_libs,FF) $(call eco_partition_views,FF)" \
  PARTITION_LEFS="$(eco_partition_lefs)" PARTITION_VIEWS="$(foreach dir,$(eco_partition_dirs),$(dir)/views)" \
  PARTITION_GDS="$(eco_partition_gds)" DONT_USE="$(layout_dont_use)" \
  CELL_GDS="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

eco_top_command = $(call pin_cpus,$(top)) env $(eco_top_env) STAGE_DIR=$(eco_top_dir)/final \
  INPUT_DB=$(top_dir)/route/$(top).odb $(run_layout) $(top_flow)/finish.tcl

$(eco_top_dir)/final/digest: $(top_dir)/route/$(top).odb $(eco_partition_lefs) $(eco_partition_gds) \
  $(call eco_partition_views,SS) $(call eco_partition_views,FF) $(top_flow)/finish.tcl flow/common.tcl \
  $(top_settings_files) $(top_sdc) FORCE
	$(call digest,$(eco_top_command))

$(foreach suffix,odb def v gds spef,$(eco_top_dir)/final/$(top).$(suffix)) &: $(eco_top_dir)/final/digest
	$(call logged,$(eco_top_command),$(eco_top_dir)/final/final.log,$(top) eco)

.PHONY: eco-top
eco-top: $(eco_top_dir)/final/$(top).odb

# the project's own checks on the ECO: scan shift, reset, SLVT share, bench figures, clock-path slew and flat
# timing, each by the frozen design's script on the ECO's netlists, layouts and RTL
eco_own_dir := $(eco_dir)/own-checks
eco_level_netlist := $(eco_level_dir)/final/$(eco_level).v
eco_top_netlist := $(eco_top_dir)/final/$(top).v
eco_level_chains := $(eco_level_dir)/route/scan_chains.txt

eco_scan_partitions := --partition context_slice:$(BUILD)/context_slice/final/context_slice.v:$(BUILD)/context_slice/place/scan_chains.txt \
  --partition $(eco_level):$(eco_level_netlist):$(eco_level_chains)
eco_scan_run = $(own_pin) env SIMULATE="$(own_netlist_simulation)" $(PYTHON) checks/scan_shift.py --level $(1) \
  --netlist $(2) --order $(3) $(4) --models $(own_models) --work $(eco_own_dir)/scan/$(1)

eco_reset_files := $(eco_own_dir)/reset/files.f
$(eco_reset_files): $(eco_bench_list)
	@mkdir -p $(@D)
	@grep -v '/bench/tb/' $(eco_bench_list) > $@
	@echo tests/reset_xcheck_tb.sv >> $@

eco_slvt_levels := context_slice:final:$(BUILD)/context_slice/final/context_slice.v $(eco_level):final:$(eco_level_netlist) \
  $(top):final:$(eco_top_netlist)

eco_clock_slew_run = $(own_pin) env LEVEL=$(1) CORNER=$(2) MODE=$(3) LIMIT_PS=$(call clock_slew_limit,$(2)) \
  LIBS="$(call cell_libs,$(2)) $(if $(filter $(top),$(1)),$(call eco_partition_views,$(2)),$(call memory_libs,$(1)))" \
  INPUT_DB=$(4)/final/$(1).odb SDC=$(call level_sdc,$(1),$(3)) SPEF=$(4)/final/$(1).spef $(own_layout) checks/clock_slew.tcl \
  > $(eco_own_dir)/clock-slew/$(1)_$(2)_$(3).log 2>&1; status=$$?; grep -E ' (PASS|FAIL)$$' $(eco_own_dir)/clock-slew/$(1)_$(2)_$(3).log; \
  [ $$status -eq 0 ] || failed=1;
eco_clock_slew_all = $(foreach corner,$(own_corners),$(foreach mode,$(own_modes),\
  $(call eco_clock_slew_run,$(eco_level),$(corner),$(mode),$(eco_level_dir)) \
  $(call eco_clock_slew_run,$(top),$(corner),$(mode),$(eco_top_dir))))

eco_flat_spefs = $(foreach slice,0 1 2 3,u_slice$(slice):$(BUILD)/context_slice/views/context_slice_$(1).spef) \
  u_granule:$(eco_view_dir)/$(eco_level)_$(1).spef
eco_flat_run = $(own_pin) env TOP=$(top) CORNER=$(1) MODE=$(2) SDC=$(call level_sdc,$(top),$(2)) \
  LIBS="$(call cell_libs,$(1)) $(foreach memory,$(flat_memories),$(lib_dir)/$(memory).lib)" \
  NETLISTS="$(BUILD)/context_slice/final/context_slice.v $(eco_level_netlist) $(eco_top_netlist)" \
  TOP_SPEF=$(eco_top_dir)/final/$(top).spef PARTITION_SPEFS="$(call eco_flat_spefs,$(1))" $(own_layout) checks/flat_timing.tcl \
  > $(eco_own_dir)/flat/$(1)_$(2).log 2>&1; status=$$?; grep -E ' (PASS|FAIL)$$' $(eco_own_dir)/flat/$(1)_$(2).log; \
  [ $$status -eq 0 ] || failed=1;

# the top's final DEF against the frozen one, and against a copy with one component moved, which it must fail
eco_top_same = if cmp -s $(top_dir)/final/$(top).def $(1); then \
  echo "$(top) layout: the ECO's final DEF equals the frozen final DEF PASS"; \
  else echo "$(top) layout: the ECO's final DEF differs from the frozen final DEF FAIL"; false; fi

.PHONY: eco-top-check-fault eco-own-checks-faults
eco-top-check-fault: $(eco_top_dir)/final/$(top).odb
	@mkdir -p $(eco_dir)/faults
	@awk '/^COMPONENTS/ {inside = 1} inside && /PLACED \( [0-9]+ [0-9]+ \)/ && !done {sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1} {print}' \
	  $(eco_top_dir)/final/$(top).def > $(eco_dir)/faults/$(top).def
	@if $(call eco_top_same,$(eco_dir)/faults/$(top).def) > $(eco_dir)/faults/top_check.log; then \
	  echo "the top layout check passed on a moved component"; false; fi
	@grep -E 'layout: .* differs .* FAIL$$' $(eco_dir)/faults/top_check.log

eco-own-checks-faults: eco-lef-check-fault eco-top-check-fault

# deck markers at the memories inside the partitions, from the ECO top's DRC
eco_drc_markers ?= $(BUILD)/signoff-eco/$(top)/drc/violations.txt
eco_nested_pins = $(PYTHON) checks/nested_pins.py --markers $(eco_drc_markers) --rule M4.W.3 --layer M4 \
  --top-def $(eco_top_dir)/final/$(top).def --partition context_slice:$(BUILD)/context_slice/final/context_slice.def \
  --partition $(eco_level):$(eco_level_dir)/final/$(eco_level).def \
  $(foreach m,$(sort $(foreach p,$(PARTITIONS),$(memories_$(p)))),--lef $(lef_dir)/$(m).lef)

.PHONY: eco-own-checks
eco-own-checks: $(eco_level_dir)/final/$(eco_level).odb $(eco_top_dir)/final/$(top).odb $(eco_views) $(own_models_file) \
  $(eco_reset_files) $(eco_bench_list)
	@mkdir -p $(eco_own_dir)/clock-slew $(eco_own_dir)/flat
	@failed=0; \
	$(call eco_scan_run,$(eco_level),$(eco_level_netlist),$(eco_level_chains)) || failed=1; \
	$(call eco_scan_run,$(top),$(eco_top_netlist),$(BUILD)/$(top)/place/scan_chains.txt,$(eco_scan_partitions)) || failed=1; \
	$(own_pin) env SIMULATE="$(own_simulation)" $(PYTHON) checks/reset_xcheck.py --files $(eco_reset_files) \
	  --top reset_xcheck_tb --work $(eco_own_dir)/reset || failed=1; \
	$(PYTHON) checks/vt_share.py --limit $(slvt_share_pct) $(eco_slvt_levels) || failed=1; \
	$(call figures_run,$(eco_bench_list),$(eco_own_dir)/figures) || failed=1; \
	$(eco_clock_slew_all) \
	$(foreach corner,$(flat_corners),$(foreach mode,$(own_modes),$(call eco_flat_run,$(corner),$(mode)))) \
	$(eco_lef_check) --eco $(eco_view_dir)/$(eco_level).lef || failed=1; \
	$(call eco_top_same,$(eco_top_dir)/final/$(top).def) || failed=1; \
	$(eco_nested_pins) || failed=1; \
	exit $$failed

# everything of the ECO from the frozen design's final databases, which make rebuilds first when their inputs
# change
eco: eco-rtl eco-bench eco-views eco-lef-check eco-top

# sign-off of the ECO: the granule manager's whole run, then the top's, whose levels check reads the former,
# then the project's own checks on the ECO and the proof of its final netlist against the patched RTL
.PHONY: eco-signoff eco-function-check
eco-signoff: eco
	@status=0; $(MAKE) eco-signoff-$(eco_level) || status=1; $(MAKE) eco-signoff-$(top) || status=1; \
	  $(MAKE) eco-own-checks || status=1; $(MAKE) eco-equivalence || status=1; exit $$status

# CI: the ECO design's sources, bench and reference programs, at the granule manager's level. The configuration
# includes the frozen check's exceptions that the ECO stage writes, so the stage runs first.
eco-function-check: eco-rtl eco-bench eco-route
	$(SIGNOFF) run signoff/granule_manager$(grade_suffix)_eco.toml -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff-function/granule_manager_eco

ci: eco-function-check

# equivalence of the ECO's final netlist with the patched RTL, with the ECO's synthesis stages as hints
eco_equivalence_command = $(call pin_cpus,$(eco_level)) env $(call level_env,$(eco_level)) \
  DESIGN=designs/$(eco_level)$(grade_suffix)_eco.json NETLIST=$(eco_level_netlist) STAGES=$(eco_level_dir)/synth/stages \
  WORK_DIR=$(eco_dir)/equivalence $(run_equivalence_check)

.PHONY: eco-equivalence
eco-equivalence: $(eco_level_dir)/final/$(eco_level).odb $(eco_dir)/rtl/patched
	$(call logged,$(eco_equivalence_command),$(eco_dir)/equivalence.log,$(eco_level) eco)
	@tail -n 1 $(eco_dir)/equivalence.log
