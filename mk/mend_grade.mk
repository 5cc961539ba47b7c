# the 1 GHz grade of release 1.6's mended ECO design (make VARIANT=1ghz_mend, under build/1ghz_mend): eco_mend's
# source, assembled by mk/mend.mk, laid out at every level by the grade's settings, constraints and limits on the
# grade's outlines and pins, without spare islands. Its frozen checks start from the grade's own final layouts.

.PHONY: grade-databases grade-mend-signoff ci-grade-mend

# the grade's final layouts, by the grade's own rules
grade-databases:
	$(MAKE) VARIANT=1ghz GRADE=1ghz COMPACT_SHAPE= DEEP_HEIGHT= final views $(top)-final

ifeq ($(VARIANT),1ghz_mend)

# every level from a clean checkout, the sign-off command on both partitions side by side and then on the top,
# whose levels check reads their runs, then the own checks and their planted faults, and the abstracts held to
# the release's as the grade's are
grade-mend-signoff: $(mend_src)/assembled final views $(top)-final $(top)-views grade-databases
	@status=0; \
	  $(MAKE) -k -j 2 $(foreach level,$(PARTITIONS),signoff-$(level)) || status=1; \
	  $(MAKE) signoff-$(top) || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) own-checks-faults || status=1; \
	  $(MAKE) GRADE=1ghz grade-pins-check || status=1; \
	  exit $$status

endif

# CI: lock and design at every level, the bench at the top, and every level through placement with the early checks
ci-grade-mend:
	$(MAKE) VARIANT=1ghz_mend mend-function-check early-check

ci: ci-grade-mend
