BUILD ?= build
SIGNOFF_CONFIG = signoff/rmc.toml

.PHONY: all test ci lint bench model signoff views clean-signoff

all: gds

include tools/tools.mk
include flow/flow.mk
include model/model.mk

# continuous integration
test ci:
	bash scripts/ci.sh

# full sign-off from a clean checkout
signoff: gds
	signoff run $(SIGNOFF_CONFIG)
