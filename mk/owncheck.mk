# the project's own sign-off checks, for the targets that the sign-off command does not measure

include tools/owncheck.mk

own_dir := $(BUILD)/own-checks
own_fault_dir := $(own_dir)/faults
own_cpus ?= 0-3
own_pin = taskset -c $(own_cpus)

# the specification's limits that these checks hold
slvt_share_pct := 35
planned_utilization_pct := 54
clock_slew_ps := 60

# The outline is rounded up to whole rows and sites and to the width of the macro row, so a partition can start
# up to one point under the planned utilization.
utilization_below_pct := 1

own_checks := scan-shift-check reset-x-check slvt-check floorplan-check figures-check clock-slew-check flat-timing-check \
  nested-pins-check

.PHONY: own-checks own-checks-faults $(own_checks)

# netlists
# the top's placed netlist stands in where the make files have no final stage for it and none has been written
own_top_stage = $(if $(filter final,$(top_backend_stages))$(wildcard $(top_dir)/final/$(top).v),final,place)
own_stage = $(if $(filter $(top),$(1)),$(own_top_stage),final)
own_netlist = $(BUILD)/$(1)/$(call own_stage,$(1))/$(1).v
own_netlists := $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(call own_stage,$(level))/$(level).odb)

# cell models
own_models_file := $(own_dir)/models/cells.v
own_models = $(own_models_file) $(own_memory_models)

$(own_models_file): tools/owncheck.mk mk/flow.mk
	@mkdir -p $(@D)
	@$(own_pin) $(call own_cell_models,$(call cell_libs,TT),$@) > $(@D)/models.log 2>&1 || { tail -n 20 $(@D)/models.log; exit 1; }

# scan shift
# every chain of each level, the top's with the partitions' final netlists in place
scan_partitions_sabarmati_ree = $(foreach partition,$(PARTITIONS),\
  --partition $(partition):$(call own_netlist,$(partition)):$(BUILD)/$(partition)/place/scan_chains.txt)

scan_shift_run = $(own_pin) env SIMULATE="$(own_netlist_simulation)" $(PYTHON) checks/scan_shift.py --level $(1) \
  --netlist $(or $(2),$(call own_netlist,$(1))) --order $(BUILD)/$(1)/place/scan_chains.txt $(scan_partitions_$(1)) \
  --models $(own_models) --work $(or $(3),$(own_dir)/scan/$(1))

scan_shift_all = $(foreach level,$(LEVELS),$(call scan_shift_run,$(level)) || failed=1;)

# file lists
# the design and memory models, with the reset bench or with the testbench of design.json
reset_files := $(own_dir)/reset/files.f
figures_files := $(own_dir)/figures/files.f

# release 1.2's base is the ECO design, whose patched copies its design file names
# and release 1.3's compact outline is release 1.2's function, whose copies are made by mk/metal.mk
own_copy_dir := $(if $(filter spare,$(VARIANT)),$(BUILD)/eco,$(if $(filter compact,$(VARIANT)),$(BUILD)/metal))
own_design := $(if $(own_copy_dir),designs/$(top)_$(VARIANT).json,design.json)
own_copies := $(if $(own_copy_dir),$(own_copy_dir)/rtl/patched $(own_copy_dir)/bench/patched)
own_source = $(if $(own_copy_dir),$(own_copy_dir)/$(if $(filter tb/%,$(1)),bench,rtl)/)$(1)
own_memory_glob := rtl/models/*.v
own_memory_models := $(sort $(wildcard $(own_memory_glob)))

# release 1.4's derivative has one copy with rtl/ and tb/ side by side, assembled by mk/deep.mk, and so has its
# mended design (mk/mend_deep.mk). Its memory models are named from the sources, since the copy may not exist
# yet when make reads this file.
ifneq ($(filter deep deep_mend,$(VARIANT)),)
own_design := designs/$(top)_$(VARIANT).json
own_copies := $(BUILD)/src/assembled
own_source = $(BUILD)/src/$(1)
own_memory_models := $(sort $(patsubst deep/rtl/%,$(BUILD)/src/rtl/%,$(wildcard deep/rtl/models/*.v)) \
  $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(filter-out $(deep_removed),$(wildcard rtl/models/*.v))))
own_memory_glob := $(own_memory_models)
endif

# release 1.6's mended designs have one copy with rtl/ and tb/ side by side, assembled by mk/mend.mk
ifneq ($(filter eco_mend compact_mend 1ghz_mend,$(VARIANT)),)
own_design := designs/$(top)_$(VARIANT).json
own_copies := $(BUILD)/src/assembled
own_source = $(BUILD)/src/$(1)
own_memory_models := $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(sort $(wildcard rtl/models/*.v)))
own_memory_glob := $(own_memory_models)
endif

$(reset_files): $(own_design) $(own_copies)
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(own_design)'))['files']))" > $@
	@for model in $(own_memory_glob); do echo $$model; done >> $@
	@echo tests/reset_xcheck_tb.sv >> $@

$(figures_files): $(own_design) $(own_copies)
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; d = json.load(open('$(own_design)')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	@for model in $(own_memory_glob); do echo $$model; done >> $@

# reset
reset_x_run = $(own_pin) env SIMULATE="$(own_simulation)" $(PYTHON) checks/reset_xcheck.py --files $(or $(1),$(reset_files)) \
  --top reset_xcheck_tb --work $(or $(2),$(own_dir)/reset)

# SLVT share
slvt_run = $(PYTHON) checks/vt_share.py --limit $(slvt_share_pct) \
  $(or $(1),$(foreach level,$(LEVELS),$(level):$(subst place,placed,$(call own_stage,$(level))):$(call own_netlist,$(level))))

# floorplan
# the layout check measures these items among others, and its utilization figure at the floorplan is judged here
floorplan_items_context_slice := utilization
floorplan_items_granule_manager := utilization
floorplan_items_sabarmati_ree := keep-outs,outline

floorplan_layout_check = echo "ran flow/layout_check.tcl on $(if $(filter $(top),$(1)),$(top_dir),$(BUILD)/$(1))/place/$(1).def > $(2)"; \
  $(own_pin) $(call layout_check_command,$(1),$(3)) > $(2) 2>&1;

# the partitions' outlines are fixed since RTL freeze, where the floorplan check at 74c573c read these figures
utilization_at_freeze := $(if $(filter compact deep compact_mend,$(VARIANT)),,context_slice=53.8 granule_manager=53.4)
# release 1.3's compact outline and release 1.4's derivative size their partitions again from their own netlists
# at 54%, so no freeze figure stands for them there. The derivative's mended design keeps the derivative's
# outlines, where the floorplan check of the derivative's own layouts reads these figures
utilization_at_freeze := $(if $(filter deep_mend,$(VARIANT)),context_slice=54.0 granule_manager=53.3,$(utilization_at_freeze))

floorplan_judge = $(PYTHON) checks/floorplan_targets.py --utilization $(planned_utilization_pct) \
  --below $(utilization_below_pct) $(foreach entry,$(utilization_at_freeze),--freeze $(entry)) $(1)

floorplan_all = $(foreach level,$(LEVELS),$(call floorplan_layout_check,$(level),$(own_dir)/floorplan/$(level).log)) \
  $(call floorplan_judge,$(foreach level,$(LEVELS),$(level):$(floorplan_items_$(level)):$(own_dir)/floorplan/$(level).log))

# latency and throughput figures of the testbench, and the derivative's slice capacity
own_figures := $(strip latency:grant_latency workload:descriptor_interval workload:victim_interval \
  $(if $(filter deep deep_mend,$(VARIANT)),capacity:slice_contexts))

figures_run = $(own_pin) env SIMULATE="$(own_simulation)" $(PYTHON) checks/bench_figures.py --files $(or $(1),$(figures_files)) \
  --top sabarmati_tb --limits signoff/sabarmati_ree$(limits_suffix).limits.toml --period-ns $(period_ns) --work $(or $(2),$(own_dir)/figures) \
  $(or $(3),$(own_figures))

# clock-path slew
# every pin of each level's clock tree at every corner and mode, on the final layout and its extraction. The top
# is timed on the partitions' own views.
own_corners := SS TT FF
own_modes := func shift

clock_slew_limit = $(if $(filter TT,$(1)),$(clock_slew_ps))
clock_slew_views = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_$(1).lib)
clock_slew_libs = $(call cell_libs,$(2)) $(if $(filter $(top),$(1)),$(call clock_slew_views,$(2)),\
  $(foreach memory,$(memories_$(1)),$(lib_dir)/$(memory).lib))

clock_slew_command = $(own_pin) env LEVEL=$(1) CORNER=$(2) MODE=$(3) LIMIT_PS=$(call clock_slew_limit,$(2)) \
  LIBS="$(call clock_slew_libs,$(1),$(2))" INPUT_DB=$(BUILD)/$(1)/final/$(1).odb SDC=$(call level_sdc,$(1),$(3)) \
  SPEF=$(or $(4),$(BUILD)/$(1)/final/$(1).spef) $(own_layout) checks/clock_slew.tcl

# prints the result line of one session, or the end of its log when it stopped without one
clock_slew_run = echo "ran checks/clock_slew.tcl on $(BUILD)/$(1)/final/$(1).odb, $(or $(4),$(BUILD)/$(1)/final/$(1).spef), \
  $(call level_sdc,$(1),$(3)) and the $(2) libraries > $(5)"; \
  { $(call clock_slew_command,$(1),$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; grep -E ' (PASS|FAIL)$$' $(5); \
  [ $$status -eq 0 ] || { grep -q ' FAIL$$' $(5) || tail -n 20 $(5); false; }; }

clock_slew_level = $(if $(filter final,$(call own_stage,$(1))),\
  $(foreach corner,$(own_corners),$(foreach mode,$(own_modes),\
  $(call clock_slew_run,$(1),$(corner),$(mode),,$(own_dir)/clock-slew/$(1)_$(corner)_$(mode).log) || failed=1;)),\
  echo "$(1) clock slew: no final layout, so no tree to measure FAIL"; failed=1;)

clock_slew_all = $(foreach level,$(LEVELS),$(call clock_slew_level,$(level)))

own_clock_inputs := $(foreach level,$(LEVELS),$(if $(filter final,$(call own_stage,$(level))),\
  $(BUILD)/$(level)/final/$(level).odb $(if $(filter $(top),$(level)),$(foreach corner,$(own_corners),$(call clock_slew_views,$(corner))))))

# flat timing
# every level's final netlist linked under the top, each partition copy's extraction read under its instance,
# at the slow and fast corners in both modes, one corner a session
flat_corners := SS FF
flat_memories := $(sort $(foreach partition,$(PARTITIONS),$(memories_$(partition))))
flat_instances := u_slice0:context_slice u_slice1:context_slice u_slice2:context_slice u_slice3:context_slice \
  u_granule:granule_manager
flat_netlists := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v)
flat_partition_spefs = $(foreach entry,$(flat_instances),\
  $(word 1,$(subst :, ,$(entry))):$(BUILD)/$(word 2,$(subst :, ,$(entry)))/views/$(word 2,$(subst :, ,$(entry)))_$(1).spef)

flat_timing_command = $(own_pin) env TOP=$(top) CORNER=$(1) MODE=$(2) SDC=$(or $(3),$(call level_sdc,$(top),$(2))) \
  LIBS="$(call cell_libs,$(1)) $(foreach memory,$(flat_memories),$(lib_dir)/$(memory).lib)" \
  NETLISTS="$(flat_netlists)" TOP_SPEF=$(or $(4),$(top_dir)/final/$(top).spef) \
  PARTITION_SPEFS="$(call flat_partition_spefs,$(1))" $(own_layout) checks/flat_timing.tcl

flat_timing_run = echo "ran checks/flat_timing.tcl on $(flat_netlists), the final extraction of each level and \
  $(or $(3),$(call level_sdc,$(top),$(2))) with the $(1) libraries > $(5)"; \
  { $(call flat_timing_command,$(1),$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; grep -E ' (PASS|FAIL)$$' $(5); \
  [ $$status -eq 0 ] || { grep -q ' FAIL$$' $(5) || tail -n 20 $(5); false; }; }

flat_timing_all = $(foreach corner,$(flat_corners),$(foreach mode,$(own_modes),\
  $(call flat_timing_run,$(corner),$(mode),,,$(own_dir)/flat/$(corner)_$(mode).log) || failed=1;))

flat_timing_inputs := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).odb) \
  $(foreach corner,$(flat_corners),$(foreach entry,$(flat_instances),\
  $(BUILD)/$(word 2,$(subst :, ,$(entry)))/views/$(word 2,$(subst :, ,$(entry)))_$(corner).lib))

# deck markers at the memories inside the partitions
# The top's DRC reads the memories inside a partition as empty cells, so the supply vias on their M4 pin bars
# stand alone there. Every M4.W.3 marker of the top's sign-off run must lie on such a bar.
nested_pins_markers ?= $(BUILD)/signoff/$(top)/drc/violations.txt
nested_pins_run = $(PYTHON) checks/nested_pins.py --markers $(or $(1),$(nested_pins_markers)) --rule M4.W.3 --layer M4 \
  --top-def $(top_dir)/final/$(top).def $(foreach p,$(PARTITIONS),--partition $(p):$(BUILD)/$(p)/final/$(p).def) \
  $(foreach m,$(sort $(foreach p,$(PARTITIONS),$(memories_$(p)))),--lef $(lef_dir)/$(m).lef)

# targets

scan-shift-check: $(own_netlists) $(own_models_file)
	@failed=0; $(scan_shift_all) exit $$failed

reset-x-check: $(reset_files)
	@$(reset_x_run)

slvt-check: $(own_netlists)
	@$(slvt_run)

floorplan-check: $(layout_check_inputs)
	@mkdir -p $(own_dir)/floorplan
	@$(floorplan_all)

figures-check: $(figures_files)
	@$(figures_run)

flat-timing-check: $(flat_timing_inputs)
	@mkdir -p $(own_dir)/flat
	@failed=0; $(flat_timing_all) exit $$failed

nested-pins-check: $(top_dir)/final/$(top).odb
	@$(nested_pins_run)

clock-slew-check: $(own_clock_inputs)
	@mkdir -p $(own_dir)/clock-slew
	@failed=0; $(clock_slew_all) exit $$failed

# every check runs, and the target fails if any of them failed
own-checks: $(own_netlists) $(own_models_file) $(reset_files) $(layout_check_inputs) $(figures_files) $(own_clock_inputs) \
  $(flat_timing_inputs)
	@mkdir -p $(own_dir)/floorplan $(own_dir)/clock-slew $(own_dir)/flat
	@failed=0; \
	$(scan_shift_all) \
	$(reset_x_run) || failed=1; \
	$(slvt_run) || failed=1; \
	{ $(floorplan_all); } || failed=1; \
	$(figures_run) || failed=1; \
	$(clock_slew_all) \
	$(flat_timing_all) \
	$(nested_pins_run) || failed=1; \
	exit $$failed

# faults
# each check is given a broken copy of one input and must fail on it with the expected line

# scan enable of the flop named by flop is left unconnected
open_scan_enable = {line = $$0; gsub(/\\/, "", line)} index(line, " " flop " ") {inside = 1} \
  inside {sub(/\.SE\([^)]*\)/, ".SE(scan_enable_open)")} inside && /;/ {inside = 0} {print}

own_fault = if $(1) > $(2) 2>&1; then echo "the check passed on a fault, see $(2)"; false; \
  elif grep -E '$(3)' $(2); then true; else echo "no line of $(2) matches $(3)"; false; fi

own-checks-faults: $(own_netlists) $(own_models_file) $(reset_files) $(layout_check_inputs) $(figures_files) \
  $(flat_timing_inputs)
	@mkdir -p $(own_fault_dir)
	@failed=0; \
	echo "scan shift: scan enable of the flop at chain 1, position 10 of context_slice left open"; \
	flop=$$(awk -F'\t' '$$1 == 1 && $$2 == 10 {print $$3}' $(BUILD)/context_slice/place/scan_chains.txt); \
	awk -v flop="$$flop" '$(open_scan_enable)' $(call own_netlist,context_slice) > $(own_fault_dir)/context_slice.v; \
	$(call own_fault,$(call scan_shift_run,context_slice,$(own_fault_dir)/context_slice.v,$(own_fault_dir)/scan),\
	  $(own_fault_dir)/scan.log,^context_slice chain 1: .* FAIL$$) || failed=1; \
	echo "reset: read pointer of the status FIFO left out of reset"; \
	sed "/read_pointer <= '0;/d" $(call own_source,rtl/top/status_fifo.sv) > $(own_fault_dir)/status_fifo.sv; \
	sed 's#^$(call own_source,rtl/top/status_fifo.sv)$$#$(own_fault_dir)/status_fifo.sv#' $(reset_files) > $(own_fault_dir)/reset_files.f; \
	$(call own_fault,$(call reset_x_run,$(own_fault_dir)/reset_files.f,$(own_fault_dir)/reset),\
	  $(own_fault_dir)/reset.log,^reset after reset: .* FAIL$$) || failed=1; \
	echo "SLVT share: every cell of context_slice made SLVT"; \
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call own_netlist,context_slice) > $(own_fault_dir)/context_slice_slvt.v; \
	$(call own_fault,$(call slvt_run,context_slice:final:$(own_fault_dir)/context_slice_slvt.v),\
	  $(own_fault_dir)/slvt.log,^context_slice SLVT share: .* FAIL$$) || failed=1; \
	echo "floorplan: synthesized area of context_slice raised by a tenth"; \
	awk '$$2 == "standard_cell_area" {$$3 = $$3 * 1.1} {print}' $(BUILD)/context_slice/floorplan/size.tcl \
	  > $(own_fault_dir)/size.tcl; \
	$(call floorplan_layout_check,context_slice,$(own_fault_dir)/layout_check.log,FLOORPLAN_SIZE=$(own_fault_dir)/size.tcl) \
	$(call own_fault,$(call floorplan_judge,context_slice:utilization:$(own_fault_dir)/layout_check.log),\
	  $(own_fault_dir)/floorplan.log,^context_slice utilization at the floorplan: .* FAIL$$) || failed=1; \
	echo "figures: grant latency line taken out of the testbench"; \
	sed '/FIGURE grant_latency/d' $(call own_source,tb/sabarmati_tb.sv) > $(own_fault_dir)/sabarmati_tb.sv; \
	sed 's#^$(call own_source,tb/sabarmati_tb.sv)$$#$(own_fault_dir)/sabarmati_tb.sv#' $(figures_files) > $(own_fault_dir)/bench_files.f; \
	$(call own_fault,$(call figures_run,$(own_fault_dir)/bench_files.f,$(own_fault_dir)/figures,latency:grant_latency),\
	  $(own_fault_dir)/figures.log,^bench grant_latency: no FIGURE grant_latency line .* FAIL$$) || failed=1; \
	echo "clock slew: wire capacitance of context_slice raised thirtyfold"; \
	awk '/^\*CAP/ {cap = 1; print; next} /^\*/ {cap = 0} cap && NF >= 3 {$$NF = $$NF * 30} {print}' \
	  $(BUILD)/context_slice/final/context_slice.spef > $(own_fault_dir)/context_slice.spef; \
	$(call own_fault,$(call clock_slew_command,context_slice,TT,func,$(own_fault_dir)/context_slice.spef),\
	  $(own_fault_dir)/clock_slew.log,^context_slice TT func clock slew: .* FAIL$$) || failed=1; \
	echo "flat timing: clock period of the top cut to half"; \
	sed 's/^set period [0-9]*$$/set period 560/' $(call level_sdc,$(top)) > $(own_fault_dir)/$(top).func.sdc; \
	$(call own_fault,$(call flat_timing_command,SS,func,$(own_fault_dir)/$(top).func.sdc),\
	  $(own_fault_dir)/flat_timing.log,^$(top) flat SS func setup: .* FAIL$$) || failed=1; \
	echo "nested pins: an M4.W.3 marker planted at the die's origin, away from every memory"; \
	{ cat $(nested_pins_markers) 2>/dev/null; echo "M4.W.3 0.5 0.5 0.5 0.548"; } > $(own_fault_dir)/violations.txt; \
	$(call own_fault,$(call nested_pins_run,$(own_fault_dir)/violations.txt),\
	  $(own_fault_dir)/nested_pins.log,^M4.W.3 at the top: .* FAIL$$) || failed=1; \
	exit $$failed
