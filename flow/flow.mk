# Implementation flow for tfe_partition and tfe_engine, included from the top Makefile

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Thread count of every OpenROAD run. Placement, timing repair and routing repeat exactly only at the same thread
# count, so the flow fixes it: a build at another count gives another layout than the one that runs/ records, and
# may fail where that one passed. Give NUM_THREADS on the command line only for an experiment.
NUM_THREADS := 14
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
TYPICAL_LIBS := $(call cell_libs,TT)
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39
MACRO_LIBS := $(foreach m,$(MACROS),$(NLDM_DIR)/$(m).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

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
export CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS TYPICAL_LIBS RCX_RULES

# Clock tree and repair settings
# Repair stages hold SS, FF and TT together, so setup and hold are fixed at once at every corner that sign-off
# times. An input's hold can be worst at TT, where the clock's insertion is longer than at FF (r14).
# The tree's buffers are SLVT for a shorter stage delay. The builder sees the registers only; clock gates and SRAMs
# join its tree afterwards at the registers' level (flow/cts.tcl). A gate drives up to CTS_GATE_FANOUT registers
# itself, and a level of the tree takes about CTS_LEVEL_PS at SS. Each SRAM's own clock buffer is the strongest,
# since its pin and wire load it several times more than a leaf buffer's flops do.
# The hold margin covers what the placement-stage estimate misses against extracted wires (up to 5 ps between
# global route and sign-off in r13) and what a partition's hold loses in flat timing against its own (4 to 6 ps),
# on top of the SDC's 8 ps of uncertainty and 5% derate. The 20 ps of r08 to r13 cost 6,761 hold buffers at the
# tree stage, most of them on scan hops between leaf clusters.
REPAIR_CORNERS := slow fast typical
PORT_BUFFER := BUFx2_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_MACRO_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_GATE_CELL := ICGx8DC_ASAP7_75t_SL
CTS_GATED_BUFFER := BUFx8_ASAP7_75t_SL
CTS_GATE_FANOUT := 16
CTS_TOP_GATE_SPAN := 25
CTS_MAX_WIRE := 50
CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
# A BUFx4 in a delay line takes 23 to 26 ps at SS after the first (r14 engine), so the spine's lines of five came
# out about 33 ps short with 30 ps assumed.
CLOCK_DELAY_BUFFER_PS := 24
SETUP_MARGIN := 10
HOLD_MARGIN := 10
# Hold moved by up to 10 ps at FF from global route to the routed extraction in r14 (+9.5 ps to -0.3 ps on a scan
# hop whose only buffer was already the slowest flavour, so the swap ECO could not mend it). Global route repairs
# to 15 ps.
GRT_HOLD_MARGIN := 15
# A 64-load net routed 0.4 ps over the slew limit at FF in r14 with 25% of margin at global route.
GRT_SLEW_MARGIN := 30
export CTS_TOP_GATE_SPAN CTS_MAX_WIRE PORT_BUFFER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_GATE_CELL CTS_GATED_BUFFER CTS_GATE_FANOUT
export SETUP_MARGIN HOLD_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN CLOCK_DELAY_BUFFER CLOCK_DELAY_BUFFER_PS

# Routing and finishing settings
# M8 and M9 carry power only, so the partition routes up to M6 and the top up to M7. The partition's tree is routed
# on M4 to M6 and estimated on M5. The top's trunk spans 150 um, so its clock nets keep to M6 and M7, with half the
# resistance of M4 and M5, and are estimated on M6.
PART_TOP_LAYER := M6
TOP_TOP_LAYER := M7
ROUTING_ADJUSTMENT := 0.3
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT ?= klayout
export ROUTING_ADJUSTMENT FILL_CELLS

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
synth_env = DESIGN=$(1) OUT_DIR=$(2) RTL_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_KEEP_MODULES="$(5)" \
  BLACKBOX_RTL="$(PARTITION_RTL)" \
  CELL_LIBS="$(SLOW_LIBS)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FLOP_LIB="$(SYNTH_FLOP_LIB)" \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L" \
  MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_L A Y"
part_env = FLOW_DIR=$(FLOW_DIR) CLOCK_WIRE_LAYER=M5 CLOCK_BOTTOM_LAYER=M4 DESIGN=tfe_partition SDC=$(PARTITION_SDC) BLOCK_LEFS= \
  REPORT_DIR=$(PART_DIR)/reports ROUTING_TOP_LAYER=$(PART_TOP_LAYER) QT_QPA_PLATFORM=offscreen
top_env = FLOW_DIR=$(FLOW_DIR) CLOCK_WIRE_LAYER=M6 CLOCK_BOTTOM_LAYER=M6 DESIGN=tfe_engine SDC=$(ENGINE_SDC) BLOCK_SLOW_LIBS=$(PART_DIR)/tfe_partition_slow.lib \
  BLOCK_FAST_LIBS=$(PART_DIR)/tfe_partition_fast.lib BLOCK_TYPICAL_LIBS=$(PART_DIR)/tfe_partition_typical.lib \
  BLOCK_LEFS=$(PART_DIR)/tfe_partition.lef BLOCK_CONSTANTS=$(PART_DIR)/tfe_partition_constants.txt \
  REPORT_DIR=$(TOP_DIR)/reports ROUTING_TOP_LAYER=$(TOP_TOP_LAYER) QT_QPA_PLATFORM=offscreen

.PHONY: partition-synth partition-floorplan partition-place partition-abstract partition-ci
.PHONY: partition-tree top-tree partition-cts partition-grt partition-route partition-eco partition-final partition-reports
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-reports views flow-check-demo

# Picture of a level's clock tree over its floorplan
clock_picture = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/clock_picture.py \
  -rd source=$(1)/reports/4_1_tree_clock.txt -rd out=$(1)/reports/4_1_tree_clock.png > $(1)/logs/4_1_tree_picture.log 2>&1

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

# Repair sessions of the partition: the sign-off SDC with egress_ready's late arrival as the engine delivers it
# (EDGE_READY_MAX_PS, below). Its early end stays at the budget of 0 ps here, since an endpoint whose worst hold path
# comes from the pin is given up by the hold repair, and its other paths with it: with -90 ps in these stages, 33
# egress registers kept hold misses of up to 23.8 ps from the egress entries, which the hold ECO could not lengthen
# without delaying the pin's paths too.
part_repair_env = $(part_env) SDC=$(FLOW_DIR)/partition_edge.sdc EDGE_READY_MAX_PS=$(EDGE_READY_MAX_PS) \
  EDGE_READY_MIN_PS=0

# Placement
# The placer packs logic to 60% locally, above the partition's overall 52%, to keep nets short.
PART_PLACE_DENSITY ?= 0.60

$(PART_DIR)/3_1_global_place.odb: $(PART_DIR)/2_floorplan.odb $(FLOW_DIR)/global_place.tcl $(PARTITION_SDC) \
    $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_repair_env) INPUT_DB=$< OUTPUT_DB=$@ PLACE_DENSITY=$(PART_PLACE_DENSITY) \
	  $(openroad_tcl) $(FLOW_DIR)/global_place.tcl,$(@D)/logs/3_1_global_place.log)

$(PART_DIR)/3_2_scan.odb: $(PART_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.py
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ SCAN_CHAINS=12 SCAN_FIRST_PORT=0 SCAN_PORT_EDGE=east \
	  CHAIN_REPORT=$(@D)/reports/scan_chains.rpt \
	  $(openroad_python) $(FLOW_DIR)/scan_stitch.py,$(@D)/logs/3_2_scan.log)
	cat $(@D)/reports/scan_chains.rpt

$(PART_DIR)/3_place.odb: $(PART_DIR)/3_2_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_repair_env) INPUT_DB=$< OUTPUT_DB=$@ STAGE=3_place \
	  $(openroad_tcl) $(FLOW_DIR)/place.tcl,$(@D)/logs/3_3_place.log)
	cat $(@D)/reports/3_place_summary.rpt

# Clock tree and routing
# Each repair stage holds both corners. The clock tree stage reads the SDC again once the tree is built, so port
# budgets count from the registers' mean clock arrival from there on.
partition-tree: $(PART_DIR)/4_1_tree.odb
partition-cts: $(PART_DIR)/4_cts.odb
partition-grt: $(PART_DIR)/5_1_grt.odb
partition-route: $(PART_DIR)/5_2_route.odb
partition-eco: $(PART_DIR)/5_3_eco.odb
partition-final: $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.gds
partition-reports: $(foreach s,3_place 6_final,$(foreach c,slow fast,$(PART_DIR)/reports/$(s)_$(c)_summary.rpt))

$(PART_DIR)/4_1_tree.odb: $(PART_DIR)/3_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_repair_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/cts.tcl,$(@D)/logs/4_1_tree.log)
	cat $(@D)/reports/4_1_tree.rpt; grep '^tree' $(@D)/logs/4_1_tree.log
	$(call clock_picture,$(@D))

$(PART_DIR)/4_2_scan.odb: $(PART_DIR)/4_1_tree.odb $(FLOW_DIR)/scan_reorder.py
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ SCAN_CHAINS=12 SCAN_FIRST_PORT=0 \
	  CHAIN_REPORT=$(@D)/reports/scan_reorder.rpt \
	  $(openroad_python) $(FLOW_DIR)/scan_reorder.py,$(@D)/logs/4_2_scan.log)
	cat $(@D)/reports/scan_reorder.rpt

$(PART_DIR)/4_cts.odb: $(PART_DIR)/4_2_scan.odb $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/hold_skip.tcl $(FAST_LIBS) $(TYPICAL_LIBS) \
    $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_repair_env) CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/cts_repair.tcl,$(@D)/logs/4_cts.log)

$(PART_DIR)/5_1_grt.odb: $(PART_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/hold_skip.tcl $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_repair_env) CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/global_route.tcl,$(@D)/logs/5_1_grt.log)

$(PART_DIR)/5_2_route.odb: $(PART_DIR)/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/via_keepout.tcl
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/detail_route.tcl,$(@D)/logs/5_2_route.log)

# Clock wire ECO on the routed partition (flow/eco_clock_wires.tcl)
# Tree buffer copies on long wires move halfway to their loads, and gates whose registers arrive early get delay
# lines, timed on global routes at SS: in r27 the gates' registers arrived from 232 to 317 ps on average in
# sign-off, against 272 ps for the ungated registers. The balance stage then corrects each line on the extracted
# wires (flow/eco_gate_balance.tcl), since global routes read the nets of a moved copy short.
$(PART_DIR)/5_2_wires.odb: $(PART_DIR)/5_2_route.odb $(FLOW_DIR)/eco_clock_wires.tcl $(FLOW_DIR)/route_rules.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/clock_tree.tcl
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ ECO_STEP=find GATE_BALANCE=1 \
	  $(openroad_tcl) $(FLOW_DIR)/eco_clock_wires.tcl,$(@D)/logs/5_2_wires_find.log)
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ ECO_STEP=apply GATE_BALANCE=1 \
	  $(openroad_tcl) $(FLOW_DIR)/eco_clock_wires.tcl,$(@D)/logs/5_2_wires_apply.log)
	grep -h "^gates against" $(@D)/logs/5_2_wires_find.log
	cat $(@D)/reports/5_2_wires.rpt

$(PART_DIR)/5_2_balance.odb: $(PART_DIR)/5_2_wires.odb $(FLOW_DIR)/eco_gate_balance.tcl $(FLOW_DIR)/route_rules.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/clock_tree.tcl
	$(foreach s,extract find apply,$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ ECO_STEP=$(s) \
	  $(openroad_tcl) $(FLOW_DIR)/eco_gate_balance.tcl,$(@D)/logs/5_2_balance_$(s).log);)
	grep -h "^gates against" $(@D)/logs/5_2_balance_find.log
	cat $(@D)/reports/5_2_balance.rpt

# ECO on the routed wires
# The last setup misses at SS and hold misses at FF are mended by threshold swaps, which move no wire. The margins
# are in ps. The hold margin covers the reference register of the port delays, which sign-off picks for each corner
# alone and this session for all corners together: input ports read 4 ps worse at FF in sign-off in r14.
ECO_HOLD_MARGIN := 8
ECO_SETUP_MARGIN := 5
# Every functional SRAM path keeps at least 47 ps of setup at SS (specification). The repair stages aim at
# SETUP_MARGIN for all paths, so the SRAMs' data inputs get a margin of their own in the swap stages and in the hold
# ECO's setup room: 100 ps, the least that release 1.2 (r28) gave into the partition's SRAMs (98.5 ps), where r31's
# layout gave 59.4 ps on one long select wire into u_store.g_bank[3].
ECO_SRAM_SETUP_MARGIN := 100
SRAM_MASTERS := $(MACROS)
export ECO_SRAM_SETUP_MARGIN SRAM_MASTERS

$(PART_DIR)/5_3_eco.odb: $(PART_DIR)/5_2_balance.odb $(FLOW_DIR)/eco_swap.tcl $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_repair_env) CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$< OUTPUT_DB=$@ SWAP_LIST=$(@D)/5_3_eco.swaps \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(openroad_tcl) $(FLOW_DIR)/eco_swap.tcl,$(@D)/logs/5_3_eco.log)
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ SWAP_LIST=$(@D)/5_3_eco.swaps APPLY_SWAPS=1 \
	  $(openroad_tcl) $(FLOW_DIR)/eco_swap.tcl,$(@D)/logs/5_3_eco_apply.log)
	cat $(@D)/reports/5_3_eco_swaps.rpt

# Hold and slew ECO on the routed partition, as at the engine (flow/eco_hold.tcl)
# The swaps cannot lengthen a scan hop whose hold the global-route repair left short: the partition of e3b6b66 read
# -23.2 ps at FF in sign-off on six hops between client lists' head registers, and eight cell pins over the 320 ps
# slew limit at SS.
# The margin covers what the ECO's own route and the edge swaps move: r31's sign-off read +4.4 ps at FF on a scan
# hop (u_drain.u_arbiter.above[12] to u_egress.entry[0]/SI) that this stage, at a margin of 5 ps, had not listed.
PART_ECO_HOLD_MARGIN := 8
part_eco_env = $(part_env) INPUT_DB=$(PART_DIR)/5_3_eco.odb OUTPUT_DB=$(PART_DIR)/5_4_hold.odb \
  ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=10 ECO_BUFFER=BUFx2_ASAP7_75t_R ECO_BUFFER_PS=10 \
  ECO_BUFFER_SETUP_PS=30 ECO_SLEW_LIMIT=290 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L
# The functional sessions take egress_ready's window as the engine delivers it (flow/partition_edge.sdc, below).
part_eco_sdc = $(if $(filter func,$(1)),$(FLOW_DIR)/partition_edge.sdc,constraints/tfe_partition_$(1).sdc)
part_eco_session = $(call logged,$(part_eco_env) ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) \
  SDC=$(call part_eco_sdc,$(2)) EDGE_READY_MAX_PS=$(EDGE_READY_MAX_PS) EDGE_READY_MIN_PS=$(EDGE_READY_MIN_PS) \
  CORNER_LIBS="$(call eco_corner_libs,$(3))" \
  $(openroad_tcl) $(FLOW_DIR)/eco_hold.tcl,$(PART_DIR)/logs/5_4_hold_$(1)_$(2)_$(3).log)

$(PART_DIR)/5_4_hold.odb: $(PART_DIR)/5_3_eco.odb $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/via_keepout.tcl $(FLOW_DIR)/route_rules.tcl \
    $(FLOW_DIR)/partition_edge.sdc
	rm -f $(PART_DIR)/5_4_hold.hold $(PART_DIR)/5_4_hold.room $(PART_DIR)/5_4_hold.slew
	$(call logged,$(part_eco_env) ECO_STEP=extract $(openroad_tcl) $(FLOW_DIR)/eco_hold.tcl,$(PART_DIR)/logs/5_4_hold_extract.log)
	$(foreach m,$(ECO_MODES),$(foreach c,slow fast typical,$(call part_eco_session,find,$(m),$(c));))
	touch $(PART_DIR)/5_4_hold.hold
	$(foreach m,$(ECO_MODES),$(call part_eco_session,room,$(m),slow);)
	$(call part_eco_session,slew,func,slow)
	test -f $(PART_DIR)/5_4_hold.slew
	$(call logged,$(part_eco_env) ECO_STEP=apply $(openroad_tcl) $(FLOW_DIR)/eco_hold.tcl,$(PART_DIR)/logs/5_4_hold_apply.log)
	grep -h "hold endpoints" $(PART_DIR)/logs/5_4_hold_find_*.log; grep -h "slew at SS" $(PART_DIR)/logs/5_4_hold_slew_*.log
	cat $(PART_DIR)/reports/5_4_hold_hold.rpt

# Threshold swaps for egress_ready's window as the engine delivers it
# The partition's input from the top's egress port has a budget of 0 to 472 ps (constraints), but the engine's
# port path reaches the partition's pin outside it. Flat timing counts the port's 424 ps from the mean of every
# register, the partitions' among them, and in r28 the pin arrived about 507 ps after the partition's reference
# register at SS without the engine's hold delay, and about 82 ps before it at FF. Inside the partition the pin
# reaches the egress registers over two gates and a fan-out of about 100 at both corners, and egress_valid and
# credit_return over less, so hold delay on those paths costs about 2.5 times as much setup at SS, and the window
# that the partition takes at the pin stays about 575 ps wide wherever the repair places it (r29). The repair
# stages make the egress logic fast for the late arrival (EDGE_READY_MAX_PS), and the hold ECO's functional
# sessions and these swaps add delay on the short paths alone for the early one (EDGE_READY_MIN_PS, r27's arrival
# less 15 ps for the layout to move). This swap stage closes what the routed wires leave. No wire moves here.
EDGE_READY_MAX_PS := 510
EDGE_READY_MIN_PS := -60
EDGE_ECO_HOLD_MARGIN := 5
$(PART_DIR)/5_5_edge.odb: $(PART_DIR)/5_4_hold.odb $(FLOW_DIR)/eco_swap.tcl $(FLOW_DIR)/partition_edge.sdc
	$(call logged,$(part_env) CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$< OUTPUT_DB=$@ SWAP_LIST=$(@D)/5_5_edge.swaps \
	  SDC=$(FLOW_DIR)/partition_edge.sdc EDGE_READY_MAX_PS=$(EDGE_READY_MAX_PS) EDGE_READY_MIN_PS=$(EDGE_READY_MIN_PS) \
	  ECO_HOLD_MARGIN=$(EDGE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(openroad_tcl) $(FLOW_DIR)/eco_swap.tcl,$(@D)/logs/5_5_edge.log)
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ SWAP_LIST=$(@D)/5_5_edge.swaps APPLY_SWAPS=1 \
	  $(openroad_tcl) $(FLOW_DIR)/eco_swap.tcl,$(@D)/logs/5_5_edge_apply.log)
	cat $(@D)/reports/5_5_edge_swaps.rpt

$(PART_DIR)/6_final.odb: $(PART_DIR)/5_5_edge.odb $(FLOW_DIR)/final.tcl
	$(call logged,$(part_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/final.tcl,$(@D)/logs/6_final.log)

# GDS
# The cells stay instances of the kit's own layouts. The SRAMs have no layout and stay empty.
$(PART_DIR)/6_final.gds: $(PART_DIR)/6_final.odb $(FLOW_DIR)/stream.py
	$(call logged,PLATFORM_DIR=$(PLATFORM_DIR) GDS_ALLOW_EMPTY='^fake(ram|regfile)' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design_def=$(PART_DIR)/6_final.def -rd top=tfe_partition \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@,$(@D)/logs/6_gds.log)

# Timing summaries at SS and FF, one corner a session: placed on estimated wires, routed on extracted ones
report_corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

$(PART_DIR)/reports/3_place_%_summary.rpt: $(PART_DIR)/3_place.odb $(FLOW_DIR)/report.tcl
	$(call logged,$(part_env) INPUT_DB=$< STAGE=3_place_$* CLOCK_TREE_BUILT=0 SPEF= \
	  CORNER_LIBS="$(call report_corner_libs,$*)" $(openroad_tcl) $(FLOW_DIR)/report.tcl,$(@D)/../logs/report_3_place_$*.log)

$(PART_DIR)/reports/6_final_%_summary.rpt: $(PART_DIR)/6_final.odb $(FLOW_DIR)/report.tcl
	$(call logged,$(part_env) INPUT_DB=$< STAGE=6_final_$* CLOCK_TREE_BUILT=1 SPEF=$(PART_DIR)/6_final.spef \
	  CORNER_LIBS="$(call report_corner_libs,$*)" $(openroad_tcl) $(FLOW_DIR)/report.tcl,$(@D)/../logs/report_6_final_$*.log)

# Abstract for the top
# One session a corner, so the fast view never carries the slow clock-to-output. TFE_TIMING_VIEWS makes the
# SDC leave the clock pin undriven, since a driver there would enter every arc of the view. The views come from
# the routed database with its extracted parasitics; PART_ABSTRACT_STAGE=3_place gives placement-level views
# for an early top.
PART_ABSTRACT_STAGE ?= 6_final
# The kit cells' own input slew limit at SS, which the views give every input pin
VIEW_INPUT_SLEW_PS := 320
abstract_source = $(PART_DIR)/$(PART_ABSTRACT_STAGE).odb
abstract_env = $(part_env) TFE_TIMING_VIEWS=1 INPUT_DB=$(abstract_source) VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) \
  SPEF=$(if $(filter 6_final,$(PART_ABSTRACT_STAGE)),$(PART_DIR)/6_final.spef,) \
  CLOCK_TREE_BUILT=$(if $(filter 3_place,$(PART_ABSTRACT_STAGE)),0,1)

partition-abstract: $(PART_DIR)/tfe_partition.lef $(foreach c,slow fast typical,$(PART_DIR)/tfe_partition_$(c).lib)

$(PART_DIR)/tfe_partition.lef $(PART_DIR)/tfe_partition_slow.lib $(PART_DIR)/tfe_partition_insertion.txt &: \
    $(abstract_source) $(FLOW_DIR)/abstract.tcl
	$(call logged,$(abstract_env) LEF=$(PART_DIR)/tfe_partition.lef LIB=$(PART_DIR)/tfe_partition_slow.lib \
	  CONSTANTS=$(PART_DIR)/tfe_partition_constants.txt INSERTION=$(PART_DIR)/tfe_partition_insertion.txt \
	  CORNER_LIBS="$(SLOW_LIBS)" \
	  $(openroad_tcl) $(FLOW_DIR)/abstract.tcl,$(PART_DIR)/logs/7_abstract_slow.log)

$(PART_DIR)/tfe_partition_fast.lib: $(abstract_source) $(FLOW_DIR)/abstract.tcl $(FAST_LIBS)
	$(call logged,$(abstract_env) LEF= CONSTANTS= LIB=$@ CORNER_LIBS="$(FAST_LIBS)" \
	  $(openroad_tcl) $(FLOW_DIR)/abstract.tcl,$(PART_DIR)/logs/7_abstract_fast.log)

$(PART_DIR)/tfe_partition_typical.lib: $(abstract_source) $(FLOW_DIR)/abstract.tcl $(TYPICAL_LIBS)
	$(call logged,$(abstract_env) LEF= CONSTANTS= LIB=$@ CORNER_LIBS="$(TYPICAL_LIBS)" \
	  $(openroad_tcl) $(FLOW_DIR)/abstract.tcl,$(PART_DIR)/logs/7_abstract_typical.log)

# Budget views for the engine's repair stages (flow/budget_views.py), with TOP_REPAIR_VIEWS=budget
# The arcs of the pins that match TOP_BUDGET_PINS move to the partition's port budget, counted from its mean register
# clock at the corner, so that the engine's placement, tree and global-route repair work those boundary paths to the
# budget and not only to what the partition itself needs. Sign-off, the ECOs and the own checks read the real views.
# The default moves the tick inputs alone: the spine's registers take their clock CLOCK_SPINE_LAG_PS behind the
# partitions' registers, which brings the stations' tick outputs that much later to the partitions, and the engine's
# own check, at the partition's real view, leaves them past their 424 ps budget. The other inputs' budgets are listed
# misses that the engine's repair cannot close (TOP_BUDGET_PINS='*' repairs every pin to its budget), and
# TOP_REPAIR_VIEWS=real repairs to the real views alone.
TOP_REPAIR_VIEWS ?= budget
TOP_BUDGET_PINS ?= tick_*
budget_pins = $(foreach pin,$(TOP_BUDGET_PINS),'$(pin)')
$(PART_DIR)/tfe_partition_insertion_fast.txt: $(abstract_source) $(FLOW_DIR)/partition_insertion.tcl $(PARTITION_SDC)
	$(call logged,$(part_env) TFE_TIMING_VIEWS=1 INPUT_DB=$(abstract_source) SPEF=$(PART_DIR)/6_final.spef INSERTION=$@ \
	  CORNER_LIBS="$(FAST_LIBS)" $(openroad_tcl) $(FLOW_DIR)/partition_insertion.tcl,$(PART_DIR)/logs/7_insertion_fast.log)

$(PART_DIR)/tfe_partition_budget_slow.lib: $(PART_DIR)/tfe_partition_slow.lib $(PART_DIR)/tfe_partition_insertion.txt \
    $(FLOW_DIR)/budget_views.py signoff/tfe_partition.toml
	python3 $(FLOW_DIR)/budget_views.py --view $< --out $@ --side setup --insertion $$(cat $(PART_DIR)/tfe_partition_insertion.txt) \
	  --pins $(budget_pins)

$(PART_DIR)/tfe_partition_budget_fast.lib: $(PART_DIR)/tfe_partition_fast.lib $(PART_DIR)/tfe_partition_insertion_fast.txt \
    $(FLOW_DIR)/budget_views.py signoff/tfe_partition.toml
	python3 $(FLOW_DIR)/budget_views.py --view $< --out $@ --side hold --insertion $$(cat $(PART_DIR)/tfe_partition_insertion_fast.txt) \
	  --pins $(budget_pins)

ifeq ($(TOP_REPAIR_VIEWS),budget)
budget_views = $(PART_DIR)/tfe_partition_budget_slow.lib $(PART_DIR)/tfe_partition_budget_fast.lib
top_budget_env = BLOCK_SLOW_LIBS=$(PART_DIR)/tfe_partition_budget_slow.lib BLOCK_FAST_LIBS=$(PART_DIR)/tfe_partition_budget_fast.lib
else ifeq ($(TOP_REPAIR_VIEWS),real)
budget_views =
top_budget_env =
else
$(error TOP_REPAIR_VIEWS is real or budget, not $(TOP_REPAIR_VIEWS))
endif

# Top
# The partition stays a black box in synthesis and enters the floorplan as its abstract.
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
TOP_PLACE_DENSITY ?= 0.60

$(TOP_DIR)/1_synth.v: $(ENGINE_RTL) $(PARTITION_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth_counts.py $(SLOW_LIBS)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call logged,$(call synth_env,tfe_engine,$(@D),$(ENGINE_RTL),tfe_partition,tfe_pair_station) \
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

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/legalize.tcl $(budget_views)
	$(call logged,$(top_env) $(top_budget_env) INPUT_DB=$< OUTPUT_DB=$@ STAGE=3_place \
	  $(openroad_tcl) $(FLOW_DIR)/place.tcl,$(@D)/logs/3_3_place.log)
	cat $(@D)/reports/3_place_summary.rpt

# Engine clock tree
# A designed trunk runs from the south-end port up the spine's centre line to the four pair taps. The spine's
# own registers hang below their pair's tap behind a delay line that matches the partitions' insertion delay.
top-tree: $(TOP_DIR)/4_1_tree.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(PART_DIR)/tfe_partition_typical.lib
top-reports: $(foreach s,3_place 6_final,$(foreach c,slow fast,$(TOP_DIR)/reports/$(s)_$(c)_summary.rpt))
CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
# One or two delay buffers a line at SS, about 19 ps at FF (flow/cts_top.tcl)
CLOCK_SPINE_LAG_PS := 36
CLOCK_TRUNK_SPAN := 150
CLOCK_TRUNK_OFFSET := 4
# Spacing of the trunk's non-default rule: a multiple of each layer's minimum spacing
CLOCK_TRUNK_SPACING := M2:M5 *2 M6:M7 *3
# The hold at the partitions' egress_ready pins is left to the hold ECO on extracted wires. A delay buffer there
# lengthens every path from the pin, the flat setup path into the egress registers among them, by about 29 ps at
# SS, and the repair margins of the tree and global-route stages (10 and 15 ps) exceed the pin's own slack.
top_repair_env = $(top_env) CORNERS="$(REPAIR_CORNERS)" HOLD_REPAIR_SKIP_PINS="u_part*/egress_ready"

$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/3_place.odb $(FLOW_DIR)/cts_top.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/clock_tree.tcl \
    $(PART_DIR)/tfe_partition_insertion.txt $(PART_DIR)/tfe_partition_slow.lib
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ BLOCK_INSERTION=$(PART_DIR)/tfe_partition_insertion.txt \
	  CLOCK_SPINE_LAG_PS=$(CLOCK_SPINE_LAG_PS) \
	  CLOCK_TRUNK_BUFFER=$(CLOCK_TRUNK_BUFFER) CLOCK_TRUNK_SPAN=$(CLOCK_TRUNK_SPAN) CLOCK_TRUNK_OFFSET=$(CLOCK_TRUNK_OFFSET) CLOCK_TRUNK_SPACING="$(CLOCK_TRUNK_SPACING)" \
	  $(openroad_tcl) $(FLOW_DIR)/cts_top.tcl,$(@D)/logs/4_1_tree.log)
	cat $(@D)/reports/4_1_tree_trunk.rpt
	$(call clock_picture,$(@D))

$(TOP_DIR)/4_2_scan.odb: $(TOP_DIR)/4_1_tree.odb $(FLOW_DIR)/scan_reorder.py
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ SCAN_CHAINS=4 SCAN_FIRST_PORT=96 \
	  CHAIN_REPORT=$(@D)/reports/scan_reorder.rpt \
	  $(openroad_python) $(FLOW_DIR)/scan_reorder.py,$(@D)/logs/4_2_scan.log)
	cat $(@D)/reports/scan_reorder.rpt

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_2_scan.odb $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/hold_skip.tcl $(PART_DIR)/tfe_partition_fast.lib $(FAST_LIBS) $(TYPICAL_LIBS) \
    $(PART_DIR)/tfe_partition_typical.lib $(budget_views)
	$(call logged,$(top_repair_env) $(top_budget_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/cts_repair.tcl,$(@D)/logs/4_cts.log)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/hold_skip.tcl $(budget_views)
	$(call logged,$(top_repair_env) $(top_budget_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/global_route.tcl,$(@D)/logs/5_1_grt.log)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/via_keepout.tcl
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/detail_route.tcl,$(@D)/logs/5_2_route.log)

# Clock wire ECO on the routed engine: tree buffer copies on long wires move halfway to their loads
$(TOP_DIR)/5_2_wires.odb: $(TOP_DIR)/5_2_route.odb $(FLOW_DIR)/eco_clock_wires.tcl $(FLOW_DIR)/route_rules.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/clock_tree.tcl
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ ECO_STEP=apply GATE_BALANCE=0 \
	  $(openroad_tcl) $(FLOW_DIR)/eco_clock_wires.tcl,$(@D)/logs/5_2_wires_apply.log)
	cat $(@D)/reports/5_2_wires.rpt

# Clock balance ECO
# The routed trunk's two sides are matched by threshold swaps of their branch, tap and delay-line buffers, which
# move no wire (flow/eco_clock.tcl). Each side's settings are timed at SS and FF in sessions of their own, the
# partitions counted with their own spread from a session on the routed partition, and the pair with the least
# skew at the worse corner wins, with the insertion at SS under TOP_CLOCK_INSERTION_PS, the specification's limit.
TOP_CLOCK_INSERTION_PS := 600
clock_eco_env = $(top_env) INPUT_DB=$(TOP_DIR)/5_2_wires.odb OUTPUT_DB=$(TOP_DIR)/5_2_clock.odb \
  ECO_CLOCK_INSERTION_PS=$(TOP_CLOCK_INSERTION_PS)
clock_eco_session = $(call logged,$(clock_eco_env) ECO_STEP=$(1) ECO_CORNER=$(2) CORNER_LIBS="$(call eco_corner_libs,$(2))" \
  CORNER_BLOCK_LIBS=$(PART_DIR)/tfe_partition_$(2).lib $(openroad_tcl) $(FLOW_DIR)/eco_clock.tcl,$(TOP_DIR)/logs/5_2_clock_$(1)_$(2).log)
clock_partition_session = $(call logged,$(clock_eco_env) ECO_STEP=partition ECO_CORNER=$(1) TFE_TIMING_VIEWS=1 \
  CORNER_LIBS="$(call eco_corner_libs,$(1))" CORNER_BLOCK_LIBS= PARTITION_DB=$(PART_DIR)/6_final.odb \
  PARTITION_SPEF=$(PART_DIR)/6_final.spef PARTITION_SDC=$(PARTITION_SDC) \
  $(openroad_tcl) $(FLOW_DIR)/eco_clock.tcl,$(TOP_DIR)/logs/5_2_clock_partition_$(1).log)

$(TOP_DIR)/5_2_clock.odb: $(TOP_DIR)/5_2_wires.odb $(FLOW_DIR)/eco_clock.tcl $(PART_DIR)/6_final.odb
	rm -f $(TOP_DIR)/5_2_clock.partition_* $(TOP_DIR)/5_2_clock.measure_*
	$(call logged,$(clock_eco_env) ECO_STEP=extract $(openroad_tcl) $(FLOW_DIR)/eco_clock.tcl,$(TOP_DIR)/logs/5_2_clock_extract.log)
	$(foreach c,slow fast,$(call clock_partition_session,$(c));)
	$(foreach c,slow fast,$(call clock_eco_session,measure,$(c));)
	$(call logged,$(clock_eco_env) ECO_STEP=apply $(openroad_tcl) $(FLOW_DIR)/eco_clock.tcl,$(TOP_DIR)/logs/5_2_clock_apply.log)
	$(foreach c,slow fast,$(call clock_eco_session,check,$(c));)
	cat $(TOP_DIR)/reports/5_2_clock.rpt

# Hold ECO
# The routed engine is timed in one session for each mode and corner, as sign-off times it, and every hold miss
# under the margin gets delay buffers ahead of its pin. A BUFx2 in RVT takes about 12 ps at FF and up to 30 ps at
# SS (r15), so the ECO counts 10 ps of hold and 30 ps of setup for each. The margin covers the router's changes
# to nearby wires. At the partitions' pins a buffer costs less: in r31 one ahead of u_part2/egress_ready took its
# setup from 40.1 ps (the ECO's room) to 15.7 ps in sign-off, 24.4 ps, while u_part3/egress_ready, with 39.7 ps of
# room, was left at +4.8 ps of hold, so the engine counts 25 ps.
ECO_MODES := func bist shift
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_BUFFER_SETUP_PS := 25
eco_corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
top_eco_env = $(top_env) INPUT_DB=$(TOP_DIR)/5_2_clock.odb OUTPUT_DB=$(TOP_DIR)/5_3_eco.odb \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=10 ECO_BUFFER=BUFx2_ASAP7_75t_R ECO_BUFFER_PS=10 \
  ECO_BUFFER_SETUP_PS=$(TOP_ECO_BUFFER_SETUP_PS) ECO_SLEW_LIMIT=290 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L
eco_block_lib = $(if $(filter fast,$(1)),$(PART_DIR)/tfe_partition_hold_fast.lib,$(PART_DIR)/tfe_partition_$(1).lib)
eco_session = $(call logged,$(top_eco_env) ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) \
  SDC=constraints/tfe_engine_$(2).sdc CORNER_LIBS="$(call eco_corner_libs,$(3))" \
  CORNER_BLOCK_LIBS=$(call eco_block_lib,$(3)) $(openroad_tcl) $(FLOW_DIR)/eco_hold.tcl,$(TOP_DIR)/logs/5_3_eco_$(1)_$(2)_$(3).log)
top-eco: $(TOP_DIR)/5_4_swap.odb

# Hold budgets of the spine inputs
# The partition's fast view asks only for the hold that the partition itself needs, a few ps under its port budget
# of 0 ps after its mean register clock. r28 delivered tick_payload[61] to u_part2 0.3 ps before that mean and
# cfg_valid to u_part3 6.2 ps before it (make check-port-budgets), so the hold ECO reads a fast view whose spine
# inputs hold to the budget. The inputs on the outer edge keep their own figures, since delay there lengthens
# their setup path in flat timing, and so does scan_in, whose hold misses its budget by up to 67 ps.
TOP_HOLD_BUDGET_PINS := tick_* cfg_* bist_* rst_n
$(PART_DIR)/tfe_partition_hold_fast.lib: $(PART_DIR)/tfe_partition_fast.lib $(PART_DIR)/tfe_partition_insertion_fast.txt \
    $(FLOW_DIR)/budget_views.py signoff/tfe_partition.toml
	python3 $(FLOW_DIR)/budget_views.py --view $< --out $@ --side hold --insertion $$(cat $(PART_DIR)/tfe_partition_insertion_fast.txt) \
	  --pins $(foreach pin,$(TOP_HOLD_BUDGET_PINS),'$(pin)')

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_clock.odb $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/legalize.tcl $(FLOW_DIR)/via_keepout.tcl $(FLOW_DIR)/route_rules.tcl \
    $(PART_DIR)/tfe_partition_hold_fast.lib
	rm -f $(TOP_DIR)/5_3_eco.hold $(TOP_DIR)/5_3_eco.room $(TOP_DIR)/5_3_eco.slew
	$(call logged,$(top_eco_env) ECO_STEP=extract $(openroad_tcl) $(FLOW_DIR)/eco_hold.tcl,$(TOP_DIR)/logs/5_3_eco_extract.log)
	$(foreach m,$(ECO_MODES),$(foreach c,slow fast typical,$(call eco_session,find,$(m),$(c));))
	touch $(TOP_DIR)/5_3_eco.hold
	$(foreach m,$(ECO_MODES),$(call eco_session,room,$(m),slow);)
	$(call eco_session,slew,func,slow)
	test -f $(TOP_DIR)/5_3_eco.slew
	$(call logged,$(top_eco_env) ECO_STEP=apply $(openroad_tcl) $(FLOW_DIR)/eco_hold.tcl,$(TOP_DIR)/logs/5_3_eco_apply.log)
	grep -h "hold endpoints" $(TOP_DIR)/logs/5_3_eco_find_*.log; grep -h "slew at SS" $(TOP_DIR)/logs/5_3_eco_slew_*.log
	cat $(TOP_DIR)/reports/5_3_eco_hold.rpt

# Threshold swaps after the hold ECO, as in the partition
# Spine paths between the south and north pairs see the trunk's routed imbalance: r16 read -32.9 ps at SS after
# detailed route, from u_core_reset in pair 0 to cfg_overflow_clear in pair 2, against +7.1 ps at global route.
$(TOP_DIR)/5_4_swap.odb: $(TOP_DIR)/5_3_eco.odb $(FLOW_DIR)/eco_swap.tcl
	$(call logged,$(top_repair_env) INPUT_DB=$< OUTPUT_DB=$@ SWAP_LIST=$(@D)/5_4_swap.swaps \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(openroad_tcl) $(FLOW_DIR)/eco_swap.tcl,$(@D)/logs/5_4_swap.log)
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ SWAP_LIST=$(@D)/5_4_swap.swaps APPLY_SWAPS=1 \
	  $(openroad_tcl) $(FLOW_DIR)/eco_swap.tcl,$(@D)/logs/5_4_swap_apply.log)
	cat $(@D)/reports/5_4_swap_swaps.rpt

# Pictures of the routed levels for the run record (make route-pictures RUN=rNN writes runs/rNN_*_route.png)
.PHONY: route-pictures
# It draws what is built and builds nothing.
route-pictures:
	@test -n "$(RUN)" || { echo "route-pictures: give RUN=rNN"; exit 1; }
	@test -f $(PART_DIR)/6_final.odb -a -f $(TOP_DIR)/6_final.odb || { echo "route-pictures: a level is not routed"; exit 1; }
	QT_QPA_PLATFORM=offscreen INPUT_DB=$(PART_DIR)/6_final.odb PICTURE=runs/$(RUN)_partition_route.png PICTURE_WIDTH=1600 \
	  $(openroad_tcl) $(FLOW_DIR)/route_picture.tcl
	QT_QPA_PLATFORM=offscreen INPUT_DB=$(TOP_DIR)/6_final.odb PICTURE=runs/$(RUN)_engine_route.png PICTURE_WIDTH=1600 \
	  $(openroad_tcl) $(FLOW_DIR)/route_picture.tcl

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_4_swap.odb $(FLOW_DIR)/final.tcl
	$(call logged,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ \
	  $(openroad_tcl) $(FLOW_DIR)/final.tcl,$(@D)/logs/6_final.log)

# The partitions' instances take the routed partition's own GDS.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(FLOW_DIR)/stream.py $(PART_DIR)/6_final.gds
	$(call logged,PLATFORM_DIR=$(PLATFORM_DIR) GDS_ALLOW_EMPTY='^fake(ram|regfile)' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design_def=$(TOP_DIR)/6_final.def -rd top=tfe_engine \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PART_DIR)/tfe_partition.lef" \
	  -rd gds="$(CELL_GDS) $(PART_DIR)/6_final.gds" -rd out=$@,$(@D)/logs/6_gds.log)

$(TOP_DIR)/reports/3_place_%_summary.rpt: $(TOP_DIR)/3_place.odb $(FLOW_DIR)/report.tcl
	$(call logged,$(top_env) INPUT_DB=$< STAGE=3_place_$* CLOCK_TREE_BUILT=0 SPEF= \
	  CORNER_LIBS="$(call report_corner_libs,$*)" CORNER_BLOCK_LIBS=$(PART_DIR)/tfe_partition_$*.lib \
	  $(openroad_tcl) $(FLOW_DIR)/report.tcl,$(@D)/../logs/report_3_place_$*.log)

$(TOP_DIR)/reports/6_final_%_summary.rpt: $(TOP_DIR)/6_final.odb $(FLOW_DIR)/report.tcl
	$(call logged,$(top_env) INPUT_DB=$< STAGE=6_final_$* CLOCK_TREE_BUILT=1 SPEF=$(TOP_DIR)/6_final.spef \
	  CORNER_LIBS="$(call report_corner_libs,$*)" CORNER_BLOCK_LIBS=$(PART_DIR)/tfe_partition_$*.lib \
	  $(openroad_tcl) $(FLOW_DIR)/report.tcl,$(@D)/../logs/report_6_final_$*.log)

# Hand-off views
# GDS, LEF, Liberty, netlist, parasitics and constraints of both levels, gathered in one folder.
VIEWS_DIR := $(BUILD_DIR)/views
SDC_MODES := func bist shift
views: $(PART_DIR)/6_final.gds $(TOP_DIR)/6_final.gds partition-abstract $(BUILD_DIR)/scan_chains.rpt
	@mkdir -p $(VIEWS_DIR)
	cp $(PART_DIR)/6_final.gds $(VIEWS_DIR)/tfe_partition.gds
	cp $(PART_DIR)/tfe_partition.lef $(VIEWS_DIR)/
	cp $(foreach c,slow fast typical,$(PART_DIR)/tfe_partition_$(c).lib) $(VIEWS_DIR)/
	cp $(PART_DIR)/6_final.v $(VIEWS_DIR)/tfe_partition.v
	cp $(PART_DIR)/6_final.spef $(VIEWS_DIR)/tfe_partition.spef
	cp $(TOP_DIR)/6_final.gds $(VIEWS_DIR)/tfe_engine.gds
	cp $(TOP_DIR)/6_final.v $(VIEWS_DIR)/tfe_engine.v
	cp $(TOP_DIR)/6_final.spef $(VIEWS_DIR)/tfe_engine.spef
	cp $(foreach m,$(SDC_MODES),constraints/tfe_partition_$(m).sdc constraints/tfe_engine_$(m).sdc) $(VIEWS_DIR)/
	cp $(BUILD_DIR)/scan_chains.rpt $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)

# All 100 chains, held to 10% of each other
$(BUILD_DIR)/scan_chains.rpt: $(PART_DIR)/3_2_scan.odb $(TOP_DIR)/3_2_scan.odb $(FLOW_DIR)/scan_report.py
	$(PYTHON) $(FLOW_DIR)/scan_report.py $(PART_DIR)/reports/scan_chains.rpt $(TOP_DIR)/reports/scan_chains.rpt $@

# CI guards
# flow-check-demo breaks copies of the partition's SDC and floorplan in four ways (a constraint that matches
# nothing, an unconstrained endpoint, overlapping macros, a cell off the supply rails) and passes only if
# each stops its stage.
flow-check-demo: $(PART_DIR)/2_floorplan.odb
	PART_DIR=$(PART_DIR) PARTITION_SDC=$(PARTITION_SDC) QT_QPA_PLATFORM=offscreen tests/flow_guards.sh
