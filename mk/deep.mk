# release 1.4: the deep-context derivative (make VARIANT=deep, under build/deep). Its source is release 1.2's
# function (both patches applied to a copy by mk/metal.mk) with the files of deep/rtl and deep/tb laid over that
# copy: each file there replaces the release's file of its name, or is new. Earlier configurations never read
# deep/, so they elaborate as before.

deep_src := $(BUILD)/src
deep_rtl_overlay := $(sort $(wildcard deep/rtl/*/*.sv deep/rtl/models/*.v))
deep_bench_overlay := $(sort $(wildcard deep/tb/*.sv))

.PHONY: deep-sources deep-diff

ifeq ($(VARIANT),deep)

$(deep_src)/digest: $(BUILD)/metal/rtl/digest $(BUILD)/metal/bench/digest $(deep_rtl_overlay) $(deep_bench_overlay) FORCE
	$(call digest,overlay deep)

$(deep_src)/assembled: $(deep_src)/digest $(BUILD)/metal/rtl/patched $(BUILD)/metal/bench/patched
	@rm -rf $(deep_src)/rtl $(deep_src)/tb && mkdir -p $(deep_src)
	@cp -r $(BUILD)/metal/rtl/rtl $(deep_src)/rtl && cp -r $(BUILD)/metal/bench/tb $(deep_src)/tb
	@$(foreach file,$(deep_removed),rm -f $(deep_src)/$(file);)
	@for file in $(deep_rtl_overlay) $(deep_bench_overlay); do \
	  mkdir -p $(deep_src)/$$(dirname $${file#deep/}) && cp $$file $(deep_src)/$${file#deep/} || exit 1; done
	@touch $@

deep-sources: $(deep_src)/assembled

$(deep_src)/rtl/%: $(deep_src)/assembled ;
$(deep_src)/tb/%: $(deep_src)/assembled ;

# what the derivative changes against release 1.2's source
deep-diff: $(deep_src)/assembled
	@diff -ruN $(BUILD)/metal/rtl/rtl $(deep_src)/rtl; diff -ruN $(BUILD)/metal/bench/tb $(deep_src)/tb; true

# the design files' source lists are the build's own, so that sign-off reads what synthesis reads
.PHONY: deep-designs deep-designs-check
deep_bench_files := $(deep_src)/tb/sabarmati_tb_pkg.sv $(deep_src)/tb/sabarmati_tb.sv
deep_design_run = $(PYTHON) flow/deep/design_files.py --design designs/$(1)_deep.json --files "$(rtl_$(1))" \
  --all "$(rtl_$(top))" --bench "$(deep_bench_files)" $(2)

deep-designs:
	@$(foreach level,$(LEVELS),$(call deep_design_run,$(level));)

deep-designs-check:
	@failed=0; $(foreach level,$(LEVELS),$(call deep_design_run,$(level),--check) || failed=1;) exit $$failed

function-check: $(deep_src)/assembled deep-designs-check

# static IR drop of the top's grid stage with the partitions' power and the bump pads' feed points, for the
# outline's candidates (make VARIANT=deep deep-grid-ir, and with DEEP_HEIGHT=H for another height). The powers
# are the compact partitions' whole sign-off runs, the slice's scaled by its memories (13 mW against 10.5 mW).
deep_slice_mw ?= 31.4
deep_granule_mw ?= 63.0
deep_ir_dir := $(top_dir)/grid-ir
deep_ir_command = $(call pin_cpus,$(top)) env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  PARTITION_LEFS="$(partition_lefs)" DEF=$(top_dir)/grid/$(top).def POINTS=$(top_dir)/grid/bump_points.txt \
  SLICE_MW=$(deep_slice_mw) GRANULE_MW=$(deep_granule_mw) OUT_DIR=$(deep_ir_dir) OUTPUT=$(deep_ir_dir)/drop.txt \
  openroad -exit -no_splash -threads $(THREADS) flow/deep/grid_ir.tcl

$(deep_ir_dir)/drop.txt: $(top_dir)/grid/$(top).odb flow/deep/grid_ir.tcl
	@mkdir -p $(@D)
	$(call logged,$(deep_ir_command),$(deep_ir_dir)/grid_ir.log,$(top))

.PHONY: deep-grid-ir
deep-grid-ir: $(deep_ir_dir)/drop.txt
	@head -n 2 $(top_dir)/floorplan/outline.txt; cat $<

endif

# CI covers release 1.4 through placement of every level with the sign-off command's lock, design and bench
# checks and its early checks, and the bump sources of its top
.PHONY: ci-deep
ci-deep:
	$(MAKE) VARIANT=deep function-check early-check bump-check

ci: ci-deep
