# clock tree, routing and the final layout of the top, over the views of the routed partitions, rebuilt when
# the content of their inputs changes

routed_dir = $(BUILD)/$(1)/views
routed_lefs := $(foreach p,$(PARTITIONS),$(call routed_dir,$(p))/$(p).lef)
routed_views = $(foreach p,$(PARTITIONS),$(call routed_dir,$(p))/$(p)_$(1).lib)
routed_gds := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).gds)

# timing is repaired with the slow and fast corners loaded together, each with the partitions' own view
top_backend_env = LEVEL=$(top) THREADS=$(THREADS) SDC=$(top_sdc) SETTINGS=$(top_settings) LIBS= \
  SLOW_LIBS="$(call cell_libs,SS) $(call routed_views,SS)" FAST_LIBS="$(call cell_libs,FF) $(call routed_views,FF)" \
  PARTITION_LEFS="$(routed_lefs)" PARTITION_VIEWS="$(foreach p,$(PARTITIONS),$(call routed_dir,$(p)))" \
  PARTITION_GDS="$(routed_gds)" DONT_USE="$(layout_dont_use)" \
  CELL_GDS="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

top_backend_stages := cts route final

top_backend_script_cts := $(top_flow)/cts.tcl
top_backend_script_route := $(top_flow)/route.tcl
top_backend_script_final := $(top_flow)/finish.tcl

top_backend_input_cts = INPUT_DB=$(top_dir)/place/$(top).odb
top_backend_input_route = INPUT_DB=$(top_dir)/cts/$(top).odb
top_backend_input_final = INPUT_DB=$(top_dir)/route/$(top).odb

top_backend_inputs_cts = $(top_dir)/place/$(top).odb $(routed_lefs)
top_backend_inputs_route = $(top_dir)/cts/$(top).odb
top_backend_inputs_final = $(top_dir)/route/$(top).odb $(routed_gds) $(routed_lefs) flow/merge_gds.py

top_backend_command = $(call pin_cpus,$(top)) env $(top_backend_env) STAGE_DIR=$(top_dir)/$(1) \
  $(top_backend_input_$(1)) $(run_layout) $(top_backend_script_$(1))

top_backend_outputs = $(if $(filter final,$(1)),$(foreach suffix,odb def v gds spef,$(top_dir)/final/$(top).$(suffix)), \
  $(top_dir)/$(1)/$(top).odb)

define top_backend_rules
$(top_dir)/$(1)/digest: $(top_backend_inputs_$(1)) $(call routed_views,SS) $(call routed_views,FF) \
  $(top_backend_script_$(1)) flow/common.tcl $(top_settings_files) $(top_sdc) FORCE
	$$(call digest,$$(call top_backend_command,$(1)))

$(call top_backend_outputs,$(1)) &: $(top_dir)/$(1)/digest
	$$(call logged,$$(call top_backend_command,$(1)),$(top_dir)/$(1)/$(1).log,$(top))

$(top)-$(1): $(top_dir)/$(1)/$(top).odb
.PHONY: $(top)-$(1)
endef
$(foreach stage,$(top_backend_stages),$(eval $(call top_backend_rules,$(stage))))
