# layout stages of the top, on the views of the routed partitions, rebuilt when the content of their inputs changes

top := sabarmati_ree
top_dir := $(BUILD)/$(top)
top_flow := flow/$(top)
top_sdc ?= $(call level_sdc,$(top))
top_settings := $(if $(VARIANT),flow/$(VARIANT)/$(top).tcl,$(top_flow)/settings.tcl)
top_settings_files := $(top_settings) $(if $(VARIANT),$(top_flow)/settings.tcl $(wildcard flow/$(VARIANT)/common.tcl)) \
  $(if $(filter compact,$(VARIANT)),flow/spare/$(top).tcl flow/spare/common.tcl $(compact_shape_file)) \
  $(if $(filter deep compact_mend deep_mend,$(VARIANT)),flow/compact/$(top).tcl flow/spare/$(top).tcl flow/spare/common.tcl) \
  $(if $(filter eco_mend,$(VARIANT)),flow/spare/$(top).tcl flow/spare/common.tcl) $(if $(filter deep_mend,$(VARIANT)),flow/deep/$(top).tcl) \
  $(if $(filter 1ghz_mend,$(VARIANT)),flow/1ghz/$(top).tcl)

.PHONY: top

partition_lefs := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
partition_views = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(1).lib)

# stages; each reads the database of the stage before it and writes its own, with a DEF beside it

top_stages := floorplan partitions pins grid scan place

top_env = LEVEL=$(top) THREADS=$(THREADS) SDC=$(top_sdc) SETTINGS=$(top_settings) \
  LIBS="$(call cell_libs,SS) $(call partition_views,SS)" PARTITION_LEFS="$(partition_lefs)" \
  DONT_USE="$(layout_dont_use)" NETLIST=$(top_dir)/synth/$(top).v OUTLINE=$(top_dir)/floorplan/outline.tcl

top_previous_floorplan := synth
top_previous_partitions := floorplan
top_previous_pins := partitions
top_previous_grid := pins
top_previous_scan := grid
top_previous_place := scan

top_script_floorplan := $(top_flow)/floorplan.tcl
top_script_partitions := $(top_flow)/partitions.tcl
top_script_pins := flow/pins.tcl
top_script_grid := $(top_flow)/grid.tcl
top_script_scan := flow/scan.tcl
top_script_place := $(top_flow)/place.tcl

top_layout_command = $(call pin_cpus,$(top)) env $(top_env) STAGE_DIR=$(top_dir)/$(1) \
  INPUT_DB=$(top_dir)/$(top_previous_$(1))/$(top).odb $(run_layout) $(top_script_$(1))

top_floorplan_command = env $(top_env) $(PYTHON) $(top_flow)/outline.py $(top_dir)/synth/cells.rpt \
  $(top_dir)/floorplan/outline.tcl $(top_dir)/floorplan/outline.txt && $(call top_layout_command,floorplan)
top_pins_command = env $(top_env) $(PYTHON) $(top_flow)/pin_places.py $(top_dir)/synth/$(top).v \
  $(top_dir)/floorplan/outline.tcl $(top_dir)/pins/pin_places.tcl && $(call top_layout_command,pins)
top_stage_command = $(if $(filter floorplan pins,$(1)),$(top_$(1)_command),$(call top_layout_command,$(1)))

top_inputs_floorplan = $(top_dir)/synth/$(top).v $(top_dir)/synth/cells.rpt $(partition_lefs) $(call partition_views,SS) \
  $(top_flow)/outline.py flow/settings.py
top_inputs_partitions = $(top_dir)/floorplan/$(top).odb
top_inputs_pins = $(top_dir)/partitions/$(top).odb $(top_flow)/pin_places.py $(top_flow)/notch_pin_order.txt \
  flow/pins.py $(partition_lefs)
top_inputs_grid = $(top_dir)/pins/$(top).odb
top_inputs_scan = $(top_dir)/grid/$(top).odb
top_inputs_place = $(top_dir)/scan/$(top).odb $(call partition_views,SS) $(top_flow)/scan_chains.tcl $(top_sdc) \
  $(if $(filter $(spare_variants),$(VARIANT)),flow/spares.tcl)

define top_stage_rules
$(top_dir)/$(1)/digest: $(top_inputs_$(1)) $(top_script_$(1)) flow/common.tcl $(top_settings_files) FORCE
	$$(call digest,$$(call top_stage_command,$(1)))

$(top_dir)/$(1)/$(top).odb: $(top_dir)/$(1)/digest
	$$(call logged,$$(call top_stage_command,$(1)),$(top_dir)/$(1)/$(1).log,$(top))

$(top)-$(1): $(top_dir)/$(1)/$(top).odb
.PHONY: $(top)-$(1)
endef
$(foreach stage,$(top_stages),$(eval $(call top_stage_rules,$(stage))))

# picture of the placed top, drawn by OpenROAD from the DEF

top_picture_command = QT_QPA_PLATFORM=offscreen $(call pin_cpus,$(top)) env TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" PARTITION_LEFS="$(partition_lefs)" DEF=$(top_dir)/place/$(top).def \
  IMAGE=doc/images/$(top)$(grade_suffix)_placed.png openroad -exit -no_splash $(top_flow)/picture.tcl

$(top_dir)/picture/digest: $(top_dir)/place/$(top).odb $(partition_lefs) $(top_flow)/picture.tcl FORCE
	$(call digest,$(top_picture_command))

doc/images/$(top)$(grade_suffix)_placed.png: $(top_dir)/picture/digest
	@mkdir -p $(@D)
	$(call logged,$(top_picture_command),$(top_dir)/picture/picture.log,$(top))

$(top)-picture: doc/images/$(top)$(grade_suffix)_placed.png
.PHONY: $(top)-picture

# picture of the routed top
top_routed_picture_command = QT_QPA_PLATFORM=offscreen $(call pin_cpus,$(top)) env TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" PARTITION_LEFS="$(partition_lefs)" DEF=$(top_dir)/final/$(top).def \
  IMAGE=doc/images/$(top)$(grade_suffix)_routed.png openroad -exit -no_splash $(top_flow)/picture.tcl

$(top_dir)/picture/routed.digest: $(top_dir)/final/$(top).odb $(partition_lefs) $(top_flow)/picture.tcl FORCE
	$(call digest,$(top_routed_picture_command))

doc/images/$(top)$(grade_suffix)_routed.png: $(top_dir)/picture/routed.digest
	@mkdir -p $(@D)
	$(call logged,$(top_routed_picture_command),$(top_dir)/picture/routed.log,$(top))

$(top)-routed-picture: doc/images/$(top)$(grade_suffix)_routed.png
.PHONY: $(top)-routed-picture

top: $(top)-place $(top)-picture

# bump pads as the sign-off's power sources, written from the grid stage and committed
.PHONY: bump-sources bump-check
bump_sources = signoff/$(top)$(if $(filter compact deep,$(VARIANT)),_$(VARIANT))$(if $(filter compact_mend,$(VARIANT)),_compact)$(if $(filter deep_mend,$(VARIANT)),_deep).bumps.toml

bump-sources: $(top_dir)/grid/$(top).odb
	$(PYTHON) $(top_flow)/bump_sources.py $(top_dir)/grid/bump_points.txt $(bump_sources)

bump-check: $(top_dir)/grid/$(top).odb
	@$(PYTHON) $(top_flow)/bump_sources.py $(top_dir)/grid/bump_points.txt - | diff -q - $(bump_sources) > /dev/null \
	  || { echo "$(bump_sources) differs from the bump pads of the grid: run make bump-sources"; false; }
	@echo "bump sources PASS"

# global-route congestion of the top after its clock tree, drawn over the spine and channels, and the
# congestion of the spine and of the channels that the slice lanes and the status stream take
congestion_name := $(top)$(grade_suffix)$(if $(COMPACT_SHAPE),_$(COMPACT_SHAPE))
top_congestion_command = QT_QPA_PLATFORM=offscreen $(call pin_cpus,$(top)) env SETTINGS=$(top_settings) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PARTITION_LEFS="$(partition_lefs)" DEF=$(top_dir)/cts/$(top).def \
  OUT_DIR=$(top_dir)/congestion IMAGE=doc/images/$(congestion_name)_congestion.png \
  openroad -exit -no_splash $(top_flow)/congestion.tcl

$(top_dir)/congestion/digest: $(top_dir)/cts/$(top).odb $(partition_lefs) $(top_flow)/congestion.tcl $(top_settings_files) FORCE
	$(call digest,$(top_congestion_command))

$(top_dir)/congestion/congestion.csv doc/images/$(congestion_name)_congestion.png &: $(top_dir)/congestion/digest
	@mkdir -p $(top_dir)/congestion doc/images
	$(call logged,$(top_congestion_command),$(top_dir)/congestion/congestion.log,$(top))

$(top_dir)/congestion/regions.txt: $(top_dir)/congestion/congestion.csv $(top_dir)/floorplan/outline.txt flow/congestion_regions.py
	$(PYTHON) flow/congestion_regions.py --table $< --outline $(top_dir)/floorplan/outline.txt \
	  --name $(congestion_name) > $@.new && mv $@.new $@

.PHONY: $(top)-congestion
$(top)-congestion: $(top_dir)/congestion/regions.txt
	@cat $<

# the worst path of each kind of crossing at the placed top, with ideal clocks
top_crossings_command = $(call pin_cpus,$(top)) env $(top_env) STAGE_DIR=$(top_dir)/congestion \
  INPUT_DB=$(top_dir)/place/$(top).odb OUTPUT=$(top_dir)/congestion/crossings.tsv $(run_layout) $(top_flow)/crossings.tcl

$(top_dir)/congestion/crossings.tsv: $(top_dir)/place/$(top).odb $(top_flow)/crossings.tcl $(top_sdc) $(call partition_views,SS)
	@mkdir -p $(@D)
	$(call logged,$(top_crossings_command),$(top_dir)/congestion/crossings.log,$(top))

.PHONY: $(top)-crossings
$(top)-crossings: $(top_dir)/congestion/crossings.tsv
	@column -t -s '	' $<
