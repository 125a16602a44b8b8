# tx_credit queue field on the testbench, with the credit monitor bound beside it
CREDIT_RTL_DIR ?= rtl
CREDIT_TB_DIR ?= tb
CREDIT_WORK ?= $(BUILD)/credit
CREDIT_TESTS ?= workload packet_flows packet_cases
CREDIT_PERIOD_NS ?= 0.640
MEMORY_MODELS ?= $(wildcard sim/models/*.sv)

.PHONY: credit-check input-lockstep input-lockstep-broken

credit-check:
	python3 scripts/credit_check.py --rtl $(wildcard $(CREDIT_RTL_DIR)/*.sv) \
	  --cells sim/cells/icg_model.sv sim/cells/tie_models.sv --memories $(MEMORY_MODELS) \
	  --testbench $(CREDIT_TB_DIR)/nts_model.sv $(CREDIT_TB_DIR)/nts_tb.sv --monitor tests/credit/credit_monitor.sv \
	  --define NTS_ID_REGISTER --tests $(CREDIT_TESTS) --seed 1 --period-ns $(CREDIT_PERIOD_NS) \
	  --simulator "$(SIM_RTL)" --work $(CREDIT_WORK)

# release 2.0's input unit against the changed one, every output in every cycle
# Release 3.0 nominates a cancelled entry again in the cycle of the cancel, so its reference is
# release 2.0's unit with that rule, renominate_2.0.patch.
LOCKSTEP_BASE_DIR ?= $(LP_SRC)/rtl
LOCKSTEP_BASE_PATCH ?= tests/cases/input_lockstep/renominate_2.0.patch
LOCKSTEP_NEW_DIR ?= rtl
LOCKSTEP_WORK ?= $(BUILD)/input_lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4 5
LOCKSTEP_CYCLES ?= 100000
LOCKSTEP_ARGS = --base $(LOCKSTEP_BASE_DIR) $(if $(LOCKSTEP_BASE_PATCH),--base-patch $(LOCKSTEP_BASE_PATCH)) --cells sim/cells/icg_model.sv --memories $(MEMORY_MODELS) \
  --testbench tests/input_lockstep/input_lockstep_tb.sv --cycles $(LOCKSTEP_CYCLES) --simulator "$(SIM_RTL)"

input-lockstep:
	python3 scripts/input_lockstep.py $(LOCKSTEP_ARGS) --new $(LOCKSTEP_NEW_DIR) --seeds $(LOCKSTEP_SEEDS) \
	  --work $(LOCKSTEP_WORK)

# The broken copy drops the refusal term from eligibility, and the target passes only when the
# bench reports a mismatch on it. drop_refusal_2.0.patch does the same to release 2.0's unit.
LOCKSTEP_BROKEN ?= tests/cases/input_lockstep/drop_refusal.patch

input-lockstep-broken:
	python3 scripts/input_lockstep.py $(LOCKSTEP_ARGS) --new $(LOCKSTEP_NEW_DIR) --patch $(LOCKSTEP_BROKEN) \
	  --expect-mismatch --seeds 1 --work $(LOCKSTEP_WORK)/broken
