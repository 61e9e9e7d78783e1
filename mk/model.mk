# Protocol models

ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

MODEL_DIR ?= /var/cache/tarazed-llr/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := llr_link llr_tx_pipeline

# The message model stops at calm states with nothing left to do, so only a state without any enabled rule is a
# deadlock there. The cycle model always has a rule, so a state whose every rule leads back to it is one too.
DEADLOCK_llr_link := stuck
DEADLOCK_llr_tx_pipeline := stuttering

# Rule changes that each model carries, each of which has a counterexample when switched off
CHANGES_llr_link := RESTART_TAGS
CHANGES_llr_tx_pipeline := RESUME_AFTER_CUT_SENT RESEND_AFTER_PREFIX

# The 512-row derivative's frame table holds exactly as many frames as its largest window. The pipeline
# model's own table never writes a word twice in a run, so a second size gives the window of 2 a table of
# one word, written again by every run that finishes its frames. With a window of 3 the same table must fail.
FULL_TABLE := llr_tx_pipeline_full_table
DEADLOCK_$(FULL_TABLE) := stuttering
MODEL_RUNS := $(MODELS) $(FULL_TABLE)

.PHONY: model model-counterexamples model-setup

model-setup:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_DIR)

# Set the window and the table words of the pipeline model in a copy
# $(1): window, $(2): table words, $(3): copy
define table_size
sed -E -e 's/^(  WINDOW : )[0-9]+;/\1$(1);/' -e 's/^(  TABLE_WORDS : )[0-9]+;/\1$(2);/' \
    $(PROJECT_DIR)/models/llr_tx_pipeline.m > $(3) && \
grep -q '^  WINDOW : $(1);' $(3) && grep -q '^  TABLE_WORDS : $(2);' $(3) || \
    { rm -f $(3); echo "model: window or table words not found in llr_tx_pipeline.m"; exit 1; }
endef

$(MODEL_DIR)/$(FULL_TABLE).m: $(PROJECT_DIR)/models/llr_tx_pipeline.m | model-setup
	$(call table_size,2,1,$@)

# Generate and compile each verifier
$(MODEL_DIR)/%.c: $(PROJECT_DIR)/models/%.m | model-setup
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each model and require a clean result within the time limit
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.bin)
	@failed=0; \
	for name in $(MODEL_RUNS); do \
	  echo "model $$name: running"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  grep -E '^[[:space:]]*cover ' $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(MODEL_SECONDS) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed "s/^[[:space:]]*/model $$name: /"; \
	    echo "model $$name: FAIL after $$seconds s, trace in $(MODEL_DIR)/$$name.log"; failed=1; \
	  else \
	    echo "model $$name: PASS in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# Switch off each rule change in turn and require the model to find its counterexample
MODEL_VARIANTS := $(foreach name,$(MODELS),$(foreach change,$(CHANGES_$(name)),$(name):$(change):$(DEADLOCK_$(name))))

model-counterexamples: model-setup
	@failed=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; change=$${rest%%:*}; deadlock=$${rest#*:}; \
	  base=$(MODEL_DIR)/$$name-without-$$change; \
	  echo "model $$name without $$change: running"; \
	  sed -E "s/^(  $$change : )true;/\1false;/" $(PROJECT_DIR)/models/$$name.m > $$base.m; \
	  if cmp -s $(PROJECT_DIR)/models/$$name.m $$base.m; then \
	    echo "model $$name without $$change: FAIL, constant not found"; failed=1; continue; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$base.c $$base.m && \
	  cc $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { failed=1; continue; }; \
	  timeout $(MODEL_SECONDS) $$base.bin > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error trace for' $$base.log; then \
	    grep -A2 'error trace for' $$base.log | tail -1 | sed "s/^[[:space:]]*/model $$name without $$change: found: /"; \
	  else \
	    echo "model $$name without $$change: FAIL, no counterexample"; failed=1; \
	  fi; \
	done; \
	base=$(MODEL_DIR)/llr_tx_pipeline-window-over-table; \
	echo "model llr_tx_pipeline with the window over the table: running"; \
	{ $(call table_size,3,1,$$base.m); } && \
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $$base.c $$base.m && \
	cc $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || failed=1; \
	timeout $(MODEL_SECONDS) $$base.bin > $$base.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error trace for' $$base.log; then \
	  grep -A2 'error trace for' $$base.log | tail -1 | sed "s/^[[:space:]]*/model llr_tx_pipeline with the window over the table: found: /"; \
	else \
	  echo "model llr_tx_pipeline with the window over the table: FAIL, no counterexample"; failed=1; \
	fi; \
	exit $$failed
