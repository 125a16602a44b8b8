MODEL_DIR := $(BUILD)/model
MODEL_SRC := $(CURDIR)/model
MODEL_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# generate, compile, run, pass only on a clean run
define model_check
	rumur --threads $(MODEL_THREADS) --pack-state off -o $(MODEL_DIR)/$(1).c $(2)
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout 300 $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || { tail -40 $(MODEL_DIR)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	grep 'rules fired in' $(MODEL_DIR)/$(1).log | tail -1
endef

# the same for a variant with an old rule, which must fail with the given message
define model_counterexample
	rumur --threads $(MODEL_THREADS) --pack-state off -o $(MODEL_DIR)/$(1).c $(2)
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	! timeout 300 $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q '$(3)' $(MODEL_DIR)/$(1).log || { tail -40 $(MODEL_DIR)/$(1).log; exit 1; }
	@echo "$(1): counterexample found ($(3))"
endef

model:
	mkdir -p $(MODEL_DIR)
	$(call model_check,credit,$(MODEL_SRC)/credit.m)
	$(call model_check,nomination,$(MODEL_SRC)/nomination.m)

	sed 's/^  single_end_reset: 0;/  single_end_reset: 1;/' $(MODEL_SRC)/credit.m > $(MODEL_DIR)/credit_single_end.m
	$(call model_counterexample,credit_single_end,$(MODEL_DIR)/credit_single_end.m,credits are conserved)

	sed 's/^  plan_rules: 0;/  plan_rules: 1;/' $(MODEL_SRC)/nomination.m > $(MODEL_DIR)/nomination_plan_cancel.m
	$(call model_counterexample,nomination_plan_cancel,$(MODEL_DIR)/nomination_plan_cancel.m,granted row does not hold the head)

	sed 's/^  plan_rules: 0;/  plan_rules: 1;/; s/^  static_words: 1;/  static_words: 0;/' $(MODEL_SRC)/nomination.m > $(MODEL_DIR)/nomination_plan_rewind.m
	$(call model_counterexample,nomination_plan_rewind,$(MODEL_DIR)/nomination_plan_rewind.m,granted row does not hold the head)

	sed 's/^  cancel_skip: 0;/  cancel_skip: 1;/; s/^  pass_limit: 2;/  pass_limit: 0;/' $(MODEL_SRC)/nomination.m > $(MODEL_DIR)/nomination_release_2.m
	$(call model_check,nomination_release_2,$(MODEL_DIR)/nomination_release_2.m)

	sed 's/^  cancel_skip: 0;/  cancel_skip: 1;/' $(MODEL_SRC)/nomination.m > $(MODEL_DIR)/nomination_cancel_skip.m
	$(call model_counterexample,nomination_cancel_skip,$(MODEL_DIR)/nomination_cancel_skip.m,a ready queue is not passed over repeatedly)
