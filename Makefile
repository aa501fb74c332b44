# Sumbing-TFE implementation

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/checks.mk
include scripts/clients.mk
include scripts/bist.mk
include scripts/handoff.mk

SIGNOFF ?= signoff
LEVELS := tfe_partition tfe_engine

.PHONY: help model bench early early-partition early-top ci floorplan-check floorplan-check-demo legalize-demo signoff \
  ir-bump-rows clean

help:
	@echo "make bench            signoff lock, design and bench at both levels"
	@echo "make ci               what CI runs (.ci/run); CI_MUTANTS= leaves the mutants out"
	@echo "make early            signoff --early on the placed partition and the synthesized top"
	@echo "make floorplan-check  utilization, keep-outs, pin sides, channels, scan chains and routing layers"
	@echo "make legalize-demo    legalization of cells far from a free site, and its failure with none"
	@echo "make model            Murphi models of the tick and pop ordering"
	@echo "make partition-place  the partition through placement (flow/flow.mk lists the stages)"
	@echo "make top-place        the top through placement"
	@echo "make signoff          every level to GDS, the sign-off command and the project's own checks"
	@echo "make ir-bump-rows     the engine's drop with the bump rows at other offsets (BUMP_ROWS, um)"

# Ordering models
# rumur comes from Debian's package of that name.
model:
	bash model/murphi/run.sh

# Function
bench:
	$(SIGNOFF) run signoff/tfe_partition.toml --only lock,design,bench
	$(SIGNOFF) run signoff/tfe_engine.toml --only lock,design,bench

# Constraints before routing
early_partition = $(SIGNOFF) run signoff/tfe_partition.toml --early $(PART_DIR)/3_1_global_place.odb \
  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tfe_partition.early
early_top = $(SIGNOFF) run signoff/tfe_engine.toml --early $(TOP_DIR)/1_synth.v \
  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tfe_engine.early

early: early-partition early-top

early-partition: $(PART_DIR)/3_1_global_place.odb
	$(early_partition)

early-top: $(TOP_DIR)/1_synth.v
	$(early_top)

# Floorplan and scan targets
floorplan_check = $(OPENROAD) -python -no_splash -threads $(NUM_THREADS) -exit scripts/check_floorplan.py \
  --partition $(PART_DIR)/3_1_global_place.odb --top-netlist $(TOP_DIR)/1_synth.v --build-dir $(BUILD_DIR)

floorplan-check: $(PART_DIR)/3_1_global_place.odb $(TOP_DIR)/1_synth.v
	$(floorplan_check)

# Broken copies of the placed partition, each of which the floorplan check must fail
floorplan-check-demo: $(PART_DIR)/3_1_global_place.odb $(TOP_DIR)/1_synth.v
	PART_DB=$< TOP_NETLIST=$(TOP_DIR)/1_synth.v BUILD_DIR=$(BUILD_DIR) tests/floorplan_guards.sh

# Legalization far from a free site and with none at all (tests/legalize_demo.sh, on the kit's cells alone)
legalize-demo:
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(BUILD_DIR)/checks/legalize/demo tests/legalize_demo.sh

# Continuous integration
# Every step runs even after one fails, so that a landing shows all its failures. Each step adds its verdict
# and time to $(CI_STEPS). The bench steps include coverage and, unless CI_MUTANTS is empty, the mutants.
CI_MUTANTS ?= 1
CI_FLOW_THREADS ?= $(NUM_THREADS)
CI_STEP_SECONDS ?= 3600
CI_STEPS := $(BUILD_DIR)/ci_steps.txt
SIGNOFF_JOBS ?= 12
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
comma := ,
bench_checks := lock,design,bench,coverage$(if $(CI_MUTANTS),$(comma)mutants)

ci_step = start=$$(date +%s); echo "== $(1)"; \
  if timeout $(CI_STEP_SECONDS) $(2) < /dev/null; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1) $$(( $$(date +%s) - start ))" >> $(CI_STEPS); echo "== $(1): $$verdict"

ci:
	@mkdir -p $(BUILD_DIR) && rm -f $(CI_STEPS)
	@$(call ci_step,bench-partition,$(SIGNOFF) run signoff/tfe_partition.toml --only $(bench_checks) \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tfe_partition)
	@$(call ci_step,bench-top,$(SIGNOFF) run signoff/tfe_engine.toml --only $(bench_checks) \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tfe_engine)
	@$(call ci_step,partition-flow,$(MAKE) --no-print-directory NUM_THREADS=$(CI_FLOW_THREADS) partition-ci)
	@$(call ci_step,partition-early,$(early_partition))
	@$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth)
	@$(call ci_step,top-early,$(early_top))
	@$(call ci_step,floorplan-check,$(floorplan_check))
	@$(call ci_step,legalize-demo,$(MAKE) --no-print-directory legalize-demo)
	@echo "CI steps"
	@while read -r verdict step seconds; do printf '  %-4s  %-16s %5d s\n' $$verdict $$step $$seconds; done < $(CI_STEPS)
	@passed=$$(grep -c '^PASS' $(CI_STEPS)); failed=$$(grep -c '^FAIL' $(CI_STEPS)); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off
# The partition is built to GDS with its views and goes through the sign-off command, then the engine is built on it
# and goes through the command, then the own checks run on the routed databases. Each step runs even after another
# fails, so a failed engine build still leaves the partition's verdict; a failed build names the level and what it
# left without a verdict, and the target fails if any step did.
signoff:
	@failed=""; \
	if $(MAKE) --no-print-directory partition-abstract $(PART_DIR)/6_final.gds; then \
	  $(SIGNOFF) run signoff/tfe_partition.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tfe_partition \
	    || failed="$$failed tfe_partition"; \
	  if $(MAKE) --no-print-directory views; then \
	    $(SIGNOFF) run signoff/tfe_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tfe_engine \
	      || failed="$$failed tfe_engine"; \
	    $(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	  else \
	    failed="$$failed tfe_engine-build (no engine sign-off, no own checks)"; \
	  fi; \
	else \
	  failed="$$failed tfe_partition-build (no sign-off of either level, no own checks)"; \
	fi; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Drop with the bump rows at other offsets against the partitions' centre lines
# Each offset gets a copy of the engine's configuration whose sources start their rows at that y, and the sign-off
# command's power and ir checks run on it. 45 um is half a pitch off the modelled rows, about 22 um from the centre
# lines, and 47.6 um puts the rows 24.4 to 25.6 um from them, as far as a 50 um pitch allows. The target reads the
# built engine as it stands and rebuilds nothing.
BUMP_ROWS ?= 45 47.6
ir-bump-rows:
	@test -f $(TOP_DIR)/6_final.odb || { echo "ir-bump-rows: no routed engine in $(TOP_DIR)"; exit 1; }
	@# Each partition draws the power of its own sign-off run: without that run's report it would count as none.
	@grep -q '"verdict": *"PASS"' $(SIGNOFF_OUT)/tfe_partition/report.json 2>/dev/null || \
	  { echo "ir-bump-rows: no passing partition sign-off in $(SIGNOFF_OUT)/tfe_partition, whose power the engine's analysis draws"; exit 1; }
	@mkdir -p $(BUILD_DIR)/bump_rows; failed=""; \
	for row in $(BUMP_ROWS); do \
	  config=$(BUILD_DIR)/bump_rows/tfe_engine_rows$$row.toml; \
	  $(OPENROAD) -python -no_splash -exit $(FLOW_DIR)/power_bumps.py $(TOP_DIR)/2_floorplan.odb $$config $$row \
	    signoff/tfe_engine.toml \
	    || { failed="$$failed $$row"; continue; }; \
	  $(SIGNOFF) run $$config --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ir_rows$$row \
	    || failed="$$failed $$row"; \
	done; \
	if [ -n "$$failed" ]; then echo "ir-bump-rows failed at rows from y =$$failed um"; exit 1; fi

clean:
	rm -rf build/*
