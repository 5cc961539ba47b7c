LEVELS := context_slice granule_manager sabarmati_ree
THREADS ?= 4
BUILD := build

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

# every level from a clean checkout to GDS, the sign-off command at each level, then the own checks, and the
# same for the late ECO on the frozen final databases
signoff: final views sabarmati_ree-final
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --out $(BUILD)/signoff/$$level || status=1; \
	done; $(MAKE) own-checks || status=1; $(MAKE) eco-signoff || status=1; exit $${status:-0}

clean:
	rm -rf $(BUILD)/*
