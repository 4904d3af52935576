# =============================================================================
# Makefile    Build and run the Murphi protocol models
# =============================================================================

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/murphi
MODELS   := messages return_pipeline

RUMUR    ?= rumur
CC       := gcc
CFLAGS   := -O2 -mcx16
THREADS  ?= 4
LIMIT    ?= 300

# A quiet cycle of the pipeline model leaves its state as it was, so only a
# state with no rule at all counts as a deadlock. Progress is a liveness
# property of each model.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck

VERIFIERS := $(addprefix $(BUILD)/,$(MODELS))

.PHONY: all clean
.SECONDARY: $(addsuffix .c,$(VERIFIERS))

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# Every model runs, even after a failure, and the target fails at the end.
all: $(VERIFIERS)
	@status=0; \
	for model in $(MODELS); do \
	  echo "== $$model"; \
	  timeout $(LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  result=$$?; \
	  sed -n '/error trace for/,+2p' $(BUILD)/$$model.log; \
	  grep -E 'No error found|error\(s\) found|states, ' $(BUILD)/$$model.log; \
	  if [ $$result -eq 124 ]; then \
	    echo "$$model: stopped after $(LIMIT) s"; \
	  fi; \
	  if [ $$result -ne 0 ]; then \
	    echo "$$model: FAILED, see $(BUILD)/$$model.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -f $(VERIFIERS) $(addsuffix .c,$(VERIFIERS)) $(addsuffix .log,$(VERIFIERS))
