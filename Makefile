BUILD ?= build
SIGNOFF_CONFIG = signoff/rmc.toml
# cores for the sign-off command, pinned so that runs repeat; extra flags such as --record
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: all test ci model signoff

all: gds

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include eco/table_clear/eco.mk

# continuous integration
test ci:
	bash scripts/ci.sh

# full sign-off: the layout to GDS, the project's own checks, then every check
# of the sign-off command. Each own check runs even when another fails.
OWN_CHECKS = scan-sim xcheck vt-share check-floorplan check-layout count-cells bus-plan check-views \
  check-views-bad-input

.PHONY: own-checks
own-checks: gds
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Release 1.1 and the table clear ECO of release 1.2, each with its own checks
# and its own sign-off configuration.
signoff: gds clear-gds
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory clear-own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/rmc || status=1; \
	signoff run signoff/rmc_clear.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/rmc-clear || status=1; \
	exit $$status
