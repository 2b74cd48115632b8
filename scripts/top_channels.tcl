set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set limit_um 10.0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc label {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc um {value} {
  return [format "%.2f" [ord::dbu_to_microns $value]]
}

set odb $root/build/flow/huacho_rast/results/asap7/huacho_rast/base/6_final.odb
if {[info exists ::env(CHANNEL_ODB)] && $::env(CHANNEL_ODB) ne ""} { set odb $::env(CHANNEL_ODB) }
if {![file exists $odb]} {
  puts "FAIL input $odb is missing"
  puts "widest channel: not measured"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set limit [ord::microns_to_dbu $limit_um]

# WALKERS BY COLUMN
set walkers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_walker"} { lappend walkers $inst }
}
if {[llength $walkers] == 0} {
  puts "FAIL no rast_walker instance in $odb"
  puts "widest channel: not measured"
  exit 1
}
set columns {}
foreach inst $walkers {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 2} {
  fail "walkers stand in [llength $column_x] columns, not 2"
}

# GAPS
# Each gap is measured from a walker's edge to the nearest object across it: the next walker of its column, the die
# edge, the notch, or a row of the spine or the foot. A negative gap is an overlap.
set gaps {}

proc gap {name value} {
  global gaps
  lappend gaps [list $name $value]
}

proc nearest_row {box side} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    switch $side {
      east {
        if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax] || [$rbox xMin] < [$box xMax]} continue
        set value [expr {[$rbox xMin] - [$box xMax]}]
      }
      west {
        if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax] || [$rbox xMax] > [$box xMin]} continue
        set value [expr {[$box xMin] - [$rbox xMax]}]
      }
      south {
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax] || [$rbox yMax] > [$box yMin]} continue
        set value [expr {[$box yMin] - [$rbox yMax]}]
      }
    }
    if {$best eq "" || $value < $best} { set best $value }
  }
  return $best
}

# The notch is the placement blockage on the die's east edge above the foot.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] > [$die yMin]} { set notch $box }
}
if {$notch eq ""} { fail "no notch blockage on the die's east edge" }

foreach x $column_x side {west east} {
  if {$x eq ""} continue
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  set previous ""
  foreach inst $stack {
    set box [$inst getBBox]
    set name [label $inst]
    if {$previous ne ""} {
      gap "$side column, [label $previous] to $name" [expr {[$box yMin] - [[$previous getBBox] yMax]}]
    }
    set previous $inst
    set spine [nearest_row $box [expr {$side eq "west" ? "east" : "west"}]]
    if {$spine eq ""} {
      fail "$name has no spine row beside it"
    } else {
      gap "$name to the spine rows" $spine
    }
  }
  set lowest [lindex $stack 0]
  set highest [lindex $stack end]
  set foot [nearest_row [$lowest getBBox] south]
  if {$foot eq ""} {
    fail "[label $lowest] has no foot row below it"
  } else {
    gap "[label $lowest] to the foot rows" $foot
  }
  gap "[label $highest] to the north die edge" [expr {[$die yMax] - [[$highest getBBox] yMax]}]
  if {$side eq "west"} {
    foreach inst $stack {
      gap "[label $inst] to the west die edge" [expr {[[$inst getBBox] xMin] - [$die xMin]}]
    }
  } elseif {$notch ne ""} {
    foreach inst $stack {
      set box [$inst getBBox]
      if {[$box yMax] > [$notch yMin]} {
        gap "[label $inst] to the notch" [expr {[$notch xMin] - [$box xMax]}]
      }
    }
  }
}

# VERDICT
set widest ""
foreach entry $gaps {
  lassign $entry name value
  if {$value < 0} {
    fail "$name overlaps by [um [expr {-$value}]] um"
  } elseif {$value > $limit} {
    fail "$name is [um $value] um, above $limit_um um"
  } else {
    puts "ok   $name is [um $value] um"
  }
  if {$widest eq "" || $value > [lindex $widest 1]} { set widest $entry }
}
if {$widest eq ""} {
  puts "widest channel: not measured; $failures failures"
  exit 1
}
puts "widest channel: [lindex $widest 0], [um [lindex $widest 1]] um, limit $limit_um um; $failures failures"
exit [expr {$failures > 0}]
