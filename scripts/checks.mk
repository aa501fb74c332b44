# Own checks of the targets that the sign-off command does not measure

OPENROAD ?= openroad
PYTHON ?= python3
# A stage such as 4_cts, or empty for the latest one built
CHECK_STAGE ?=
CHECK_THREADS ?= 3
check_stage = $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))

.PHONY: own-checks own-checks-demo check-chains check-scan-shift check-reset-x check-latency check-timing \
  prove-reset-bypass

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for target in check-chains check-scan-shift check-reset-x check-latency check-timing prove-reset-bypass; do \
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
	$(PYTHON) scripts/check_timing.py $(check_stage) --threads $(CHECK_THREADS)

# Proof behind the shift-mode hold exception on the reset synchronizers' first stages
prove-reset-bypass:
	scripts/prove_reset_bypass.sh

# Each check fed a broken input must fail
own-checks-demo:
	STAGE=$(CHECK_STAGE) tests/own_checks_fail.sh
