# release 1.5's sign-off from a clean build: the final layouts of releases 1.0 to 1.4 by their own rules, both
# fixed designs signed off side by side on cores of their own, then the earlier releases' final DEFs against the
# record. Each fixed design's run builds the start's slice sign-off run that its top reads when it is missing.

evicted_release_cpus_compact_fix ?= cpus_granule_manager=0-3 cpus_context_slice=4-7 cpus_sabarmati_ree=4-7
evicted_release_cpus_eco_fix ?= cpus_granule_manager=8-11 cpus_context_slice=12-14 cpus_sabarmati_ree=12-14

.PHONY: evicted-release
evicted-release:
	@status=0; \
	  $(MAKE) VARIANT= release-defs || status=1; \
	  $(MAKE) VARIANT=compact_fix $(evicted_release_cpus_compact_fix) signoff > build/evicted_release_compact_fix.log 2>&1 & \
	  compact=$$!; \
	  $(MAKE) VARIANT=eco_fix $(evicted_release_cpus_eco_fix) signoff > build/evicted_release_eco_fix.log 2>&1 & \
	  eco=$$!; \
	  wait $$compact; code=$$?; [ $$code -eq 0 ] || status=1; \
	  echo "make VARIANT=compact_fix signoff: exit status $$code, log build/evicted_release_compact_fix.log"; \
	  wait $$eco; code=$$?; [ $$code -eq 0 ] || status=1; \
	  echo "make VARIANT=eco_fix signoff: exit status $$code, log build/evicted_release_eco_fix.log"; \
	  $(MAKE) VARIANT= release-defs-check || status=1; \
	  exit $$status
