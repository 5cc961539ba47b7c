# release 1.6: three faults of the eviction path mended in the slice, the granule manager and the top, on the
# two designs of release 1.5. VARIANT=eco_mend takes release 1.5's eco_fix source (the ECO design with its
# ceiling and the fixed count of evicted contexts) and lays it out again at every level as release 1.2's base
# was laid (the release's floorplans, limits, constraints and pins, with spare islands). VARIANT=compact_mend
# takes release 1.5's compact_fix source and lays it out again as release 1.3's compact outline. Each build
# copies its released source with the released patches applied, then applies eco/mend's patches, and keeps a
# copy of release 1.5's source beside it, on which the new checks must fail. Earlier configurations never read
# eco/mend.

mend_variants := eco_mend compact_mend 1ghz_mend
mend_rtl_patch := eco/mend/rtl.patch
mend_bench_patch := eco/mend/bench.patch

# release 1.5's patches of each design. The mended source leaves out release 1.5's held read of 0x07
# (eco/evicted/rtl.patch), which the held victim record makes redundant, and keeps 1.5's bench
mend_released_rtl_eco_mend := eco/rtl.patch eco/evicted/rtl.patch
mend_source_rtl_eco_mend := eco/rtl.patch
mend_released_bench_eco_mend := eco/bench.patch eco/evicted/bench.patch
mend_released_rtl_compact_mend := eco/rtl.patch eco/metal/rtl.patch eco/evicted/rtl.patch
mend_source_rtl_compact_mend := eco/rtl.patch eco/metal/rtl.patch
mend_released_bench_compact_mend := eco/bench.patch eco/metal/bench.patch eco/evicted/bench.patch
# the 1 GHz grade's mend builds eco_mend's source byte for byte
mend_released_rtl_1ghz_mend := $(mend_released_rtl_eco_mend)
mend_source_rtl_1ghz_mend := $(mend_source_rtl_eco_mend)
mend_released_bench_1ghz_mend := $(mend_released_bench_eco_mend)

.PHONY: mend-sources mend-diff

ifneq ($(filter $(VARIANT),$(mend_variants)),)

mend_released_rtl := $(mend_released_rtl_$(VARIANT))
mend_source_rtl := $(mend_source_rtl_$(VARIANT))
mend_released_bench := $(mend_released_bench_$(VARIANT))
mend_src := $(BUILD)/src
mend_released := $(BUILD)/released
mend_sources := $(sort $(wildcard rtl/*/*.sv rtl/models/*.v tb/*.sv))

# copies of rtl/ and tb/ with the patches of $(2) applied in order, in folder $(1)
mend_copy = rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
  for patch_file in $(2); do patch -s -p1 -d $(1) --no-backup-if-mismatch < $$patch_file || exit 1; done

$(mend_released)/digest: $(mend_sources) $(mend_released_rtl) $(mend_released_bench) FORCE
	$(call digest,patch $(mend_released_rtl) $(mend_released_bench))

$(mend_released)/assembled: $(mend_released)/digest
	@$(call mend_copy,$(mend_released),$(mend_released_rtl) $(mend_released_bench))
	@touch $@

$(mend_src)/digest: $(mend_sources) $(mend_source_rtl) $(mend_released_bench) $(mend_rtl_patch) \
  $(wildcard $(mend_bench_patch)) FORCE
	$(call digest,patch $(mend_source_rtl) $(mend_rtl_patch) $(mend_released_bench) $(wildcard $(mend_bench_patch)))

$(mend_src)/assembled: $(mend_src)/digest
	@$(call mend_copy,$(mend_src),$(mend_source_rtl) $(mend_rtl_patch) $(mend_released_bench) \
	  $(wildcard $(mend_bench_patch)))
	@touch $@

$(mend_src)/rtl/%: $(mend_src)/assembled ;
$(mend_src)/tb/%: $(mend_src)/assembled ;
$(mend_released)/rtl/%: $(mend_released)/assembled ;
$(mend_released)/tb/%: $(mend_released)/assembled ;

mend-sources: $(mend_src)/assembled $(mend_released)/assembled

# what the mend changes against release 1.5's source
mend-diff: $(mend_src)/assembled $(mend_released)/assembled
	@diff -ruN $(mend_released)/rtl $(mend_src)/rtl; diff -ruN $(mend_released)/tb $(mend_src)/tb; true

# bench file lists: the mended RTL with the mended bench, release 1.5's RTL with the mended bench, and release
# 1.5's RTL with its own bench
mend_list_command = $(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
  | sed 's\#^rtl/\#$(1)/rtl/\#; s\#^tb/\#$(2)/tb/\#' > $@ && for m in $(1)/rtl/models/*.v; do echo $$m; done >> $@

mend_fixed_list := $(mend_src)/files.f
mend_on_released_list := $(mend_src)/files_released_rtl.f
mend_released_list := $(mend_released)/files.f

$(mend_fixed_list): design.json $(mend_src)/assembled
	@$(call mend_list_command,$(mend_src),$(mend_src))

$(mend_on_released_list): design.json $(mend_src)/assembled $(mend_released)/assembled
	@$(call mend_list_command,$(mend_released),$(mend_src))

$(mend_released_list): design.json $(mend_released)/assembled
	@$(call mend_list_command,$(mend_released),$(mend_released))

endif
