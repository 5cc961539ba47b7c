# release 1.6's mended designs from a clean checkout (make VARIANT=eco_mend signoff, make VARIANT=compact_mend
# signoff): every level laid out again from the mended source, the release's final layouts that the frozen checks
# start from, the sign-off command on both partitions side by side and then on the top, whose levels check reads
# their runs, and the project's own checks and spare checks with their planted faults. The earlier releases'
# final DEFs are checked apart, by make release-defs-check

.PHONY: mend-signoff mend-faults ci-mend

ifneq ($(filter $(VARIANT),$(mend_variants)),)

function-check: $(mend_src)/assembled

mend-signoff: $(mend_src)/assembled final views $(top)-final $(top)-views release-databases
	@status=0; \
	  $(MAKE) -k -j 2 $(foreach level,$(PARTITIONS),signoff-$(level)) || status=1; \
	  $(MAKE) signoff-$(top) || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) spares-check-all || status=1; \
	  $(MAKE) mend-faults || status=1; \
	  exit $$status

# each own check and the spare check fail on their planted faults in this build
mend-faults:
	@status=0; \
	  $(MAKE) own-checks-faults || status=1; \
	  $(MAKE) spares-check-all-fault || status=1; \
	  exit $$status

# hand-off: every level's views, netlists, extraction and GDS, with the spare lists, in $(BUILD)/handoff
.PHONY: handoff
handoff:
	@$(MAKE) handoff-variant handoff_variant=$(VARIANT)

endif

# CI covers release 1.6 with the sign-off command's lock and design checks at every level, the bench at the top
# (which runs the same twelve runs as each partition's bench check), and every level through placement with the
# sign-off command's early checks, for both mended designs. Mutants and coverage are left to the whole runs,
# since with them CI would pass its time limit
mend_function_partitions = $(SIGNOFF) run signoff/$(1)_$(VARIANT).toml -j $(THREADS) --only lock,design \
  --out $(BUILD)/signoff-function/$(1)
# the 1 GHz grade's mend runs eco_mend's bench on the same source, so CI leaves its bench to the whole runs
mend_function_top_checks := lock,design$(if $(filter 1ghz_mend,$(VARIANT)),,$(comma)bench)

.PHONY: mend-function-check
mend-function-check: $(mend_src)/assembled
	$(call mend_function_partitions,context_slice)
	$(call mend_function_partitions,granule_manager)
	$(SIGNOFF) run signoff/$(top)_$(VARIANT).toml -j $(THREADS) --only $(mend_function_top_checks) \
	  --out $(BUILD)/signoff-function/$(top)

ci-mend:
	$(MAKE) VARIANT=eco_mend mend-function-check early-check
	$(MAKE) VARIANT=compact_mend mend-function-check early-check

ci: ci-mend
