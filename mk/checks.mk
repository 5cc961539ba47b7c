include tools/checks.mk

check_dir := $(BUILD)/checks

.PHONY: equivalence layout-check layout-check-fault

# equivalence
# the slice after scan stitching and placement, against the rtl of its design file
equivalence_command = $(call pin_cpus,context_slice) env $(call level_env,context_slice) \
  DESIGN=designs/context_slice.json NETLIST=$(BUILD)/context_slice/place/context_slice.v \
  STAGES=$(BUILD)/context_slice/synth/stages WORK_DIR=$(check_dir)/equivalence $(run_equivalence_check)

equivalence: $(BUILD)/context_slice/place/context_slice.odb
	@mkdir -p $(check_dir)
	$(call logged,$(equivalence_command),$(check_dir)/equivalence.log,context_slice)
	@tail -n 1 $(check_dir)/equivalence.log

# layout targets
# each placed level and its settings, held to the floorplan and scan targets by a script under OpenROAD
layout_check_env = LEVEL=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" $(if $(filter $(top),$(1)),\
  DEF=$(top_dir)/place/$(top).def SETTINGS=$(top_settings) BLOCK_LEFS="$(partition_lefs)" \
  STAGE_SCRIPTS="flow/common.tcl $(foreach stage,$(top_stages),$(top_script_$(stage)))",\
  DEF=$(BUILD)/$(1)/place/$(1).def SETTINGS=$(call level_settings,$(1)) FLOORPLAN_SIZE=$(BUILD)/$(1)/floorplan/size.tcl \
  BLOCK_LEFS="$(foreach m,$(memories_$(1)),$(lef_dir)/$(m).lef)" \
  STAGE_SCRIPTS="flow/common.tcl $(foreach stage,$(STAGES),flow/$(stage).tcl) flow/scan_chains.tcl \
  $(foreach stage,$(backend_stages),$(backend_script_$(stage)))")

layout_check_command = env $(call layout_check_env,$(1)) $(2) openroad -exit -no_splash -threads $(THREADS) flow/layout_check.tcl

# prints the result lines of one level, or the end of its log when the script stopped without a result
layout_check_run = { $(call layout_check_command,$(1),$(2)) > $(3) 2>&1; status=$$?; \
  grep -E ' (PASS|FAIL)$$' $(3); [ $$status -eq 0 ] || { grep -q ' FAIL$$' $(3) || tail -n 20 $(3); false; }; }

layout_check_inputs := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place/$(level).odb) $(top_dir)/place/$(top).odb

layout-check: $(layout_check_inputs)
	@mkdir -p $(check_dir)/layout
	@failed=0; $(foreach level,$(LEVELS),$(call layout_check_run,$(level),,$(check_dir)/layout/$(level).log) || failed=1;) \
	  exit $$failed

# the same script on broken copies made in build/checks, which it must fail with the expected line
fault_dir := $(check_dir)/fault

layout_fault_run = $(call layout_check_command,$(1),$(2)) > $(3) 2>&1 && { echo "the check passed $(3)"; exit 1; }; \
  grep -E '$(strip $(4))' $(3) || { echo "no line of $(3) matches $(strip $(4))"; exit 1; }

layout-check-fault: $(BUILD)/context_slice/place/context_slice.odb
	@mkdir -p $(fault_dir)
	@sed 's/^set utilization .*/set utilization 0.60/' flow/context_slice.tcl > $(fault_dir)/context_slice.tcl
	@$(call layout_fault_run,context_slice,SETTINGS=$(fault_dir)/context_slice.tcl,$(fault_dir)/utilization.log,\
	  ^context_slice utilization: setting 60.0%.* FAIL$$)
	@sed '/^ *- req_valid + NET/,/;$$/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 0 30000 )/' \
	  $(BUILD)/context_slice/place/context_slice.def > $(fault_dir)/context_slice.def
	@$(call layout_fault_run,context_slice,DEF=$(fault_dir)/context_slice.def,$(fault_dir)/pin.log,\
	  ^context_slice pin sides: .*req_valid on west.* FAIL$$)
