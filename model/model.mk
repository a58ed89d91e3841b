MODEL_BUILD ?= build/model
MODEL_SOURCE ?= model
MODEL_THREADS := 4
MODEL_NAMES := messages pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -pthread -o $@ $@.c

# the checker exits 1 on an error; the summary line is checked as well so that a
# crashed or cut-off run never passes
.PHONY: model
model: $(MODEL_CHECKERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?; \
	  grep -E 'states, .* rules fired' $$log | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: no error found"; \
	  else \
	    echo "$$name: FAILED, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# the model must fail once the packet's wait for remapped traffic is taken out
MODEL_BAD := $(MODEL_BUILD)/bad_old_wait
.PHONY: model-bad-input
model-bad-input:
	mkdir -p $(MODEL_BAD)
	sed -f tests/cases/bad_model/old_wait.sed $(MODEL_SOURCE)/pipeline.m > $(MODEL_BAD)/pipeline.m
	! cmp -s $(MODEL_SOURCE)/pipeline.m $(MODEL_BAD)/pipeline.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BAD)/pipeline.c $(MODEL_BAD)/pipeline.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BAD)/pipeline $(MODEL_BAD)/pipeline.c
	! $(MODEL_BAD)/pipeline > $(MODEL_BAD)/pipeline.log 2>&1
	grep -E 'invariant "no dirty slice is lost" failed' $(MODEL_BAD)/pipeline.log
