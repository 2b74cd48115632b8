source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN OUTPUT BUFFERS
# The stitch leaves each lockup latch driving its scan_out port, and every switching port needs a buffer, so one
# goes in beside each latch. Only the new buffers may move, and only the nets that they split are routed again.
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set latch [$block findInst scan_lockup_$chain]
  lassign [$latch getLocation] x y
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_latched_$chain
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend buffers [$iterm getInst] }
  }
}
puts "scan output buffers: [lmap buffer $buffers { $buffer getName }]"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
