# clock tree, routing and the final layout of each partition, and its views for the top, rebuilt when the
# content of their inputs changes

view_corners ?= SS FF TT

.PHONY: final views

memory_libs = $(foreach m,$(memories_$(1)),$(lib_dir)/$(m).lib)

# timing is repaired with the slow and fast corners loaded together. The memories have a typical view
# alone, which serves both.
backend_env = LEVEL=$(1) THREADS=$(THREADS) SDC=$(call level_sdc,$(1)) SETTINGS=$(call level_settings,$(1)) LIBS= \
  SLOW_LIBS="$(call cell_libs,SS) $(call memory_libs,$(1))" FAST_LIBS="$(call cell_libs,FF) $(call memory_libs,$(1))" \
  MEMORY_LEFS="$(foreach m,$(memories_$(1)),$(lef_dir)/$(m).lef)" DONT_USE="$(layout_dont_use)" \
  CELL_GDS="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

backend_stages := cts route final

backend_previous_cts := place
backend_previous_route := cts
backend_previous_final := route

backend_script_cts := flow/cts.tcl
backend_script_route := flow/route.tcl
backend_script_final := flow/finish.tcl

backend_command = $(call pin_cpus,$(1)) env $(call backend_env,$(1)) STAGE_DIR=$(BUILD)/$(1)/$(2) \
  INPUT_DB=$(BUILD)/$(1)/$(backend_previous_$(2))/$(1).odb $(run_layout) $(backend_script_$(2))

backend_outputs = $(if $(filter final,$(2)),$(foreach suffix,odb def v gds,$(BUILD)/$(1)/final/$(1).$(suffix)), \
  $(BUILD)/$(1)/$(2)/$(1).odb)

define backend_rules
$(BUILD)/$(1)/$(2)/digest: $(BUILD)/$(1)/$(backend_previous_$(2))/$(1).odb $(backend_script_$(2)) flow/common.tcl \
  $(call level_settings_files,$(1)) $(call level_sdc,$(1)) FORCE
	$$(call digest,$$(call backend_command,$(1),$(2)))

$(call backend_outputs,$(1),$(2)) &: $(BUILD)/$(1)/$(2)/digest
	$$(call logged,$$(call backend_command,$(1),$(2)),$(BUILD)/$(1)/$(2)/$(2).log,$(1))

$(1)-$(2): $(BUILD)/$(1)/$(2)/$(1).odb
.PHONY: $(1)-$(2)
endef
$(foreach level,$(PARTITIONS),$(foreach stage,$(backend_stages),$(eval $(call backend_rules,$(level),$(stage)))))

# views: a LEF abstract with the slow corner's Liberty, and each other corner's Liberty, every corner in a
# session of its own

view_dir = $(BUILD)/$(1)/views

views_command = $(call pin_cpus,$(1)) env LEVEL=$(1) THREADS=$(THREADS) SDC=$(call level_sdc,$(1)) \
  SETTINGS=$(call level_settings,$(1)) CORNER=$(2) LIBS="$(call cell_libs,$(2)) $(call memory_libs,$(1))" \
  STAGE_DIR=$(call view_dir,$(1)) INPUT_DB=$(BUILD)/$(1)/final/$(1).odb $(run_layout) flow/views.tcl

views_outputs = $(foreach suffix,lib spef,$(call view_dir,$(1))/$(1)_$(2).$(suffix)) $(call view_dir,$(1))/clock_$(2).txt \
  $(if $(filter SS,$(2)),$(call view_dir,$(1))/$(1).lef)

define view_rules
$(call view_dir,$(1))/$(2).digest: $(BUILD)/$(1)/final/$(1).odb flow/views.tcl flow/common.tcl \
  $(call level_settings_files,$(1)) $(call level_sdc,$(1)) FORCE
	$$(call digest,$$(call views_command,$(1),$(2)))

$(call views_outputs,$(1),$(2)) &: $(call view_dir,$(1))/$(2).digest
	$$(call logged,$$(call views_command,$(1),$(2)),$(call view_dir,$(1))/views_$(2).log,$(1))
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(view_corners),$(eval $(call view_rules,$(level),$(corner)))))

define views_target
$(1)-views: $(call view_dir,$(1))/$(1).lef $(foreach corner,$(view_corners),$(call view_dir,$(1))/$(1)_$(corner).lib)
.PHONY: $(1)-views
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_target,$(level))))

final: $(foreach level,$(PARTITIONS),$(level)-final)
views: $(foreach level,$(PARTITIONS),$(level)-views)
