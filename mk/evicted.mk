# release 1.5: the count of evicted contexts fixed inside the granule manager, on two released designs.
# VARIANT=compact_fix takes release 1.3's compact source (release 1.2's function), VARIANT=eco_fix the
# ECO design's source (release 1.0 with its ceiling). Each build copies its released source, applies the
# released patches and then eco/evicted's patches, and keeps a copy of the released source beside it, so that
# the new checks can be run on the RTL that they must fail on. Earlier configurations never read eco/evicted.

evicted_variants := compact_fix eco_fix
evicted_rtl_patch := eco/evicted/rtl.patch
evicted_bench_patch := eco/evicted/bench.patch

# released patches of each design, and the build folder of its released layout
evicted_released_rtl_compact_fix := eco/rtl.patch eco/metal/rtl.patch
evicted_released_bench_compact_fix := eco/bench.patch eco/metal/bench.patch
evicted_start_compact_fix := build/compact
evicted_released_rtl_eco_fix := eco/rtl.patch
evicted_released_bench_eco_fix := eco/bench.patch
evicted_start_eco_fix := build

.PHONY: evicted-sources evicted-diff

ifneq ($(filter $(VARIANT),$(evicted_variants)),)

evicted_released_rtl := $(evicted_released_rtl_$(VARIANT))
evicted_released_bench := $(evicted_released_bench_$(VARIANT))
evicted_start := $(evicted_start_$(VARIANT))
evicted_src := $(BUILD)/src
evicted_released := $(BUILD)/released
evicted_sources := $(sort $(wildcard rtl/*/*.sv rtl/models/*.v tb/*.sv))

# copies of rtl/ and tb/ with the patches of $(2) applied in order, in folder $(1)
evicted_copy = rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
  for patch_file in $(2); do patch -s -p1 -d $(1) --no-backup-if-mismatch < $$patch_file || exit 1; done

$(evicted_released)/digest: $(evicted_sources) $(evicted_released_rtl) $(evicted_released_bench) FORCE
	$(call digest,patch $(evicted_released_rtl) $(evicted_released_bench))

$(evicted_released)/assembled: $(evicted_released)/digest
	@$(call evicted_copy,$(evicted_released),$(evicted_released_rtl) $(evicted_released_bench))
	@touch $@

$(evicted_src)/digest: $(evicted_sources) $(evicted_released_rtl) $(evicted_released_bench) $(evicted_rtl_patch) \
  $(evicted_bench_patch) FORCE
	$(call digest,patch $(evicted_released_rtl) $(evicted_rtl_patch) $(evicted_released_bench) $(evicted_bench_patch))

$(evicted_src)/assembled: $(evicted_src)/digest
	@$(call evicted_copy,$(evicted_src),$(evicted_released_rtl) $(evicted_rtl_patch) $(evicted_released_bench) \
	  $(evicted_bench_patch))
	@touch $@

$(evicted_src)/rtl/%: $(evicted_src)/assembled ;
$(evicted_src)/tb/%: $(evicted_src)/assembled ;
$(evicted_released)/rtl/%: $(evicted_released)/assembled ;
$(evicted_released)/tb/%: $(evicted_released)/assembled ;

evicted-sources: $(evicted_src)/assembled $(evicted_released)/assembled

# what the fix changes against the released source
evicted-diff: $(evicted_src)/assembled $(evicted_released)/assembled
	@diff -ruN $(evicted_released)/rtl $(evicted_src)/rtl; diff -ruN $(evicted_released)/tb $(evicted_src)/tb; true

# bench file lists: the fixed RTL with the fixed bench, the released RTL with the fixed bench, and the
# released RTL with its own bench
evicted_list_command = $(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
  | sed 's\#^rtl/\#$(1)/rtl/\#; s\#^tb/\#$(2)/tb/\#' > $@ && for m in $(1)/rtl/models/*.v; do echo $$m; done >> $@

evicted_fixed_list := $(evicted_src)/files.f
evicted_on_released_list := $(evicted_src)/files_released_rtl.f
evicted_released_list := $(evicted_released)/files.f

$(evicted_fixed_list): design.json $(evicted_src)/assembled
	@$(call evicted_list_command,$(evicted_src),$(evicted_src))

$(evicted_on_released_list): design.json $(evicted_src)/assembled $(evicted_released)/assembled
	@$(call evicted_list_command,$(evicted_released),$(evicted_src))

$(evicted_released_list): design.json $(evicted_released)/assembled
	@$(call evicted_list_command,$(evicted_released),$(evicted_released))

endif
