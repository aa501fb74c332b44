# Implementation flow for tfe_partition and tfe_engine, included from the top Makefile

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

# Kit views
# Liberty files ship gzipped. Plain copies go under build/lib at run time.
LIB_DIR := $(BUILD_DIR)/lib
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39
MACRO_LIBS := $(foreach m,$(MACROS),$(NLDM_DIR)/$(m).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

# Synthesis settings
# Logic maps to LVT at SS. RVT stays readable for the clock gate cell that the wrapper instantiates.
CLOCK_PERIOD_PS := 943
SYNTH_LIBS := $(filter %_LVT_SS_nldm_211120.lib %_LVT_SS_nldm_220122.lib,$(SLOW_LIBS))
SYNTH_FLOP_LIB := $(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export FLOW_HOME PLATFORM_DIR NUM_THREADS TECH_LEF CLOCK_PERIOD_PS DONT_USE_CELLS
export CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS

# Sources and constraints
PARTITION_RTL ?= rtl/tfe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
ENGINE_RTL ?= rtl/tfe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PARTITION_SDC ?= constraints/tfe_partition_func.sdc
ENGINE_SDC ?= constraints/tfe_engine_func.sdc

PART_DIR := $(BUILD_DIR)/tfe_partition
TOP_DIR := $(BUILD_DIR)/tfe_engine

# Tool sessions
# Each stage reads the previous database and writes its own, so any stage can be rerun alone. A failing
# stage shows the end of its log.
openroad_tcl = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit
openroad_python = $(OPENROAD) -python -no_splash -threads $(NUM_THREADS) -exit
logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
synth_env = DESIGN=$(1) OUT_DIR=$(2) RTL_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" BLACKBOX_RTL="$(PARTITION_RTL)" \
  CELL_LIBS="$(SLOW_LIBS)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FLOP_LIB="$(SYNTH_FLOP_LIB)" \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L" \
  MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_L A Y"
part_env = FLOW_DIR=$(FLOW_DIR) DESIGN=tfe_partition SDC=$(PARTITION_SDC) BLOCK_LIBS= BLOCK_LEFS= \
  REPORT_DIR=$(PART_DIR)/reports QT_QPA_PLATFORM=offscreen
top_env = FLOW_DIR=$(FLOW_DIR) DESIGN=tfe_engine SDC=$(ENGINE_SDC) BLOCK_LIBS=$(PART_DIR)/tfe_partition_slow.lib \
  BLOCK_LEFS=$(PART_DIR)/tfe_partition.lef BLOCK_CONSTANTS=$(PART_DIR)/tfe_partition_constants.txt \
  REPORT_DIR=$(TOP_DIR)/reports QT_QPA_PLATFORM=offscreen

.PHONY: partition-synth partition-floorplan partition-place partition-abstract partition-ci
.PHONY: top-synth top-floorplan top-place flow-check-demo

# Partition
partition-synth: $(PART_DIR)/1_synth.v
partition-floorplan: $(PART_DIR)/2_floorplan.odb
partition-place: $(PART_DIR)/3_place.odb
partition-abstract: $(PART_DIR)/tfe_partition.lef $(PART_DIR)/tfe_partition_slow.lib $(PART_DIR)/tfe_partition_fast.lib

# CI stops after global placement, where every guard has run: SDC warnings in each stage, macro legality
# and supply connections in the power grid stage, unconstrained endpoints ahead of the placer.
partition-ci: $(PART_DIR)/3_1_global_place.odb

$(PART_DIR)/1_synth.v: $(PARTITION_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth_counts.py $(SLOW_LIBS)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call logged,$(call synth_env,tfe_partition,$(@D),$(PARTITION_RTL),) \
	  $(YOSYS) -c $(FLOW_DIR)/synth.tcl,$(@D)/logs/1_synth.log)
	cp $@ $(@D)/synth.v
	$(PYTHON) $(FLOW_DIR)/synth_counts.py $@ tfe_partition | tee $(@D)/reports/synth_counts.txt

$(PART_DIR)/2_1_floorplan.odb: $(PART_DIR)/1_synth.v $(FLOW_DIR)/floorplan_partition.py
	$(call logged,$(part_env) NETLIST=$< OUTPUT_DB=$@ \
	  $(openroad_python) $(FLOW_DIR)/floorplan_partition.py,$(@D)/logs/2_1_floorplan.log)

$(PART_DIR)/2_2_scan.odb: $(PART_DIR)/2_1_floorplan.odb $(FLOW_DIR)/scan_swap.py
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_python) $(FLOW_DIR)/scan_swap.py,$(@D)/logs/2_2_scan.log)

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_2_scan.odb $(FLOW_DIR)/pdn_partition.tcl $(FLOW_DIR)/views.tcl
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/pdn_partition.tcl,$(@D)/logs/2_3_pdn.log)

# Placement
# The placer packs logic to 60% locally, above the partition's overall 52%, to keep nets short.
PART_PLACE_DENSITY ?= 0.60

$(PART_DIR)/3_1_global_place.odb: $(PART_DIR)/2_floorplan.odb $(FLOW_DIR)/global_place.tcl $(PARTITION_SDC)
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ PLACE_DENSITY=$(PART_PLACE_DENSITY) \
	  $(openroad_tcl) $(FLOW_DIR)/global_place.tcl,$(@D)/logs/3_1_global_place.log)

$(PART_DIR)/3_2_scan.odb: $(PART_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.py
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ SCAN_CHAINS=12 SCAN_FIRST_PORT=0 SCAN_PORT_EDGE=east \
	  CHAIN_REPORT=$(@D)/reports/scan_chains.rpt \
	  $(openroad_python) $(FLOW_DIR)/scan_stitch.py,$(@D)/logs/3_2_scan.log)
	cat $(@D)/reports/scan_chains.rpt

$(PART_DIR)/3_place.odb: $(PART_DIR)/3_2_scan.odb $(FLOW_DIR)/place.tcl
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ STAGE=3_place \
	  $(openroad_tcl) $(FLOW_DIR)/place.tcl,$(@D)/logs/3_3_place.log)
	cat $(@D)/reports/3_place_summary.rpt

# Abstract for the top
# One session a corner, so the fast view never carries the slow clock-to-output. TFE_TIMING_VIEWS makes the
# SDC leave the clock pin undriven, since a driver there would enter every arc of the view.
$(PART_DIR)/tfe_partition.lef $(PART_DIR)/tfe_partition_slow.lib: $(PART_DIR)/3_place.odb $(FLOW_DIR)/abstract.tcl
	$(call logged,$(part_env) TFE_TIMING_VIEWS=1 INPUT_DB=$< LEF=$(PART_DIR)/tfe_partition.lef LIB=$(PART_DIR)/tfe_partition_slow.lib \
	  CONSTANTS=$(PART_DIR)/tfe_partition_constants.txt CORNER_LIBS="$(SLOW_LIBS)" \
	  $(openroad_tcl) $(FLOW_DIR)/abstract.tcl,$(@D)/logs/4_abstract_slow.log)

$(PART_DIR)/tfe_partition_fast.lib: $(PART_DIR)/3_place.odb $(FLOW_DIR)/abstract.tcl $(FAST_LIBS)
	$(call logged,$(part_env) TFE_TIMING_VIEWS=1 INPUT_DB=$< LEF= CONSTANTS= LIB=$@ \
	  CORNER_LIBS="$(FAST_LIBS)" $(openroad_tcl) $(FLOW_DIR)/abstract.tcl,$(@D)/logs/4_abstract_fast.log)

# Top
# The partition stays a black box in synthesis and enters the floorplan as its abstract.
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
TOP_PLACE_DENSITY ?= 0.60

$(TOP_DIR)/1_synth.v: $(ENGINE_RTL) $(PARTITION_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth_counts.py $(SLOW_LIBS)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call logged,$(call synth_env,tfe_engine,$(@D),$(ENGINE_RTL),tfe_partition) \
	  $(YOSYS) -c $(FLOW_DIR)/synth.tcl,$(@D)/logs/1_synth.log)
	cp $@ $(@D)/synth.v
	$(PYTHON) $(FLOW_DIR)/synth_counts.py $@ tfe_engine | tee $(@D)/reports/synth_counts.txt

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(FLOW_DIR)/floorplan_top.py $(PART_DIR)/tfe_partition.lef
	$(call logged,$(top_env) NETLIST=$< OUTPUT_DB=$@ \
	  $(openroad_python) $(FLOW_DIR)/floorplan_top.py,$(@D)/logs/2_1_floorplan.log)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb $(FLOW_DIR)/scan_swap.py
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_python) $(FLOW_DIR)/scan_swap.py,$(@D)/logs/2_2_scan.log)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_2_scan.odb $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/views.tcl \
    $(PART_DIR)/tfe_partition_slow.lib
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/pdn_top.tcl,$(@D)/logs/2_3_pdn.log)

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/2_floorplan.odb $(FLOW_DIR)/global_place.tcl $(ENGINE_SDC)
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(openroad_tcl) $(FLOW_DIR)/global_place.tcl,$(@D)/logs/3_1_global_place.log)

$(TOP_DIR)/3_2_scan.odb: $(TOP_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.py
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ SCAN_CHAINS=4 SCAN_FIRST_PORT=96 SCAN_PORT_EDGE=south \
	  CHAIN_REPORT=$(@D)/reports/scan_chains.rpt \
	  $(openroad_python) $(FLOW_DIR)/scan_stitch.py,$(@D)/logs/3_2_scan.log)
	cat $(@D)/reports/scan_chains.rpt

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_scan.odb $(FLOW_DIR)/place.tcl
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ STAGE=3_place \
	  $(openroad_tcl) $(FLOW_DIR)/place.tcl,$(@D)/logs/3_3_place.log)
	cat $(@D)/reports/3_place_summary.rpt

# CI guards
# flow-check-demo breaks copies of the partition's SDC and floorplan in four ways (a constraint that matches
# nothing, an unconstrained endpoint, overlapping macros, a cell off the supply rails) and passes only if
# each stops its stage.
flow-check-demo: $(PART_DIR)/2_floorplan.odb
	PART_DIR=$(PART_DIR) PARTITION_SDC=$(PARTITION_SDC) QT_QPA_PLATFORM=offscreen tests/flow_guards.sh
