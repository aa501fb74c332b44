# Memory BIST: stuck-bit injection check, its failure demonstration and the BIST map

OPENROAD ?= openroad
BIST_JOBS ?= 3
BIST_INJECT_WORK ?= build/checks/bist_inject
BIST_PARTITION_DB ?= build/tfe_partition/6_final.odb
BIST_ENGINE_DB ?= build/tfe_engine/6_final.odb
# Log of the engine bench's BIST run, from `make bench` or a sign-off run of the engine
BIST_BENCH_LOG ?= build/signoff/tfe_engine/bench/run.test=bist.log

.PHONY: check-bist-inject check-bist-inject-demo bist-map

# BIST_INJECT_ALL=1 injects into every one of the 106 macros instead of one of each type per side
check-bist-inject:
	WORK=$(BIST_INJECT_WORK) CHECK_JOBS=$(BIST_JOBS) scripts/check_bist_inject.sh

# Injections that disagree with the expected fail bit, each of which the check must fail
check-bist-inject-demo:
	CHECK_JOBS=$(BIST_JOBS) tests/bist_inject_fail.sh

# doc/bist_map.rst from the routed databases, the RTL, the register map and the logs of both benches
bist-map: check-bist-inject
	$(OPENROAD) -python -no_splash -exit scripts/bist_map.py --partition-db $(BIST_PARTITION_DB) \
	  --engine-db $(BIST_ENGINE_DB) --bench-log '$(BIST_BENCH_LOG)' \
	  --inject-log $(BIST_INJECT_WORK)/none.log --output doc/bist_map.rst
