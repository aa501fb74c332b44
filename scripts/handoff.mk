# Hand-off set of both levels and the engine's scan chain map

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_DEMO_DIR ?= $(BUILD_DIR)/handoff_demo
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/checks/scan_shift
PORT_BUDGETS_DIR ?= $(PART_DIR)
CHAIN_MAP := doc/chain_map.csv
CHAIN_MAP_DRAFT ?= $(BUILD_DIR)/chain_map.csv

# Run name for the manifest and the map: the newest row of the run table unless RUN is given
RUN ?= $(shell sed -n 's/^ *\* - \(r[0-9][0-9]*\)$$/\1/p' runs/runs.rst | tail -n 1)

.PHONY: handoff handoff-check handoff-check-demo chain-map chain-map-check insertion-table insertion-table-demo

# The netlists and parasitics come from each level's sign-off run (make signoff), which must have read the routed
# database and views of the build. The port budgets come from scripts/port_budgets.py.
handoff: $(PART_DIR)/6_final.gds $(TOP_DIR)/6_final.gds $(PART_DIR)/tfe_partition.lef \
    $(foreach corner,slow typical fast,$(PART_DIR)/tfe_partition_$(corner).lib) $(CHAIN_MAP)
	$(PYTHON) scripts/collect_handoff.py --build $(BUILD_DIR) --signoff $(SIGNOFF_OUT) --run "$(RUN)" \
	  --budgets $(PORT_BUDGETS_DIR) --chain-map $(CHAIN_MAP) --out $(HANDOFF_DIR)

handoff-check:
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)

# Broken copies of the set and of the chain map, each of which its check must fail
handoff-check-demo:
	HANDOFF_DIR=$(HANDOFF_DIR) WORK=$(HANDOFF_DEMO_DIR) HANDOFF_PYTHON=$(HANDOFF_PYTHON) BUILD=$(BUILD_DIR) \
	  SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) CHAIN_MAP=$(CHAIN_MAP) tests/handoff_fail.sh

# Clock insertion of each port group, included by the integration notes
# The run must be named on the command line, because the newest row of the run table may not be the build's run.
INSERTION_DIR ?= $(BUILD_DIR)/checks/insertion
INSERTION_TABLE := doc/insertion_table.rst
insertion_run = $(if $(filter command environment,$(origin RUN)),$(RUN))

insertion-table:
	@test -n "$(insertion_run)" || \
	  { echo "insertion-table: name the build's run, e.g. make insertion-table RUN=r29"; exit 1; }
	$(PYTHON) scripts/port_insertion.py --build $(BUILD_DIR) --run "$(insertion_run)" --work $(INSERTION_DIR) \
	  --csv $(INSERTION_DIR)/port_insertion.csv --rst $(INSERTION_TABLE) --threads $(CHECK_THREADS)

# Inputs without a layout, on each of which the table must not be written
insertion-table-demo:
	WORK=$(INSERTION_DIR)/demo tests/insertion_table_fail.sh

# Chain map
# The map is committed. It is written again whenever a routed database is newer, and replaces the committed one
# only once it agrees with the scan shift simulation (make check-scan-shift) of the same databases.
chain-map: $(CHAIN_MAP)

$(CHAIN_MAP): $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb scripts/chain_map.py scripts/scan_trace.py
	$(OPENROAD) -python -no_splash -exit scripts/chain_map.py --build $(BUILD_DIR) --output $(CHAIN_MAP_DRAFT) \
	  --run "$(RUN)"
	$(PYTHON) scripts/chain_map.py --build $(BUILD_DIR) --check $(CHAIN_MAP_DRAFT) --shift-dir $(SCAN_SHIFT_DIR)
	cp $(CHAIN_MAP_DRAFT) $@

chain-map-check:
	$(PYTHON) scripts/chain_map.py --build $(BUILD_DIR) --check $(CHAIN_MAP) --shift-dir $(SCAN_SHIFT_DIR)
