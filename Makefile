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

# continuous integration
test ci:
	bash scripts/ci.sh

# the own testbench: the locked bench files with the project's own tests and the
# reference model of the table clear, patched in a copy
BENCH_BUILD = $(BUILD)/bench
BENCH_PATCHED = tb/rmc_tb.sv tb/rmc_ref_pkg.sv
BENCH_INPUTS = $(BENCH_PATCHED) tb/own/bench.patch tb/own/runs.txt design.json scripts/bench_design.py

.PHONY: bench-source
$(BENCH_BUILD)/source.sha256: FORCE
	$(call content_stamp,$(BENCH_INPUTS),)

$(BENCH_BUILD)/design.json: $(BENCH_BUILD)/source.sha256
	rm -rf $(BENCH_BUILD)/tb $@ && mkdir -p $(BENCH_BUILD)
	cp --parents $(BENCH_PATCHED) $(BENCH_BUILD)/
	patch -s -p1 -d $(BENCH_BUILD) < tb/own/bench.patch
	python3 scripts/bench_design.py --design design.json --source $(BENCH_BUILD) --patched $(BENCH_PATCHED) \
	  --runs tb/own/runs.txt --out $@

bench-source: $(BENCH_BUILD)/design.json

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

signoff: gds bench-source
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/rmc || status=1; \
	exit $$status
