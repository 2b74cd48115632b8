source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
set corner $::env(WALKER_VIEW_CORNER)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set suffix [dict get {slow ss typical tt fast ff} $corner]
foreach library $::env([dict get $libraries $corner]) {
  read_liberty $library
}
set stage $::env(WALKER_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# Read without drivers, and with the clock's source latency at zero, since the top supplies both. From the tree on,
# clocks are propagated, and the routed walker is timed on its OpenRCX parasitics.
set ::walker_view 1
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(WALKER_VIEWS)
file mkdir $views
write_timing_model -library_name rast_walker_$suffix $views/rast_walker_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rast_walker.lef
}
