# synthesis and the layout stages of each level, rebuilt when the content of their inputs changes

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4
BUILD ?= build

PARTITIONS := context_slice granule_manager
STAGES := floorplan macros pins grid scan place

# cores for each level's runs, so that two levels can run side by side
cpus_context_slice ?= 7-10
cpus_granule_manager ?= 11-14
cpus_sabarmati_ree ?= 7-10

# platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
lib_dir := $(PLATFORM_DIR)/lib/NLDM
lef_dir := $(PLATFORM_DIR)/lef
export TECH_LEF := $(lef_dir)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# flops come from the RVT library alone
cell_libs = $(foreach vt,RVT LVT SLVT,\
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(lib_dir)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

# DFFHQx4 has no scan twin, the xp cells crowd the pins, and scan flops come in by the swap after the floorplan
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
synth_dont_use := $(dont_use) SDFH*
layout_dont_use := $(dont_use) ICG*

memories_context_slice := fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64
memories_granule_manager := fakeram7_256x32
memories_sabarmati_ree :=

# rtl
# packages ahead of the modules that import them
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
rtl_common := $(call packages_first,$(sort $(wildcard rtl/common/*.sv)))
rtl_context_slice := $(rtl_common) $(call packages_first,$(sort $(wildcard rtl/slice/*.sv)))
rtl_granule_manager := $(rtl_common) $(call packages_first,$(sort $(wildcard rtl/granule/*.sv)))
rtl_sabarmati_ree := $(rtl_common) $(call packages_first,$(sort $(wildcard rtl/top/*.sv rtl/slice/*.sv rtl/granule/*.sv)))
blackboxes_sabarmati_ree := $(PARTITIONS)

# release 1.2's base is built from the ECO design's source, the ceiling patch applied to a copy
$(foreach level,context_slice granule_manager sabarmati_ree,$(eval source_rtl_$(level) := $(rtl_$(level))))
ifeq ($(VARIANT),spare)
base_rtl = $(patsubst rtl/%,$(BUILD)/eco/rtl/rtl/%,$(1))
$(foreach level,context_slice granule_manager sabarmati_ree,$(eval rtl_$(level) := $(call base_rtl,$(rtl_$(level)))))
endif
# release 1.3's compact outline is built from release 1.2's source, both patches applied to a copy by mk/metal.mk
ifeq ($(VARIANT),compact)
compact_rtl = $(patsubst rtl/%,$(BUILD)/metal/rtl/rtl/%,$(1))
$(foreach level,context_slice granule_manager sabarmati_ree,$(eval rtl_$(level) := $(call compact_rtl,$(rtl_$(level)))))
endif

# release 1.4's derivative is built from release 1.2's source with the files of deep/ laid over it (mk/deep.mk):
# each level's list takes the derivative's new files and leaves out those it no longer instantiates. Its mended
# design has the same files, patched in its own copy (mk/mend_deep.mk)
ifneq ($(filter deep deep_mend,$(VARIANT)),)
deep_removed := rtl/common/register_file_32x46.sv rtl/models/fakeregfile_32x46.v
deep_files = $(call packages_first,$(sort $(patsubst deep/rtl/%,$(BUILD)/src/rtl/%,$(wildcard deep/rtl/$(1)/*.sv)) \
  $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(filter-out $(deep_removed),$(wildcard rtl/$(1)/*.sv)))))
rtl_common := $(call deep_files,common)
rtl_context_slice := $(rtl_common) $(call deep_files,slice)
rtl_granule_manager := $(rtl_common) $(call deep_files,granule)
rtl_sabarmati_ree := $(rtl_common) $(call packages_first,$(call deep_files,top) $(call deep_files,slice) $(call deep_files,granule))
memories_context_slice := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
endif

# release 1.5's fixes are built from their released source with the fix applied to a copy (mk/evicted.mk)
ifneq ($(filter compact_fix eco_fix,$(VARIANT)),)
evicted_rtl_files = $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(1))
$(foreach level,context_slice granule_manager sabarmati_ree,$(eval rtl_$(level) := $(call evicted_rtl_files,$(rtl_$(level)))))
endif

# release 1.6's mended designs are built whole from their mended source (mk/mend.mk)
ifneq ($(filter eco_mend compact_mend 1ghz_mend,$(VARIANT)),)
mend_rtl_files = $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(1))
$(foreach level,context_slice granule_manager sabarmati_ree,$(eval rtl_$(level) := $(call mend_rtl_files,$(rtl_$(level)))))
endif

compact_shape_file := $(if $(COMPACT_SHAPE),flow/compact/shape_$(COMPACT_SHAPE).tcl)

# each level's constraints of a mode, and its settings; a grade's settings file reads the release's first
# the derivative's slice and top have constraints of their own for its memories; its granule manager takes the release's
level_sdc = $(or $(if $(filter deep deep_mend,$(VARIANT)),$(wildcard constraints/$(1)_deep.$(or $(2),func).sdc)),constraints/$(1)$(sdc_suffix).$(or $(2),func).sdc)
level_settings = $(if $(VARIANT),flow/$(VARIANT)/$(1).tcl,flow/$(1).tcl)
level_settings_files = $(call level_settings,$(1)) $(if $(VARIANT),flow/$(1).tcl $(wildcard flow/$(VARIANT)/common.tcl)) \
  $(if $(filter compact,$(VARIANT)),flow/spare/$(1).tcl flow/spare/common.tcl $(compact_shape_file)) \
  $(if $(filter deep compact_mend deep_mend,$(VARIANT)),flow/compact/$(1).tcl flow/spare/$(1).tcl flow/spare/common.tcl) \
  $(if $(filter eco_mend,$(VARIANT)),flow/spare/$(1).tcl flow/spare/common.tcl) $(if $(filter deep_mend,$(VARIANT)),flow/deep/$(1).tcl) \
  $(if $(filter 1ghz_mend,$(VARIANT)),flow/1ghz/$(1).tcl)

level_env = LEVEL=$(1) THREADS=$(THREADS) SDC=$(call level_sdc,$(1)) SETTINGS=$(call level_settings,$(1)) \
  LIBS="$(call cell_libs,SS) $(foreach m,$(memories_$(1)),$(lib_dir)/$(m).lib)" \
  MEMORY_LEFS="$(foreach m,$(memories_$(1)),$(lef_dir)/$(m).lef)"

pin_cpus = taskset -c $(cpus_$(1))

# a stage's digest holds the content of every input and the command that runs it. It is rewritten only when
# that changes, so a stage is rebuilt on a change of content and not on a newer date.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(subst ','\'',$(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a step prints its time, or the end of its log when it fails
define logged
	@start=$$(date +%s); ( $(1) ) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; \
	  echo "$(notdir $(2:.log=)) $(3): $$(( $$(date +%s) - start )) s"
endef

.PHONY: FORCE synth place pictures cell-counts flow
FORCE:

# synthesis

synth_command = $(call pin_cpus,$(1)) env $(call level_env,$(1)) SYNTH_DIR=$(BUILD)/$(1)/synth \
  RTL_FILES="$(rtl_$(1))" BLACKBOXES="$(blackboxes_$(1))" DONT_USE="$(synth_dont_use)" $(run_synthesis)

define synth_rules
$(BUILD)/$(1)/synth/digest: $(rtl_$(1)) $(call level_sdc,$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call digest,$$(call synth_command,$(1)))

$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/cells.rpt &: $(BUILD)/$(1)/synth/digest
	$$(call logged,$$(call synth_command,$(1)),$(BUILD)/$(1)/synth/synth.log,$(1))

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
.PHONY: $(1)-synth
endef
$(foreach level,$(PARTITIONS) sabarmati_ree,$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(PARTITIONS) sabarmati_ree,$(level)-synth)

count_netlists := $(foreach level,$(PARTITIONS) sabarmati_ree,$(BUILD)/$(level)/synth/$(level).v)

$(BUILD)/cell_counts.txt: $(count_netlists) flow/cell_counts.py
	$(PYTHON) flow/cell_counts.py $(count_netlists) > $@

cell-counts: $(BUILD)/cell_counts.txt

# layout stages, each reading the database of the stage before it and writing its own with a DEF beside it

previous_floorplan := synth
previous_macros := floorplan
previous_pins := macros
previous_grid := pins
previous_scan := grid
previous_place := scan

layout_command = $(call pin_cpus,$(1)) env $(call level_env,$(1)) DONT_USE="$(layout_dont_use)" \
  STAGE_DIR=$(BUILD)/$(1)/$(2) INPUT_DB=$(BUILD)/$(1)/$(previous_$(2))/$(1).odb \
  NETLIST=$(BUILD)/$(1)/synth/$(1).v $(run_layout) flow/$(2).tcl

floorplan_command = env $(call level_env,$(1)) $(PYTHON) flow/floorplan.py $(BUILD)/$(1)/synth/cells.rpt \
  $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/floorplan/size.tcl && $(call layout_command,$(1),floorplan)
pins_command = env $(call level_env,$(1)) $(PYTHON) flow/pins.py $(BUILD)/$(1)/synth/$(1).v \
  $(BUILD)/$(1)/floorplan/size.tcl $(BUILD)/$(1)/pins/pin_places.tcl && $(call layout_command,$(1),pins)
stage_command = $(if $(filter floorplan pins,$(2)),$(call $(2)_command,$(1)),$(call layout_command,$(1),$(2)))

inputs_floorplan = $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/cells.rpt flow/floorplan.py flow/settings.py
inputs_macros = $(BUILD)/$(1)/floorplan/$(1).odb
inputs_pins = $(BUILD)/$(1)/macros/$(1).odb flow/pins.py flow/settings.py
inputs_grid = $(BUILD)/$(1)/pins/$(1).odb
inputs_scan = $(BUILD)/$(1)/grid/$(1).odb
inputs_place = $(BUILD)/$(1)/scan/$(1).odb flow/scan_chains.tcl $(if $(filter $(spare_variants),$(VARIANT)),flow/spares.tcl)

define stage_rules
$(BUILD)/$(1)/$(2)/digest: $(call inputs_$(2),$(1)) flow/$(2).tcl flow/common.tcl $(call level_settings_files,$(1)) $(call level_sdc,$(1)) FORCE
	$$(call digest,$$(call stage_command,$(1),$(2)))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/digest
	$$(call logged,$$(call stage_command,$(1),$(2)),$(BUILD)/$(1)/$(2)/$(2).log,$(1))

$(1)-$(2): $(BUILD)/$(1)/$(2)/$(1).odb
.PHONY: $(1)-$(2)
endef
$(foreach level,$(PARTITIONS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# pictures of the placed partitions, drawn by OpenROAD from the DEF

picture_command = QT_QPA_PLATFORM=offscreen $(call pin_cpus,$(1)) env $(call level_env,$(1)) \
  DEF=$(BUILD)/$(1)/place/$(1).def IMAGE=doc/images/$(1)$(grade_suffix)_placed.png openroad -exit -no_splash flow/picture.tcl

define picture_rules
$(BUILD)/$(1)/picture/digest: $(BUILD)/$(1)/place/$(1).odb flow/picture.tcl FORCE
	$$(call digest,$$(call picture_command,$(1)))

doc/images/$(1)$(grade_suffix)_placed.png: $(BUILD)/$(1)/picture/digest
	@mkdir -p $$(@D)
	$$(call logged,$$(call picture_command,$(1)),$(BUILD)/$(1)/picture/picture.log,$(1))

$(1)-picture: doc/images/$(1)$(grade_suffix)_placed.png
.PHONY: $(1)-picture
endef
$(foreach level,$(PARTITIONS),$(eval $(call picture_rules,$(level))))

place: $(foreach level,$(PARTITIONS),$(level)-place)
pictures: $(foreach level,$(PARTITIONS),$(level)-picture)
flow: place pictures cell-counts

.DELETE_ON_ERROR:
