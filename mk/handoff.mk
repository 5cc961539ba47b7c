# hand-off views of every level in build/handoff/VARIANT. A variant other than the frozen design, an ECO's,
# takes the granule manager from the folders named here, and the top is timed and streamed again over it.

handoff_variant ?= frozen
handoff_granule_final ?= $(BUILD)/granule_manager/final
handoff_granule_views ?= $(BUILD)/granule_manager/views
handoff_granule_gds ?= $(handoff_granule_final)/granule_manager.gds
# a variant with a changed top of its own, release 1.2's metal-only change, names its final folder
handoff_top_final ?= $(top_dir)/final

# release 1.2's base, release 1.3's compact outline and release 1.4's derivative take the place of the frozen
# design in their own builds
handoff_frozen := $(filter frozen base compact deep eco_mend compact_mend 1ghz_mend deep_mend,$(handoff_variant))
ifneq ($(handoff_frozen),)
ifneq ($(handoff_granule_final) $(handoff_granule_views) $(handoff_granule_gds),$(BUILD)/granule_manager/final \
  $(BUILD)/granule_manager/views $(BUILD)/granule_manager/final/granule_manager.gds)
$(error the frozen hand-off takes the granule manager of this build; give another variant a handoff_variant)
endif
endif

handoff_dir := $(BUILD)/handoff/$(handoff_variant)

# each partition's final layout, views and GDS
handoff_final_context_slice := $(BUILD)/context_slice/final
handoff_views_context_slice := $(BUILD)/context_slice/views
handoff_gds_context_slice := $(BUILD)/context_slice/final/context_slice.gds
handoff_final_granule_manager = $(handoff_granule_final)
handoff_views_granule_manager = $(handoff_granule_views)
handoff_gds_granule_manager = $(handoff_granule_gds)

# the top's views and, for a variant, its GDS streamed again over that variant's partitions
top_views_dir := $(if $(handoff_frozen),$(top_dir)/views,$(BUILD)/handoff/$(handoff_variant)-top)
handoff_top_gds := $(if $(handoff_frozen),$(handoff_top_final)/$(top).gds,$(top_views_dir)/$(top).gds)

.PHONY: handoff handoff-variant handoff-check-fault $(top)-views

# top views, one corner a session
# The LEF comes from the slow corner's session, with its obstructions cut to the L afterwards.
top_view_libs = $(call cell_libs,$(1)) $(foreach p,$(PARTITIONS),$(handoff_views_$(p))/$(p)_$(1).lib)
top_view_inputs = $(foreach p,$(PARTITIONS),$(handoff_views_$(p))/$(p)_$(1).lib $(handoff_views_$(p))/clock_$(1).txt)

top_views_command = $(call pin_cpus,$(top)) env LEVEL=$(top) THREADS=$(THREADS) SDC=$(top_sdc) \
  SETTINGS=$(top_settings) CORNER=$(1) LIBS="$(call top_view_libs,$(1))" \
  PARTITION_VIEWS="$(foreach p,$(PARTITIONS),$(handoff_views_$(p)))" STAGE_DIR=$(top_views_dir) \
  INPUT_DB=$(handoff_top_final)/$(top).odb $(run_layout) $(top_flow)/views.tcl \
  $(if $(filter SS,$(1)),&& env SETTINGS=$(top_settings) $(PYTHON) $(top_flow)/abstract.py \
  $(top_views_dir)/$(top)_box.lef $(top_dir)/floorplan/outline.tcl $(top_views_dir)/$(top).lef)

top_views_outputs = $(foreach suffix,lib spef,$(top_views_dir)/$(top)_$(1).$(suffix)) $(top_views_dir)/clock_$(1).txt \
  $(if $(filter SS,$(1)),$(top_views_dir)/$(top).lef)

define top_view_rules
$(top_views_dir)/$(1).digest: $(handoff_top_final)/$(top).odb $(top_dir)/floorplan/outline.tcl $(call top_view_inputs,$(1)) \
  $(top_flow)/views.tcl $(top_flow)/abstract.py $(top_flow)/pin_places.py flow/common.tcl $(top_settings_files) \
  $(top_sdc) FORCE
	$$(call digest,$$(call top_views_command,$(1)))

$(call top_views_outputs,$(1)) &: $(top_views_dir)/$(1).digest
	$$(call logged,$$(call top_views_command,$(1)),$(top_views_dir)/views_$(1).log,$(top))
endef
$(foreach corner,$(view_corners),$(eval $(call top_view_rules,$(corner))))

$(top)-views: $(foreach corner,$(view_corners),$(call top_views_outputs,$(corner)))

# the top of a variant streamed again
# The frozen top's DEF and technology file serve, since a variant keeps every partition's outline and pins.
handoff_cell_gds := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
handoff_memories := $(sort $(foreach p,$(PARTITIONS),$(memories_$(p))))
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
handoff_no_layout := $(subst $(handoff_space),|,$(handoff_memories))

handoff_merge_command = env GDS_ALLOW_EMPTY='^($(handoff_no_layout))$$' klayout -zz -rd design_name=$(top) \
  -rd in_def=$(handoff_top_final)/$(top).def -rd tech_file=$(handoff_top_final)/$(top).lyt \
  -rd cell_files="$(handoff_cell_gds)" -rd block_files="$(foreach p,$(PARTITIONS),$(handoff_gds_$(p)))" \
  -rd out_file=$(top_views_dir)/$(top).gds -r flow/merge_gds.py

ifeq ($(handoff_frozen),)
$(top_views_dir)/gds.digest: $(handoff_top_final)/$(top).def $(foreach p,$(PARTITIONS),$(handoff_gds_$(p))) \
  flow/merge_gds.py FORCE
	$(call digest,$(handoff_merge_command))

$(top_views_dir)/$(top).gds: $(top_views_dir)/gds.digest
	$(call logged,$(handoff_merge_command),$(top_views_dir)/gds.log,$(top))
endif

# files of each level
handoff_view_files = $(2)/$(1).lef $(foreach corner,$(view_corners),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef \
  $(2)/clock_$(corner).txt)
handoff_sdc_files = $(foreach mode,func shift,$(handoff_dir)-sdc/$(1).$(mode).sdc)

# constraints of each final layout as the timer reads them, with the reference pins of the port budgets written
# out, so that they stand without the sign-off command's helper script
handoff_sdc_settings = $(if $(filter $(top),$(1)),$(top_settings),$(call level_settings,$(1)))
handoff_sdc_libs = $(if $(filter $(top),$(1)),$(call top_view_libs,SS),$(call cell_libs,SS) $(call memory_libs,$(1)))
handoff_sdc_db = $(if $(filter $(top),$(1)),$(handoff_top_final),$(handoff_final_$(1)))/$(1).odb
handoff_sdc_command = $(call pin_cpus,$(1)) env LEVEL=$(1) THREADS=$(THREADS) SDC=$(call level_sdc,$(1),$(2)) \
  SETTINGS=$(call handoff_sdc_settings,$(1)) LIBS="$(call handoff_sdc_libs,$(1))" STAGE_DIR=$(handoff_dir)-sdc \
  INPUT_DB=$(call handoff_sdc_db,$(1)) OUTPUT=$(handoff_dir)-sdc/$(1).$(2).sdc $(run_layout) flow/write_sdc.tcl

define handoff_sdc_rule
$(handoff_dir)-sdc/$(1).$(2).sdc: $(call handoff_sdc_db,$(1)) $(call level_sdc,$(1),$(2)) flow/write_sdc.tcl
	@mkdir -p $$(@D)
	$$(call logged,$$(call handoff_sdc_command,$(1),$(2)),$(handoff_dir)-sdc/$(1).$(2).log,$(1))
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

handoff_files_context_slice = $(handoff_gds_context_slice) $(handoff_final_context_slice)/context_slice.v \
  $(call handoff_view_files,context_slice,$(handoff_views_context_slice)) $(call handoff_sdc_files,context_slice)
handoff_files_granule_manager = $(handoff_gds_granule_manager) $(handoff_final_granule_manager)/granule_manager.v \
  $(call handoff_view_files,granule_manager,$(handoff_views_granule_manager)) $(call handoff_sdc_files,granule_manager)
handoff_files_$(top) = $(handoff_top_gds) $(handoff_top_final)/$(top).v $(call handoff_view_files,$(top),$(top_views_dir)) \
  $(call handoff_sdc_files,$(top)) $(top_flow)/notch_pin_order.txt

# every GDS is checked for cells defined more than once, and for cells without a layout other than the memories
handoff_check = $(PYTHON) checks/gds_cells.py --no-layout '$(handoff_no_layout)' $(1)

handoff-variant: $(foreach level,$(LEVELS),$(handoff_files_$(level)))
	@rm -rf $(handoff_dir)
	@$(foreach level,$(LEVELS),mkdir -p $(handoff_dir)/$(level) && cp $(handoff_files_$(level)) $(handoff_dir)/$(level)/ &&) true
	@{ echo "commit $$(git describe --always --dirty)"; \
	  $(foreach level,$(LEVELS),$(foreach file,$(handoff_files_$(level)),echo "$(level)/$(notdir $(file)) $(file)";)) } \
	  > $(handoff_dir)/sources.txt
	@$(call handoff_check,$(foreach level,$(LEVELS),$(handoff_dir)/$(level)/$(notdir $(word 1,$(handoff_files_$(level))))))
	@cd $(handoff_dir) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	@echo "hand-off in $(handoff_dir), listed with their digests in $(handoff_dir)/manifest.sha256"

# the frozen design's hand-off, and the ECO's beside it; release 1.2's is in mk/spare.mk, release 1.3's in
# mk/compact.mk, release 1.4's in mk/deep_release.mk, release 1.5's in mk/evicted_flow.mk, release 1.6's in
# mk/mend_flow.mk and mk/mend_deep.mk
ifeq ($(filter spare compact deep compact_fix eco_fix eco_mend compact_mend 1ghz_mend deep_mend,$(VARIANT)),)
handoff:
	@$(MAKE) handoff-variant
	@$(MAKE) eco
	@$(MAKE) handoff-variant handoff_variant=eco handoff_granule_final=$(eco_level_dir)/final \
	  handoff_granule_views=$(eco_view_dir)
endif

# the check on a copy of the top's GDS into which the cell library was read a second time
handoff_fault_dir = $(check_dir)/handoff-fault

handoff-check-fault: $(handoff_top_gds)
	@mkdir -p $(handoff_fault_dir)
	@$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); [layout.read(path) for path in sys.argv[2:]]; \
	  layout.write(sys.argv[1])' $(handoff_fault_dir)/$(top).gds $(handoff_top_gds) $(word 1,$(handoff_cell_gds))
	@$(call handoff_check,$(handoff_fault_dir)/$(top).gds) > $(handoff_fault_dir)/check.log 2>&1 \
	  && { echo "the check passed $(handoff_fault_dir)/$(top).gds"; exit 1; }; \
	  grep -E ' cells defined once: .* holds every shape 2 times or more.* FAIL$$' $(handoff_fault_dir)/check.log \
	  || { echo "no line of $(handoff_fault_dir)/check.log names a cell held twice"; exit 1; }
