export DESIGN_NAME     = rast_walker
export DESIGN_NICKNAME = rast_walker
export PLATFORM        = asap7

WALKER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SYNTHESIS
# The clock gate's RTL model is replaced by a wrapper of the ICG cell. The adder map is left empty and ABC runs once,
# with the area script, which maps for delay: on one RTL it placed at -22 ps where the speed script gave -125 ps.
export VERILOG_FILES = $(WALKER_ROOT)/rtl/rast_pkg.sv \
                       $(sort $(wildcard $(WALKER_ROOT)/rtl/walker_*.sv)) \
                       $(WALKER_ROOT)/rtl/rast_walker.sv \
                       $(WALKER_ROOT)/flow/cells/rast_clock_gate.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(WALKER_ROOT)/constraints/rast_walker_flow.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export WALKER_UTILIZATION = 58
export PRE_FLOORPLAN_TCL  = $(WALKER_ROOT)/flow/scripts/walker_outline.tcl
export POST_FLOORPLAN_TCL = $(WALKER_ROOT)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# POWER GRID AND PINS
export PDN_TCL      = $(WALKER_ROOT)/flow/scripts/walker_pdn.tcl
export POST_PDN_TCL = $(WALKER_ROOT)/flow/scripts/walker_pins.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.64
export POST_GLOBAL_PLACE_TCL = $(WALKER_ROOT)/flow/scripts/scan_stitch.tcl

# CLOCK TREE
# The tree is built of BUFx12 alone and estimated on M5. Timing is repaired in our own hook once the constraints have
# been read against the built tree, and hold gets a margin for the flat top, where it reads a few ps worse.
export LAYER_PARASITICS_FILE  = $(WALKER_ROOT)/flow/scripts/walker_rc.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(WALKER_ROOT)/flow/scripts/walker_cts.tcl
export WALKER_REPAIR_SDC      = $(WALKER_ROOT)/constraints/rast_walker_flow.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# FINISH
export PRE_FINAL_REPORT_TCL = $(WALKER_ROOT)/flow/scripts/walker_final.tcl
