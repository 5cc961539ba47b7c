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

endif
