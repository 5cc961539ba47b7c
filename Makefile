LEVELS := context_slice granule_manager sabarmati_ree
THREADS ?= 4
# GRADE names a speed grade other than the release's: its constraints, settings, sign-off configurations and
# build folder carry the grade's name, and its RTL, bench and floorplans are the release's. VARIANT names any
# build variant, a grade, release 1.2's base with spare cells (spare), which keeps the release's clock,
# limits and constraints and builds the ECO design's source, release 1.3's compact outline (compact), which
# builds release 1.2's function whole with release 1.2's spare plan, under limits of its own and the release's
# constraints, or release 1.4's deep-context derivative (deep), which builds release 1.2's function widened to
# 511 contexts a slice (mk/deep.mk), with release 1.2's spare plan, under limits of its own and the release's
# constraints. Release 1.5's fixes of the count of evicted contexts (mk/evicted.mk) change the granule manager
# of the compact outline (compact_fix) and of the ECO design (eco_fix) on their released layouts, under the
# limits and constraints of those designs. Release 1.6's mends of the eviction path (mk/mend.mk) lay both of
# those designs out again at every level, the ECO design as release 1.2's base (eco_mend) and the compact outline
# as release 1.3's (compact_mend). The 1 GHz grade's mend (1ghz_mend, mk/mend_grade.mk) lays eco_mend's source
# out as the grade was, under the grade's limits and constraints. The same mend on release 1.4's derivative
# (deep_mend, mk/mend_deep.mk) is laid out again on the derivative's outlines and pins, under the derivative's
# limits and constraints.
GRADE ?=
VARIANT ?= $(GRADE)
grade_suffix := $(if $(VARIANT),_$(VARIANT))
# COMPACT_SHAPE names another shape of the compact outline's floorplan, tried beside the chosen one
# (flow/compact/shape_NAME.tcl), in a build folder of its own
COMPACT_SHAPE ?=
export COMPACT_SHAPE
# DEEP_HEIGHT lays the deep-context derivative's top on another die height, weighed beside the derived one, in
# a build folder of its own
DEEP_HEIGHT ?=
export DEEP_HEIGHT
BUILD := build$(if $(VARIANT),/$(VARIANT))$(if $(COMPACT_SHAPE),-$(COMPACT_SHAPE))$(if $(DEEP_HEIGHT),-$(DEEP_HEIGHT))
# the variant's clock period in ns, as its limits give it, and the suffix of its limits and constraints
period_ns_ := 1.12
period_ns_1ghz := 1.0
period_ns_spare := 1.12
period_ns_compact := 1.12
period_ns_deep := 1.12
period_ns_compact_fix := 1.12
period_ns_eco_fix := 1.12
period_ns_eco_mend := 1.12
period_ns_compact_mend := 1.12
period_ns_1ghz_mend := 1.0
period_ns_deep_mend := 1.12
period_ns := $(period_ns_$(VARIANT))
$(if $(period_ns),,$(error no build variant $(VARIANT)))
limits_suffix := $(if $(filter spare eco_mend,$(VARIANT)),,$(if $(filter compact_mend,$(VARIANT)),_compact,$(if $(filter deep_mend,$(VARIANT)),_deep,$(grade_suffix))))
sdc_suffix := $(if $(filter spare compact deep compact_fix eco_fix eco_mend compact_mend deep_mend,$(VARIANT)),,$(grade_suffix))
ifeq ($(VARIANT),1ghz_mend)
limits_suffix := _1ghz
sdc_suffix := _1ghz
endif
# variants whose levels carry spare islands
spare_variants := spare compact deep eco_mend compact_mend deep_mend

.PHONY: all signoff

all: ci

include tools/tools.mk
include mk/flow.mk
include mk/top.mk
include mk/backend.mk
include mk/topbackend.mk
include mk/handoff.mk
include mk/model.mk
include mk/checks.mk
include mk/verify.mk
include mk/owncheck.mk
include mk/eco.mk
include mk/grade.mk
include mk/gradecheck.mk
include mk/metal.mk
include mk/spares_check.mk
include mk/spare.mk
include mk/compact.mk
include mk/compact_abstract.mk
include mk/deep.mk
include mk/deep_bench.mk
include mk/deep_release.mk
include mk/evicted.mk
include mk/evicted_bench.mk
include mk/evicted_flow.mk
include mk/evicted_release.mk
include mk/mend.mk
include mk/mend_bench.mk
include mk/mend_flow.mk
include mk/mend_grade.mk
include mk/mend_deep.mk

# every level from a clean checkout to GDS, the sign-off command at each level, then the own checks, and the
# same for the late ECO on the frozen final databases. A top's levels check reads its partitions' runs, so the
# two partitions are judged side by side, then the frozen top beside the ECO's granule manager, then the ECO's top.
# With GRADE set, a speed grade is signed off the same way, and its abstracts are held to the release's.
# SIGNOFF_RECORD=--record writes a new configuration's figures to runs/signoff.csv in its first whole runs
SIGNOFF_RECORD ?=
level_signoff = mkdir -p $(dir $(2)) && $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RECORD) -j $(THREADS) --out $(2) > $(2).log 2>&1; \
  status=$$?; tail -n 1 $(2).log; exit $$status

.PHONY: $(foreach level,$(LEVELS),signoff-$(level) eco-signoff-$(level))
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@$(call level_signoff,$*$(grade_suffix),$(BUILD)/signoff/$*)

$(foreach level,$(eco_level) $(top),eco-signoff-$(level)): eco-signoff-%:
	@$(call level_signoff,$*$(grade_suffix)_eco,$(BUILD)/signoff-eco/$*)

# release 1.2 (VARIANT=spare) signs off its base and its metal-only change instead, by spare-signoff
ifeq ($(VARIANT),spare)
signoff: spare-signoff
else ifeq ($(VARIANT),compact)
signoff: compact-signoff
else ifeq ($(VARIANT),deep)
signoff: deep-signoff
else ifneq ($(filter compact_fix eco_fix,$(VARIANT)),)
signoff: evicted-signoff
else ifneq ($(filter eco_mend compact_mend,$(VARIANT)),)
signoff: mend-signoff
else ifeq ($(VARIANT),1ghz_mend)
signoff: grade-mend-signoff
else ifeq ($(VARIANT),deep_mend)
signoff: deep-mend-signoff
else
signoff: final views sabarmati_ree-final eco
	@status=0; \
	  $(MAKE) -k -j 2 $(foreach level,$(PARTITIONS),signoff-$(level)) || status=1; \
	  $(MAKE) -k -j 2 signoff-$(top) eco-signoff-$(eco_level) || status=1; \
	  $(MAKE) eco-signoff-$(top) || status=1; \
	  $(MAKE) own-checks || status=1; $(MAKE) eco-own-checks || status=1; $(MAKE) eco-equivalence || status=1; \
	  $(if $(GRADE),$(MAKE) grade-pins-check || status=1;) \
	  exit $$status
endif

clean:
	rm -rf $(BUILD)/*
