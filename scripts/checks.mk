# Own checks of the targets that the sign-off command does not measure

OPENROAD ?= openroad
PYTHON ?= python3
# A stage such as 4_cts, or empty for the latest one built
CHECK_STAGE ?=
CHECK_THREADS ?= 3
check_stage = $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))

.PHONY: own-checks own-checks-demo check-chains check-scan-shift check-reset-x check-latency check-timing \
  prove-reset-bypass check-port-budgets check-utilization timing-excerpts

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for target in check-chains check-scan-shift check-reset-x check-latency check-timing prove-reset-bypass \
	    check-utilization check-port-budgets check-bist-inject; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

check-chains:
	$(OPENROAD) -python -no_splash -exit scripts/check_chains.py $(check_stage)

check-scan-shift:
	STAGE=$(CHECK_STAGE) scripts/check_scan_shift.sh

check-reset-x:
	scripts/check_reset_x.sh

check-latency:
	scripts/check_latency.sh

check-timing:
	@mkdir -p $(BUILD_DIR)/checks
	set -o pipefail; $(PYTHON) scripts/check_timing.py $(check_stage) --threads $(CHECK_THREADS) \
	  | tee $(BUILD_DIR)/checks/check_timing.log

# Short excerpts of the flat timing, SRAM margins and port budgets for the run record, after check-timing and
# check-port-budgets
timing-excerpts:
	$(PYTHON) scripts/timing_excerpts.py --check-log $(BUILD_DIR)/checks/check_timing.log \
	  --timing $(BUILD_DIR)/checks/timing --budgets $(BUILD_DIR)/tfe_partition/port_budgets.csv --run "$(RUN)" \
	  --output runs/$(RUN)_timing_excerpts.txt

# Partition utilization as the specification defines it
check-utilization:
	$(OPENROAD) -python -no_splash -exit scripts/check_utilization.py --build $(BUILD_DIR)

# Partition port budgets against the eight placements of the routed engine, and the budgets as SDC and a table
# for the hand-off
check-port-budgets:
	$(PYTHON) scripts/port_budgets.py --build $(BUILD_DIR) --work $(BUILD_DIR)/checks/port_budgets \
	  --sdc $(BUILD_DIR)/tfe_partition/port_budgets.sdc --table $(BUILD_DIR)/tfe_partition/port_budgets.csv \
	  --threads $(CHECK_THREADS)

# Proof behind the shift-mode hold exception on the reset synchronizers' first stages
prove-reset-bypass:
	scripts/prove_reset_bypass.sh

# Each check fed a broken input must fail
own-checks-demo:
	STAGE=$(CHECK_STAGE) tests/own_checks_fail.sh
