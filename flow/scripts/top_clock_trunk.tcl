source $::env(TOP_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set geometry [top_geometry]
set rows [dict get $geometry rows]
set walker_width [dict get $geometry walker_width]
set walker_height [dict get $geometry walker_height]
set foot_height [dict get $geometry foot_height]
lassign [dict get $geometry spine] spine_x0 - spine_x1 -
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set spacing [ord::microns_to_dbu $::env(TOP_CLOCK_REPEATER_SPACING)]
set ::trunk_buffers 0
set ::trunk_nets {}

# A buffer of the trunk at (x, y), legalized later, driving a new net
proc trunk_buffer { input x y name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr { (($x - [$::trunk_master getWidth] / 2) / $site_width) * $site_width }]
  set y [expr { ($y / $row_height) * $row_height }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_nets $output
  incr ::trunk_buffers
  return $output
}

# Repeaters at most one spacing apart on the straight run from one point to
# another, the last one at the far end. Returns the net that it drives.
proc trunk_run { input from to name } {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set steps [expr { max(1, ($length + $::trunk_spacing - 1) / $::trunk_spacing) }]
  set net $input
  for { set step 1 } { $step <= $steps } { incr step } {
    set x [expr { $x0 + ($x1 - $x0) * $step / $steps }]
    set y [expr { $y0 + ($y1 - $y0) * $step / $steps }]
    set net [trunk_buffer $net $x $y "${name}_$step"]
  }
  return $net
}
set ::trunk_master $buffer
set ::trunk_spacing $spacing

# SINKS
# Walker clock pins by row and column, and the top's own registers. A
# register goes to the tap of its walker's row when it belongs to a spine
# stage, to the tap of the row beside it when it lies elsewhere in the spine
# (the reset pipeline's middle stage, the idle flags), and to the foot
# otherwise.
set clock_net [[$block findBTerm $::env(TOP_CLOCK_PORT)] getNet]
set walker_pins {}
set scope_row {}
foreach inst [top_walkers] {
  set id [top_walker_id $inst]
  set column [expr { $id / $rows }]
  set row [expr { $id % $rows }]
  set pin [$inst findITerm $::env(TOP_CLOCK_PORT)]
  if { [$pin getNet] != $clock_net } {
    utl::error FLW 770 "Walker $id clock pin is not on the $::env(TOP_CLOCK_PORT) net."
  }
  dict set walker_pins $row $column $pin
  set name [$inst getName]
  dict set scope_row [string range $name 0 [string last "." $name]] $row
}
set row_registers {}
set foot_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set row ""
  dict for { scope scope_row_index } $scope_row {
    if { [string first $scope $name] == 0 } {
      set row $scope_row_index
      break
    }
  }
  lassign [$inst getLocation] - y
  if { $row == "" && $y >= $foot_height } {
    set row [expr { min($rows - 1, ($y - $foot_height) / $walker_height) }]
  }
  if { $row == "" } {
    lappend foot_registers $iterm
  } else {
    dict lappend row_registers $row $iterm
  }
}

# TREE POINTS
# Walker clock pins of one row share a height, so the tree runs up the
# spine's middle and splits into halves of the rows until each row has its
# own node, which drives the west and east pins over equal wires.
set ::spine_x [expr { ($spine_x0 + $spine_x1) / 2 }]
set ::spine_x0 $spine_x0
set ::spine_x1 $spine_x1
proc pin_y { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set ::row_y {}
for { set row 0 } { $row < $rows } { incr row } {
  dict set ::row_y $row [pin_y [dict get $walker_pins $row 0]]
}
set ::walker_pins $walker_pins
set ::row_registers $row_registers
set clock_bpin [lindex [[$block findBTerm $::env(TOP_CLOCK_PORT)] getBPins] 0]
set root_x [expr { ([[$clock_bpin getBBox] xMin] + [[$clock_bpin getBBox] xMax]) / 2 }]
set root_y [expr { 2 * $row_height }]
set center_y [expr { ([dict get $::row_y 0] + [dict get $::row_y [expr { $rows - 1 }]]) / 2 }]

# TRUNK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root_output [trunk_buffer $clock_net $root_x $root_y clock_root]
set foot_tap_y [expr { $center_y - [ord::microns_to_dbu $::env(TOP_CLOCK_FOOT_LEAD)] }]
set foot_tap_net [trunk_run $root_output [list $root_x $root_y] [list $::spine_x $foot_tap_y] clock_trunk]
set center_net $foot_tap_net
if { $foot_tap_y < $center_y } {
  set center_net [trunk_run $foot_tap_net [list $::spine_x $foot_tap_y] [list $::spine_x $center_y] clock_trunk_upper]
}

# TAPS
# Registers behind a clock gate see the gate's delay on top, so the gates
# and the plain registers of a group hang off taps of their own, which
# top_cts.tcl then delays apart.
proc trunk_taps { net x y name sinks } {
  set gates {}
  set registers {}
  foreach iterm $sinks {
    if { [string match $::env(TOP_CLOCK_GATE_CELLS) [[[$iterm getInst] getMaster] getName]] } {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  foreach { suffix group } [list _registers $registers _gates $gates] {
    if { [llength $group] == 0 } {
      continue
    }
    set tap [trunk_buffer $net $x $y "$name$suffix"]
    foreach iterm $group {
      $iterm connect $tap
    }
    lappend ::clock_taps [$tap getName]
  }
}

# BRANCHES
# A node splits rows first to last into two halves and drives a run to the
# middle of each, until a half is one row.
proc trunk_split { net first last y } {
  if { $first == $last } {
    foreach column {0 1} {
      [dict get $::walker_pins $first $column] connect $net
    }
    if { [dict exists $::row_registers $first] } {
      trunk_taps $net $::spine_x $y "clock_row_$first" [dict get $::row_registers $first]
    }
    return
  }
  set middle [expr { ($first + $last) / 2 }]
  foreach { low high } [list $first $middle [expr { $middle + 1 }] $last] {
    set child_y [expr { ([dict get $::row_y $low] + [dict get $::row_y $high]) / 2 }]
    set child [trunk_run $net [list $::spine_x $y] [list $::spine_x $child_y] "clock_rows_${low}_$high"]
    trunk_split $child $low $high $child_y
  }
}
set ::clock_taps {}
trunk_split $center_net 0 [expr { $rows - 1 }] $center_y

# FOOT TAPS
# The foot's registers take the clock from a run back down the spine, so
# that they see as much trunk wire and as many trunk buffers as the walkers
# do and both scale alike between corners. Delay chains at the root would
# balance the slow corner only. The run starts TOP_CLOCK_FOOT_LEAD below the
# trunk's center, since the trees under the foot's taps are deeper than a
# row's. The foot is split into bands (under the west column, under the east
# column, under the notch), so that each band's tree stays local.
set east_x1 [lindex [dict get $geometry east_column] 2]
set bands [list west $::spine_x east $east_x1 notch [lindex [dict get $geometry die] 2]]
set band_sinks {}
foreach iterm $foot_registers {
  lassign [[$iterm getInst] getLocation] x
  foreach { band band_x1 } $bands {
    if { $x < $band_x1 } {
      dict lappend band_sinks $band $iterm
      break
    }
  }
}
set foot_y [expr { $foot_height / 2 }]
set foot_net [trunk_run $foot_tap_net [list $::spine_x $foot_tap_y] [list $::spine_x $foot_y] clock_foot]
set band_x0 0
foreach { band band_x1 } $bands {
  if { [dict exists $band_sinks $band] } {
    set x [expr { ($band_x0 + $band_x1) / 2 }]
    set band_net [trunk_run $foot_net [list $::spine_x $foot_y] [list $x $foot_y] "clock_foot_$band"]
    trunk_taps $band_net $x $foot_y "clock_foot_$band" [dict get $band_sinks $band]
  }
  set band_x0 $band_x1
}

# TRUNK WIRES
# The trunk's nets are routed wide on M4 to M7 (TOP_CLOCK_TRUNK_WIDTHS,
# widths of the layers' width tables). At placement estimates this brought
# the trunk from 0.43 to about 0.22 ps/um at SS. The nets below the taps stay
# at the default rule.
# The branches into the walkers' clock pins stay at the default rule too. The
# detailed router narrows a wide wire as it nears a pin, and next to the
# walkers' M6 pins that step left Rect Only violations (M6 is a rect-only
# layer) that the later passes did not remove. Each such branch runs about 24 um from
# its buffer on the spine.
create_ndr -name clock_trunk -width $::env(TOP_CLOCK_TRUNK_WIDTHS) -spacing $::env(TOP_CLOCK_TRUNK_SPACINGS)
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $::trunk_nets {
  set to_walker 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } { set to_walker 1 }
  }
  if { !$to_walker } {
    $net setNonDefaultRule $trunk_rule
  }
}
odb::dbStringProperty_create $block top_clock_taps $::clock_taps
global_connect

# TREE BELOW THE TAPS
# The tree builder gets the taps alone, so that it leaves the trunk as it
# is. It then builds no tree behind a clock gate unless the gate's output is
# listed too. It cannot find a listed net by an escaped name, so the gated
# nets are renamed.
set gated {}
foreach iterm [concat $foot_registers {*}[dict values $row_registers]] {
  set inst [$iterm getInst]
  if { ![string match $::env(TOP_CLOCK_GATE_CELLS) [[$inst getMaster] getName]] } {
    continue
  }
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      set net [$output getNet]
      $net rename "clock_gated_[llength $gated]"
      $net setSigType CLOCK
      lappend gated [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $::clock_taps $gated]]

utl::info FLW 771 [format "Clock trunk: %d buffers, %d walker pins, %d row sinks, %d foot sinks, %d taps, %d clock gates." \
  $::trunk_buffers [expr { 2 * $rows }] [llength [concat {*}[dict values $row_registers]]] \
  [llength $foot_registers] [llength $::clock_taps] [llength $gated]]
