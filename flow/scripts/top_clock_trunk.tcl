source $::env(TOP_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set geometry [top_geometry]
set rows [dict get $geometry rows]
set walker_height [dict get $geometry walker_height]
set foot_height [dict get $geometry foot_height]
lassign [dict get $geometry spine] spine_x0 - spine_x1 -
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set ::trunk_spacing [ord::microns_to_dbu $::env(TOP_CLOCK_REPEATER_SPACING)]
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

# Repeaters in equal steps of at most one spacing on the run from one point
# to another, upright first and then across, so that no repeater lands on a
# walker. The run ends in wire, where the next buffers take their input.
# Returns the nets in order, the last one reaching the far end.
proc trunk_run { input from to name } {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set steps [expr { max(1, ($length + $::trunk_spacing - 1) / $::trunk_spacing) }]
  set nets [list $input]
  set rise [expr { abs($y1 - $y0) }]
  for { set step 1 } { $step < $steps } { incr step } {
    set distance [expr { $length * $step / $steps }]
    if { $distance <= $rise } {
      set x $x0
      set y [expr { $y0 + ($y1 > $y0 ? $distance : -$distance) }]
    } else {
      set x [expr { $x0 + ($x1 > $x0 ? $distance - $rise : $rise - $distance) }]
      set y $y1
    }
    lappend nets [trunk_buffer [lindex $nets end] $x $y "${name}_$step"]
  }
  return $nets
}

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
# own node, which feeds the west and east pins.
set ::spine_x [expr { ($spine_x0 + $spine_x1) / 2 }]
set ::spine_x0 $spine_x0
set ::spine_x1 $spine_x1
set ::row_y {}
for { set row 0 } { $row < $rows } { incr row } {
  set box [[dict get $walker_pins $row 0] getBBox]
  dict set ::row_y $row [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set ::walker_pins $walker_pins
set ::row_registers $row_registers
set clock_bpin [lindex [[$block findBTerm $::env(TOP_CLOCK_PORT)] getBPins] 0]
set root_x [expr { ([[$clock_bpin getBBox] xMin] + [[$clock_bpin getBBox] xMax]) / 2 }]
set root_y [expr { 2 * $row_height }]
set center_y [expr { ([dict get $::row_y 0] + [dict get $::row_y [expr { $rows - 1 }]]) / 2 }]

# TRUNK
# One run from the root to the center, whose last net ends at the first
# split. The center itself has no buffer of its own.
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root_output [trunk_buffer $clock_net $root_x $root_y clock_root]
set trunk [trunk_run $root_output [list $root_x $root_y] [list $::spine_x $center_y] clock_trunk]
set center_net [lindex $trunk end]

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
# middle of each, until a half is one row. Each run starts with a buffer of
# its own at the node, so that no buffer drives both directions, which would
# double its load and its delay. Each walker pin has a buffer beside the
# walker, so that the wire at the default rule into the pin is short. Driven
# from the row's node instead, the pins' 45 fF saw a 200 ps slew on the
# placement estimate.
proc trunk_split { net first last y } {
  if { $first == $last } {
    foreach column {0 1} {
      set x [expr { $column == 0 ? $::spine_x0 + $::pin_inset : $::spine_x1 - $::pin_inset }]
      [dict get $::walker_pins $first $column] connect [trunk_buffer $net $x $y "clock_walker_${first}_$column"]
    }
    if { [dict exists $::row_registers $first] } {
      trunk_taps $net $::spine_x $y "clock_row_$first" [dict get $::row_registers $first]
    }
    return
  }
  set middle [expr { ($first + $last) / 2 }]
  foreach { low high } [list $first $middle [expr { $middle + 1 }] $last] {
    set child_y [expr { ([dict get $::row_y $low] + [dict get $::row_y $high]) / 2 }]
    set branch [trunk_buffer $net $::spine_x $y "clock_rows_${low}_$high"]
    set child [lindex [trunk_run $branch [list $::spine_x $y] [list $::spine_x $child_y] "clock_rows_${low}_$high"] end]
    trunk_split $child $low $high $child_y
  }
}
set ::pin_inset [ord::microns_to_dbu 1]
set ::clock_taps {}
trunk_split $center_net 0 [expr { $rows - 1 }] $center_y

# FOOT TAPS
# The foot's registers take the clock from a run back down the spine from
# the trunk's last repeater below the center, so that they see trunk wire
# and trunk buffers as the walkers do and both scale alike between corners.
# Delay chains at the root would balance the slow corner only. The run
# starts with a buffer of its own beside that repeater, where it loads the
# walkers' path with one buffer pin and no wire. From the center, the
# notch's gated registers came 55 ps after the walkers' registers at SS. The
# foot is split into bands (under the west column, under the east column,
# under the notch), so that each band's tree stays local, and each band's
# run has its own buffer at the foot's node.
set foot_y [expr { $foot_height / 2 }]
lassign [[[$center_net getFirstOutput] getInst] getLocation] foot_source_x foot_source_y
set foot_start [trunk_buffer $center_net $foot_source_x $foot_source_y clock_foot_start]
set foot_net [lindex [trunk_run $foot_start [list $foot_source_x $foot_source_y] [list $::spine_x $foot_y] clock_foot] end]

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
set band_x0 0
foreach { band band_x1 } $bands {
  if { [dict exists $band_sinks $band] } {
    set x [expr { ($band_x0 + $band_x1) / 2 }]
    set band_start [trunk_buffer $foot_net $::spine_x $foot_y "clock_foot_$band"]
    set band_net [lindex [trunk_run $band_start [list $::spine_x $foot_y] [list $x $foot_y] "clock_foot_$band"] end]
    trunk_taps $band_net $x $foot_y "clock_foot_$band" [dict get $band_sinks $band]
  }
  set band_x0 $band_x1
}

# TRUNK WIRES
# The trunk's nets are routed wide on M4 to M7 (TOP_CLOCK_TRUNK_WIDTHS,
# widths of the layers' width tables) and spaced apart. The nets below the
# taps stay at the default rule.
# The nets into the walkers' clock pins stay at the default rule too. The
# detailed router narrows a wide wire as it nears a pin, and next to the
# walkers' M6 pins that step left Rect Only violations (M6 is a rect-only
# layer) that the later passes did not remove. Each such net runs about
# 2 um from its buffer.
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
# The builder's -repair_clock_nets is left out. It takes every net above the
# taps for a wire from the clock pin to a tree root and splits those longer
# than its own limit, which put four BUFx12f into the walkers' path.
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $::clock_taps $gated]]

utl::info FLW 771 [format "Clock trunk: %d buffers, %d walker pins, %d row sinks, %d foot sinks, %d taps, %d clock gates." \
  $::trunk_buffers [expr { 2 * $rows }] [llength [concat {*}[dict values $row_registers]]] \
  [llength $foot_registers] [llength $::clock_taps] [llength $gated]]
