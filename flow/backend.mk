# ----------------------------------------------------------------------------
# backend.mk: scan chains, clock trees, routing, ECO and GDS
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
FLOW_DIR       ?= $(abspath build/flow)
PLATFORM_DIR   ?= $(abspath build/platform/asap7)
NUM_CORES      ?= 8
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BACKEND_LOGS    := $(FLOW_DIR)/logs
BACKEND_REPORTS := $(FLOW_DIR)/reports
PLACE_DB        ?= $(FLOW_DIR)/3_place.odb
SCAN_CHAIN_FILE ?= $(FLOW_DIR)/scan_chains.txt
KMB_SDC         ?= $(abspath constraints/kmb.sdc)
# Constraint mode of the tree, route and ECO stages: func and capture in one
# session (test_mode free, scan_en low). Until the eleventh pass these stages
# timed func alone, and the capture paths through the SRAM read bypass were
# first timed by the sign-off run (-42.2 ps at SS on weak cells). The scan
# stitch reads the flow mode and the tree's shift step the shift mode, each
# set in its own script.
REPAIR_MODE     ?= repair

# ----------------------------------------------------------------------------
# Settings by stage (times in ps)
# ----------------------------------------------------------------------------

# Clock tree and repair
CTS_APPLY_NDR           ?= none
CTS_CLUSTER_SIZE        ?=
CTS_CLUSTER_DIAMETER    ?=
CTS_BALANCE_PS          ?= 10
CTS_LEAF_PERCENTILE     ?= 97
CTS_LEAF_ROUNDS         ?= 6
CTS_GATE_ROUNDS         ?= 12
CTS_LEAF_STEP_PS        ?= 14
GRT_LEAF_PERCENTILE     ?= 50
# Leaf rebalance on the global routes: on the third pass's tree four rounds
# left the spread at 398 to 450 ps (from 398 to 453 ps) and worsened setup
# TNS, and its repeated full routes left the later incremental route
# congested (GRT-0116), so it is off
GRT_LEAF_ROUNDS         ?= 0
GRT_LEAF_FINE_PS        ?= 3
SETUP_SLACK_MARGIN      ?= 0
HOLD_SLACK_MARGIN       ?= 10
HOLD_MAX_BUFFER_PERCENT ?= 40
PORT_HOLD_MARGIN        ?= 25
REPAIR_TNS_PERCENT      ?= 100
# Setup repair on the global routes takes the worst 20% of the failing
# endpoints and aims at zero. On the sixth pass's tree, every endpoint with
# a 20 ps margin ended its repair at -68.5 ps against -51.5 ps, and at
# -84.8 ps against -67.3 ps once rerouted (run record "Seventh pass",
# section 2).
GRT_REPAIR_TNS_PERCENT  ?= 20
GRT_SETUP_MARGIN        ?= 0
# A second setup repair on the global routes when rerouting the first one's
# changes loses more than GRT_REROUTE_LOSS_PS (flow/route.tcl)
GRT_SETUP_ROUNDS        ?= 2
GRT_REROUTE_LOSS_PS     ?= 10
# A last route of every net with resistance-aware layer assignment
# (flow/route.tcl): off, since it cost 89 ps of setup on the sixth pass
GRT_RESISTANCE_AWARE    ?= 0

# Routing. At 0.25 the first global route of the ninth pass (61.1% starting
# utilization) was still in its 40th extra iteration against overflow after
# 35 minutes; at 0.15 it converged in 7 with 32.7% of the tracks used. On
# the thirteenth pass's tree, the nets of the 300 worst paths ran 1.67 times
# their pin boxes at 0.15, since nets that cross the top row of SRAMs have
# only M6 across them and went round; the first route read -298.7 ps (TNS
# -266.5 ns) at 0.15 and -236.8 ps (TNS -91.0 ns) at 0.05 (SS alone, before
# repair; run record "Fourteenth complete pass").
ROUTE_LAYER_ADJUSTMENT       ?= 0.05
ROUTE_LAYER_ADJUSTMENTS      ?=
DETAILED_ROUTE_END_ITERATION ?= 64

# ECO round
ECO_SETUP_PASSES    ?= 10
ECO_HOLD_PASSES     ?= 3
ECO_HOLD_MARGIN     ?= 5
ECO_HOLD_PORT_MARGIN ?= 5
ECO_HOLD_SETUP_ROOM ?= 40
ECO_SWAP_HOLD_ROOM  ?= 10
ECO_SLVT_SHARE      ?= 24
# Sizing by trial, one drive step a pass, kept where TNS gains and WNS does
# not lose: on the eleventh pass's routed database 10 cells kept of 238
# tried took TNS from -316.2 ps to -38.1 ps after the swaps, and the round
# ended at -18.0 ps (TNS -153.4 ps) against -18.7 ps (-330.9 ps) without it
ECO_SIZE_PASSES     ?= 4
ECO_SIZE_ENDPOINTS  ?= 100
ECO_SLEW_GROUP      ?= 24
# Clock leaves whose flops see more clock-pin slew at SS than this move
# their driver to the middle of the flops; 0 for none. At 58 ps the tenth
# pass kept a leaf at 65.0 ps at TT on sign-off's extraction
ECO_CLOCK_SLEW_PS   ?= 50
# Buffers ahead of the clock pin of each match-queue entry gate, about 14 ps
# each at SS, so that the entries capture later; 0 for none
ECO_ENTRY_DELAY_BUFFERS ?= 0
# Repeaters halfway along the long wires of the failing paths (flow/eco.tcl):
# a load that takes ECO_REPEATER_PS of wire at least ECO_REPEATER_UM from
# its driver, on the worst paths of ECO_REPEATER_ENDPOINTS endpoints; 0 ps
# for none. On the sixth pass's routed database, 29 repeaters took the
# round from -66.8 ps (TNS -9.58 ns) to -45.4 ps (TNS -1.50 ns). Off, with
# the two setup edits below, since their new wires detour in the denser
# layout of the rate mend (see ECO_CELL_EDITS).
ECO_REPEATER_PS        ?= 0
ECO_REPEATER_UM        ?= 40
ECO_REPEATER_ENDPOINTS ?= 1000
# A buffer beside a gate that drives one load over ECO_DRIVER_FF of wire and
# takes ECO_DRIVER_PS, on the same paths; 0 fF leaves the rule off
ECO_DRIVER_FF          ?= 0
ECO_DRIVER_PS          ?= 40
# The resizer's own setup repair on the routed timing: -69.1 ps to -17.9 ps
# by the round's own timing on the third pass's database (138 cells upsized,
# 7 cloned, 210 pin swaps), then -59.8 ps once every net was routed again and
# -60.2 ps with only the changed nets routed again (run record "Incremental
# reroute of the ECO round"). The resizer judges its changed nets without
# their wires (EST-0027).
ECO_REPAIR_TIMING   ?= 0
ECO_REPAIR_PASSES   ?= 500
# The resizer's estimate of the nets that it changes (flow/eco.tcl): 0 for
# none (wire load models, no wire), 1 for the placement estimate; and with
# ECO_REPAIR_BUFFERING at 0, sizing and pin swaps only. On the sixth pass's
# routed database (-85.6 ps) one round gave -69.9 ps with no estimate and
# every move, -81.7 ps with the estimate and every move (58 buffers, one of
# them 27 ps on the worst path), and -66.8 ps (TNS -9.58 ns against -12.65
# ns) with the estimate and sizing only. A second round with buffering
# stopped in repair_timing with RSZ-0074 (no tree from the first round's
# global routes of a net), and one with sizing only lost 9 ps. Run record
# "Repair of the routed sixth pass".
ECO_REPAIR_ESTIMATE  ?= 1
ECO_REPAIR_BUFFERING ?= 0
# Detailed routing runs of the changed nets. Kept wires that end on a GCell
# line inside a pin are routed again from the start, so a second run serves
# only a pin that the router still names without access (DRT-1231). The
# round stops after the last run.
ECO_ROUTE_ATTEMPTS  ?= 2
# On the ninth pass the round's setup edits (185 repeaters, 39 driver
# buffers, 412 resized cells) took 2,264 nets into the incremental reroute of
# a congested layout, whose detours (up to 64 fF on one net) read -641.9 ps
# against -152.0 ps before the round. The round keeps the edits that the
# slew and clock-pin limits need (slew buffers, leaf drivers moved) and hold
# buffers, besides the threshold-flavor swaps, and leaves setup to the swaps.
ECO_CELL_EDITS      ?= 1
# Leaf delay buffers after routing moved about 1,250 cells on the second
# pass's database, and the reroute then stopped on pins without access
# (DRT-1231): off by default
ECO_CLOCK_BALANCE   ?= 0
# A flop farther than this from the middle of a slow leaf's flops moves to
# the nearest leaf under the same gate (flow/eco.tcl): 0 turns it off, and
# only the third round sets it
ECO_CLOCK_OUTLIER_UM ?= 0

# Reports
CLOCK_DB             ?= $(FLOW_DIR)/4_cts.odb
CLOCK_SKEW_TARGET_PS ?= 30
SCAN_SIM_DB          ?= $(FLOW_DIR)/6_final.odb
SCAN_SIM_CORNER      ?= none

BACKEND_ENV = KMB_MODE=$(REPAIR_MODE) FLOW_DIR=$(FLOW_DIR) REPORTS_DIR=$(BACKEND_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) KMB_SDC=$(KMB_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	CTS_APPLY_NDR=$(CTS_APPLY_NDR) CTS_BALANCE_PS=$(CTS_BALANCE_PS) \
	CTS_CLUSTER_SIZE='$(CTS_CLUSTER_SIZE)' CTS_CLUSTER_DIAMETER='$(CTS_CLUSTER_DIAMETER)' \
	CTS_LEAF_PERCENTILE=$(CTS_LEAF_PERCENTILE) CTS_LEAF_ROUNDS=$(CTS_LEAF_ROUNDS) CTS_GATE_ROUNDS=$(CTS_GATE_ROUNDS) CTS_LEAF_STEP_PS=$(CTS_LEAF_STEP_PS) \
	GRT_LEAF_PERCENTILE=$(GRT_LEAF_PERCENTILE) GRT_LEAF_ROUNDS=$(GRT_LEAF_ROUNDS) GRT_LEAF_FINE_PS=$(GRT_LEAF_FINE_PS) \
	SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	HOLD_MAX_BUFFER_PERCENT=$(HOLD_MAX_BUFFER_PERCENT) REPAIR_TNS_PERCENT=$(REPAIR_TNS_PERCENT) GRT_REPAIR_TNS_PERCENT=$(GRT_REPAIR_TNS_PERCENT) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_SETUP_ROUNDS=$(GRT_SETUP_ROUNDS) GRT_REROUTE_LOSS_PS=$(GRT_REROUTE_LOSS_PS) GRT_RESISTANCE_AWARE=$(GRT_RESISTANCE_AWARE) \
	PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT) ROUTE_LAYER_ADJUSTMENTS='$(ROUTE_LAYER_ADJUSTMENTS)' \
	DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
	ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_HOLD_PASSES=$(ECO_HOLD_PASSES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_PORT_MARGIN=$(ECO_HOLD_PORT_MARGIN) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) ECO_SWAP_HOLD_ROOM=$(ECO_SWAP_HOLD_ROOM) \
	ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE) \
	ECO_SIZE_PASSES=$(ECO_SIZE_PASSES) ECO_SIZE_ENDPOINTS=$(ECO_SIZE_ENDPOINTS) ECO_SLEW_GROUP=$(ECO_SLEW_GROUP) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_CLOCK_OUTLIER_UM=$(ECO_CLOCK_OUTLIER_UM) ECO_ENTRY_DELAY_BUFFERS=$(ECO_ENTRY_DELAY_BUFFERS) \
	ECO_REPEATER_PS=$(ECO_REPEATER_PS) ECO_REPEATER_UM=$(ECO_REPEATER_UM) ECO_REPEATER_ENDPOINTS=$(ECO_REPEATER_ENDPOINTS) \
	ECO_DRIVER_FF=$(ECO_DRIVER_FF) ECO_DRIVER_PS=$(ECO_DRIVER_PS) \
	ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_CELL_EDITS=$(ECO_CELL_EDITS) \
	ECO_REPAIR_TIMING=$(ECO_REPAIR_TIMING) ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES) \
	ECO_REPAIR_ESTIMATE=$(ECO_REPAIR_ESTIMATE) ECO_REPAIR_BUFFERING=$(ECO_REPAIR_BUFFERING)
BACKEND_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Each stage reads the previous stage's database, so any one can be rerun
define backend_stage
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	set -o pipefail; $(BACKEND_ENV) $(1) $(BACKEND_OPENROAD) $(2) 2>&1 | tee $(BACKEND_LOGS)/$(3).log
endef

.PHONY: stitch cts route final eco gds scan-sim clock-report

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch: $(FLOW_DIR)/3_scan.odb

$(FLOW_DIR)/3_scan.odb: $(PLACE_DB) flow/scan_stitch.tcl
	$(call backend_stage,STITCH_INPUT=$< STITCH_OUTPUT=$@ SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE),flow/scan_stitch.tcl,3_scan)

# ----------------------------------------------------------------------------
# Clock trees: the trees with functional repair, then shift hold
# ----------------------------------------------------------------------------

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_scan.odb flow/cts.tcl flow/clock_balance.tcl
	$(call backend_stage,CTS_STEP=tree CTS_INPUT=$< CTS_OUTPUT=$@,flow/cts.tcl,4_1_cts)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_cts.odb
	$(call backend_stage,CTS_STEP=shift CTS_INPUT=$< CTS_OUTPUT=$@,flow/cts.tcl,4_2_cts_shift)

# ----------------------------------------------------------------------------
# Routing and the final database
# ----------------------------------------------------------------------------

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/clock_balance.tcl
	$(call backend_stage,ROUTE_STEP=global ROUTE_INPUT=$< ROUTE_OUTPUT=$@,flow/route.tcl,5_1_grt)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb
	$(call backend_stage,ROUTE_STEP=detail ROUTE_INPUT=$< ROUTE_OUTPUT=$@,flow/route.tcl,5_2_route)

# The final database is the routed one after three scripted repair rounds
# (flow/eco.tcl), each of which writes its database, DEF, netlist and
# extraction; the third edits clock pins and hold only. The first round starts from the router's extraction. The
# second starts from the first round's and adds a repeater halfway along
# each wire of ECO2_REPEATER_PS or more on the failing paths, and a buffer
# beside each gate of those paths that drives one load over ECO2_DRIVER_FF
# of wire. A third round with that buffer rule on the twelfth pass's final
# database buffered the XNOR2x2 of its worst path (12.9 fF) and took setup
# from -35.3 ps to -13.0 ps, hold +5.0 ps, with no router violation. On
# the twelfth pass the first round left lane (-1, 0)'s pending count at
# -54.3 ps behind 38 fF of wire from a BUFx24 to an OA222 input (run record
# "Twelfth complete pass", section 9). A second round on the sixth pass with the
# resizer's repair took setup from -66.8 ps to -76.0 ps, because its 24
# resized cells and the reroute of their nets lost more than they gained.
final eco: $(FLOW_DIR)/6_final.odb

ECO_INPUT        ?= $(FLOW_DIR)/5_route.odb
ECO_SPEF         ?= $(basename $(ECO_INPUT)).spef
ECO2_REPEATER_PS ?= 50
ECO2_DRIVER_FF   ?= 10

$(FLOW_DIR)/6_eco1.odb: $(ECO_INPUT) flow/eco.tcl flow/clock_balance.tcl
	$(call backend_stage,ECO_NAME=6_eco ECO_INPUT=$(ECO_INPUT) ECO_SPEF=$(ECO_SPEF) ECO_OUTPUT=$@ \
	  ECO_LOG=$(BACKEND_LOGS)/6_eco.log,flow/eco.tcl,6_eco)

$(FLOW_DIR)/6_eco2.odb: $(FLOW_DIR)/6_eco1.odb
	$(call backend_stage,ECO_NAME=6_eco2 ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/6_eco1.spef ECO_OUTPUT=$@ \
	  ECO_LOG=$(BACKEND_LOGS)/6_eco2.log ECO_REPEATER_PS=$(ECO2_REPEATER_PS) ECO_DRIVER_FF=$(ECO2_DRIVER_FF),flow/eco.tcl,6_eco2)

# The third round edits clock pins and hold only: a flop far from the rest
# of a slow leaf moves to the nearest leaf under the same gate, and the
# leaf drivers move to the middle of their flops. On the fifteenth pass the
# second round left one FIFO output register 111 um from the other flops
# of its leaf, at 96.5 ps of clock-pin slew at TT in the sign-off run.
ECO3_OUTLIER_UM ?= 40

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_eco2.odb
	$(call backend_stage,ECO_NAME=6_eco3 ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/6_eco2.spef ECO_OUTPUT=$@ \
	  ECO_LOG=$(BACKEND_LOGS)/6_eco3.log ECO_SETUP_PASSES=0 ECO_SIZE_PASSES=0 ECO_CLOCK_OUTLIER_UM=$(ECO3_OUTLIER_UM),flow/eco.tcl,6_eco3)

# ----------------------------------------------------------------------------
# GDS by KLayout from the final DEF
# ----------------------------------------------------------------------------

BACKEND_FLAVORS := L R SL
BACKEND_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,$(BACKEND_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
BACKEND_GDS = $(foreach flavor,$(BACKEND_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BACKEND_LEFS) --reference-dir $(FLOW_DIR)

gds: $(FLOW_DIR)/6_final.gds

# The SRAM is an abstract with no layout
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kmb \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd 'in_files=$(BACKEND_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BACKEND_LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Scan shift simulation and clock report
# ----------------------------------------------------------------------------

scan-sim: $(SCAN_SIM_DB) $(SCAN_CHAIN_FILE)
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) KMB_SDC=$(KMB_SDC) FLOW_HOME=$(FLOW_HOME) \
	  scripts/scan_shift_sim.sh --db $(SCAN_SIM_DB) --chains $(SCAN_CHAIN_FILE) --corner $(SCAN_SIM_CORNER)

# Both corners are reported before a miss fails the target
clock-report: $(CLOCK_DB)
	@mkdir -p $(BACKEND_LOGS)
	status=0; for corner in ss ff; do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SKEW_TARGET_PS=$(CLOCK_SKEW_TARGET_PS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) KMB_SDC=$(KMB_SDC) $(BACKEND_OPENROAD) scripts/clock_report.tcl \
	    > $(BACKEND_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep '^clock_report' $(BACKEND_LOGS)/clock_report_$$corner.log || status=1; \
	done; exit $$status
