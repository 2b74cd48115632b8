source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
set corner $::env(WALKER_REPORT_CORNER)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach library $::env([dict get $libraries $corner]) {
  read_liberty $library
}
set stage $::env(WALKER_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS AND PARASITICS
# Placement estimates before global routing, the router's estimate after it, and OpenRCX once the wires are drawn.
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(WALKER_REPORT_SDC)
if {[string match 6_* $stage] && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set source "6_final.spef"
} elseif {[string match 5_2* $stage] || [string match 5_route* $stage] || [string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set source "OpenRCX"
} elseif {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement"
}

# SLACK
puts [format "%s %s (%s parasitics, %s)" $stage $corner $source [file tail $::env(WALKER_REPORT_SDC)]]
puts [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
puts [format "hold WNS %.1f ps, TNS %.1f ps, failing endpoints %d" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# CLOCK TREE
# Insertion and skew are taken over every flip-flop and latch clock pin, gated or free, at the rising edge and on late
# arrivals. The spread from early to late arrivals adds the 5% derates on top.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
lassign [lindex [lsort -real -index 0 $sinks] end] latest - latest_pin
lassign [lindex [lsort -real -index 0 $sinks] 0] earliest - earliest_pin
set early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 0]}]
}
puts [format "clock sinks %d, insertion %.1f ps, earliest %.1f ps, mean %.1f ps, skew %.1f ps, with derates %.1f ps" \
  [llength $sinks] $latest $earliest [expr {$total / [llength $sinks]}] [expr {$latest - $earliest}] \
  [expr {$latest - $early}]]
puts "latest $latest_pin, earliest $earliest_pin"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# CELLS
set counts [dict create SL 0 L 0 R 0]
set cells 0
set tree 0
set area 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  incr area [$master getArea]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
  if {[regexp {^(clk|delaybuf)} [$inst getName]]} { incr tree }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cells %d (%d in the tree), area %.1f um2, utilization %.1f%%, SLVT %.1f%%" $cells $tree \
  [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $area / [[$block getCoreArea] area]}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
