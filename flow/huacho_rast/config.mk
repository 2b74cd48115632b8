export PLATFORM = asap7
export DESIGN_NAME = huacho_rast
export DESIGN_NICKNAME = huacho_rast

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
export TOP_SCRIPTS

# INPUTS
TOP_RTL_FILES ?= $(PROJECT_ROOT)/rtl/rast_pkg.sv \
                 $(filter-out %/rast_pkg.sv %/rast_walker.sv %/rast_clock_gate.sv, \
                   $(sort $(wildcard $(PROJECT_ROOT)/rtl/rast_*.sv))) \
                 $(PROJECT_ROOT)/rtl/huacho_rast.sv \
                 $(PROJECT_ROOT)/flow/cells/rast_clock_gate.v
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/huacho_rast_flow.sdc
export TOP_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/huacho_rast_func.sdc

# WALKER MACRO
WALKER_VIEWS ?= $(PROJECT_ROOT)/build/flow/rast_walker/views
export WALKER_LEF ?= $(WALKER_VIEWS)/rast_walker.lef
export WALKER_SLOW_LIB ?= $(WALKER_VIEWS)/rast_walker_ss.lib
export WALKER_FAST_LIB ?= $(WALKER_VIEWS)/rast_walker_ff.lib
export ADDITIONAL_LEFS = $(WALKER_LEF)
export ADDITIONAL_LIBS = $(WALKER_SLOW_LIB)
WALKER_GDS ?= $(PROJECT_ROOT)/build/flow/rast_walker/results/asap7/rast_walker/base/6_final.gds
export ADDITIONAL_GDS = $(WALKER_GDS)
export SYNTH_BLACKBOXES = rast_walker

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WALKER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WALKER_FAST_LIB)

# FLOORPLAN
# The spine, foot and die are derived in top_floorplan.tcl from the walker
# abstract, the netlist and these shares and margins.
export TOP_NOTCH_WIDTH = 100
export TOP_NORTH_CHANNEL = 2
export TOP_UTILIZATION = 0.5
# Cell area that the foot gains after synthesis, with the flip-flops at their
# scan twins, from placement repair, the tree and the hold repair of both the
# tree and the routed top. Run M's top grew by 32% from synthesis to its final
# database; the tree stage alone gave 22% on run P and 19% on run Q.
export TOP_FOOT_GROWTH = 0.32
export TOP_SPINE_TRACK_SHARE = 0.75
export TOP_RETURN_PINS = quad_* credit idle
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 0.54

export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# POWER GRID
export TOP_PDN_M5_WIDTH = 0.12
export TOP_PDN_M5_PITCH = 5.4
export TOP_PDN_M6_WIDTH = 0.288
export TOP_PDN_M6_PITCH = 5.4
export TOP_PDN_M7_WIDTH = 0.544
export TOP_PDN_M7_PITCH = 10.8
export TOP_PDN_MESH_WIDTH = 1.6
export TOP_PDN_MESH_PITCH = 21.6

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_post_global_place.tcl
export TOP_FENCE_DENSITY = 0.5
# The resizer puts repeaters of the long spine wires on their straight line,
# which can cross a walker. The nearest rows are then the spine's, up to a
# walker's width away, beyond the legalizer's default reach of 27 um.
export TOP_DETAIL_PLACEMENT_ARGS = -max_displacement {110 30}
export DETAIL_PLACEMENT_ARGS = $(TOP_DETAIL_PLACEMENT_ARGS)
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
# The scan stitch groups each clock branch's flops as the tree builder's
# sink clustering does. It clusters by the buffer's maximum load, which gave
# 16.8 and 17.9 sinks a leaf buffer on the large taps of runs P and Q, and the
# diameter (um) is the builder's default.
export TOP_SCAN_CLUSTER_SIZE = 16
export TOP_SCAN_CLUSTER_DIAMETER = 50

# CLOCK TREE
# The trunk from clk to the walker pins and to the register taps is built
# in top_clock_trunk.tcl. The tree builder then makes the trees below the
# taps alone, and top_cts.tcl delays each tap to the walkers' registers
# before timing repair.
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_rc.tcl
export TOP_CLOCK_PORT = clk
export TOP_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
# On the trunk's extracted wire (top_rc.tcl) a BUFx16f stage every 150 um is
# fastest: the walker pins came to 385.5 ps at SS on run R's placement,
# against 408.6 ps at 300 um, 387.0 at 200 and 391.3 at 120. Inverters
# (INVx8 to INVx13) and BUFx24 were slower at every spacing tried.
export TOP_CLOCK_REPEATER_SPACING = 150
# M4 keeps its minimum width: the trunk drops from M5 through M4 to each
# buffer's pin, and where the router narrowed a 0.12 um M4 wire there it left
# Rect Only shapes (M4 is a rect-only layer) that no later pass moved, on six
# trunk nets of run I's detailed route. top_route.tcl applies these widths to
# a database whose rule was made with others.
export TOP_CLOCK_TRUNK_WIDTHS = M4 0.024 M5 0.12 M6 0.16 M7 0.16
export TOP_CLOCK_TRUNK_SPACINGS = M4 0.072 M5 0.072 M6 0.072 M7 0.072
# Clock nets above the leaf buffers route on M6 and M7, so that every vertical
# trunk run takes M7 and every horizontal one M6. With M4 to M7 the global
# route of run R put 1,014 um of the trunk on minimum-width M4 and left rows
# free to take M5 or M7, which parts the walker pins by up to 19 ps. The
# leaf nets keep the signal layers.
export TOP_CLOCK_LAYERS = M6-M7
# The taps' delay cells are the walker tree's own buffer, so that the top's
# registers and the walkers' keep together from the slow corner to the fast.
export TOP_CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_DELAY_STEP = 14
export TOP_CLOCK_GATE_CELLS = ICG*
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl
export TOP_REPAIR_SDC = $(PROJECT_ROOT)/constraints/huacho_rast_flow.sdc
# Buffers that the repair after the tree may add, in percent of the instances.
export TOP_REPAIR_MAX_BUFFER_PERCENT = 35

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt.tcl
# Capacity taken off each layer for global routing (top_grt.tcl), in place of
# the platform's 0.25 on all. With 0.25, run I's global route put 43% of M3's
# tracks to use against 23% of M5 and 6% of M7, the spine's long vertical nets
# on M3 among the cells' pins, and its detailed route began with 22,491
# violations. More is taken off M3 so that long nets climb: run L, with these
# values, put 20% less demand on M3 and had no overflow (0.45 on M2 and M3,
# run J, overflowed where the spine meets the foot).
export TOP_GRT_LAYER_ADJUSTMENTS = M2 0.3 M3 0.4 M4 0.2 M5 0.1 M6 0.1 M7 0.1
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route.tcl
# Passes 0 to 4 took 2 h 48 min in run L (20,496 violations after pass 0,
# 98 after pass 4). Its pass 5, the first "guides tiles" pass, ran on one
# thread for most of its 2 h 48 min, the other 13 idle, and left 40. The
# router runs passes 0 to the number given (run L, given 6, began a pass 6),
# so routing stops after pass 4, and what remains goes to the ECO stage,
# which routes those nets again.
export DETAILED_ROUTE_END_ITERATION = 4
# Antenna repair runs in the ECO stage, after its own detailed route: here
# each repair would start a whole detailed route of the top again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Global routing runs without the trunk's wide-wire rule (see top_grt.tcl), so
# its parasitics give the trunk its minimum-width resistance. The extraction
# does the same (top_rc.tcl), so timing is repaired on them before detailed
# routing. On run S's global route the worst setup paths were an input port
# through a BUFx3 driving 29 loads (200 ps), which the repair after the tree
# had left on placement parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# ECO
# Repair on the routed database, on extracted parasitics (top_eco.tcl): clock taps whose latest register at the slow
# corner comes after TOP_ECO_CLOCK_TARGET (ps) lose delay cells, 7 ps inside the specification's 595 ps for the
# difference that routing the top again makes; switching ports get a buffer; slew and capacitance are repaired with
# TOP_ECO_SLEW_MARGIN percent in hand, and setup with TOP_ECO_SETUP_MARGIN ps, since the repair reads new nets
# without wires; hold with TOP_ECO_HOLD_MARGIN ps. Endpoints that repair_timing leaves under the hold margin get a
# delay cell each, up to three rounds, where setup slack is at least TOP_ECO_DELAY_SETUP ps (the cell gives about
# 20 ps at the slow corner; run T's ECO left two endpoints at -8.6 ps hold at the fast corner with 34 and 57 ps of
# setup, which a rule of three steps, 60 ps, refused). It starts from the routed and filled
# database, so that it can run again after 5_route.odb has been replaced. top.mk then routes the result again,
# whole, in the flow variant TOP_ECO_VARIANT, without the global route's repair.
export TOP_ECO_INPUT ?= 5_3_fillcell
export TOP_ECO_CLOCK_TARGET = 588
export TOP_ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_$(PRIMARY_VT_TAG)
export TOP_ECO_SLEW_MARGIN = 10
export TOP_ECO_SETUP_MARGIN = 25
export TOP_ECO_HOLD_MARGIN = 10
export TOP_ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
export TOP_ECO_DELAY_SETUP = 30
export TOP_ECO_DELAY_ROUNDS = 3
# Endpoints still short of setup after the repair get their register's clock one TOP_CLOCK_DELAY_CELL later, in up
# to TOP_ECO_SKEW_ROUNDS rounds, where hold into it and setup out of it keep TOP_ECO_SKEW_SLACK ps beyond the step.
export TOP_ECO_SKEW_ROUNDS = 2
export TOP_ECO_SKEW_SLACK = 5
# The second round (top_eco_incremental.tcl) routes the whole top again on the kept guides in its own session: the
# last pass of that detailed route, and how many times a stop on a pin without an access point (DRT-1231) takes that
# net's wires off and starts the route again. Run U's first round ended its pass 4 with 2 violations (18 after pass
# 3, 20 s for pass 4), so passes 5 to 8 are allowed here; the router stops at the first pass without a violation.
export TOP_ECO_ROUTE_PASSES = 8
export TOP_ECO_ROUTE_RETRIES = 6
# The last repair, threshold-voltage swaps to TOP_ECO_FINAL_FLAVOUR on the re-routed top (top_eco_final.tcl), reads
# the same extraction as sign-off and aims at this setup margin (ps), in at most TOP_ECO_FINAL_PASSES passes.
export TOP_ECO_FINAL_SETUP_MARGIN = 5
export TOP_ECO_FINAL_FLAVOUR = SL
export TOP_ECO_FINAL_PASSES = 5
# Passes in which the drivers of pins over the slew limit are swapped the same way. top.mk gives round 1 none, as it
# ran for run U; round 2's repair buffers on that round's extraction first.
export TOP_ECO_FINAL_SLEW_PASSES = 2
# Port budgets read again on each stage's extraction (top_eco_incremental.tcl, top_eco_final.tcl). top.mk sets it for
# round 3, the first to run with it; rounds 1 and 2 keep the reference pins of the tree, as they ran for runs U and V.
export TOP_ECO_RECONSTRAIN = 0
# Rounds 2 to 4 of top_eco_incremental.tcl: whether setup repair may add buffers, and whether slew is repaired by
# repair_design (buffer) or by sizing the drivers (size). top.mk sets both for each round.
export TOP_ECO_INCREMENTAL_BUFFERING = 1
export TOP_ECO_INCREMENTAL_SLEW = buffer
# The slew ECO on the final top (top_eco_slew.tcl) resizes the drivers of pins over the limit in up to this many
# passes, each driver to the weakest cell that leaves its net TOP_ECO_SLEW_MARGIN percent under the limit, and routes
# only the resized cells' nets again.
export TOP_ECO_SLEW_PASSES = 3

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 15
