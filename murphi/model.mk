# ============================================================================
# model.mk  Murphi checks of the exchange and sync protocol
# ============================================================================

MODEL_DIR     := build/murphi
MODEL_THREADS = 2
MODEL_RUMUR   = rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off
MODEL_CC      := cc -O2 -mcx16
MODEL_LIMIT   := 300

# A run is a model file and a list of NAME=VALUE settings for its constants.
# sed rewrites the constant lines, so every setting must name a constant.
model_settings = $(foreach s,$(1),-e 's/^(  $(word 1,$(subst =, ,$(s))) +: ).*;/\1$(word 2,$(subst =, ,$(s)));/')

# ============================================================================
# Runs that must pass
# ============================================================================

MODEL_PASS := chain chain_normal chain_long pipeline

model_chain_source                := exchange_chain
model_chain_settings              :=
model_chain_normal_source         := exchange_chain
model_chain_normal_settings       := ABORTS=false RESETS=false
model_chain_long_source           := exchange_chain
model_chain_long_settings         := ABORTS=false LAUNCH_HOLD=2 SWEEP_WORDS=1 LINK_DEPTH=1 FIFO_DEPTH=1 LINK_MAX=10 QUIET=10
model_pipeline_source             := exchange_pipeline
model_pipeline_settings           :=

# ============================================================================
# Runs that must fail with the named check
# ============================================================================

MODEL_FAIL := quiet_short no_launch_hold window_idle hop_wrong top_copy_short credit_uncommitted \
              left_credit_early

model_quiet_short_source          := exchange_chain
model_quiet_short_settings        := QUIET=6
model_quiet_short_check           := token launched before the abort round ended
model_no_launch_hold_source       := exchange_chain
model_no_launch_hold_settings     := LAUNCH_HOLD=1
model_no_launch_hold_check        := launch while a chip is not done
model_window_idle_source          := exchange_chain
model_window_idle_settings        := $(model_chain_long_settings) WINDOW_FLUSH=0
model_window_idle_check           := word of another window accepted
model_hop_wrong_source            := exchange_chain
model_hop_wrong_settings          := REAL_HOP=3
model_hop_wrong_check             := fire in different cycles
model_top_copy_short_source       := exchange_pipeline
model_top_copy_short_settings     := TOP_COPY_SHORT=1
model_top_copy_short_check        := slot stage takes a phase the plan did not decide
model_credit_uncommitted_source   := exchange_pipeline
model_credit_uncommitted_settings := CREDIT_COMMITTED=0
model_credit_uncommitted_check    := queue overflow
model_left_credit_early_source    := exchange_pipeline
model_left_credit_early_settings  := LEFT_CREDIT_EARLY=1
model_left_credit_early_check     := FIFO underflow

# ============================================================================
# Build and run
# ============================================================================

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.m: murphi/model.mk | $(MODEL_DIR)
	sed -E -e '' $(call model_settings,$(model_$*_settings)) murphi/$(model_$*_source).m > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(foreach r,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(MODEL_DIR)/$(r).m: murphi/$(model_$(r)_source).m))

# One thread makes the search order, and so the trace, the same on every run.
$(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODEL_FAIL))): MODEL_THREADS = 1

.PHONY: model model-counterexamples

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .run,$(MODEL_PASS)))
	@for run in $(MODEL_PASS); do \
	  echo "model $$run"; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$run.run > $(MODEL_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$run.log; then \
	    echo "model $$run FAILED (exit $$status), see $(MODEL_DIR)/$$run.log"; exit 1; \
	  fi; \
	done

# Each variant removes one rule that the passing runs rely on, and its trace is
# kept in the log.
model-counterexamples: $(addprefix $(MODEL_DIR)/,$(addsuffix .run,$(MODEL_FAIL)))
	@$(foreach r,$(MODEL_FAIL), \
	  echo "counterexample $(r)"; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(r).run > $(MODEL_DIR)/$(r).log 2>&1; \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$(r).log; \
	  grep -q "$(model_$(r)_check)" $(MODEL_DIR)/$(r).log || { echo "counterexample $(r) not found"; exit 1; };)
