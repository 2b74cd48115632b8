source $::env(TOP_SCRIPTS)/top_geometry.tcl

# The module instance behind a block pin, through buffers and inverters
proc top_port_module { bterm } {
  set nets [list [$bterm getNet]]
  for { set depth 0 } { $depth < 12 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set slash [string first "/" [$inst getName]]
        if { $slash > 0 } {
          return [string range [$inst getName] 0 [expr { $slash - 1 }]]
        }
        set others {}
        foreach other [$inst getITerms] {
          if { [[$other getMTerm] getSigType] == "SIGNAL" && [$other getNet] != "NULL" && [$other getNet] != $net } {
            lappend others [$other getNet]
          }
        }
        if { [llength $others] == 1 } {
          lappend next {*}$others
        }
      }
    }
    set nets $next
  }
  return ""
}

# An exclusive fence for every cell of one module instance. Its box stays on
# the block as a property after the fence is lifted, for the floorplan check.
proc top_fence { name prefix x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  odb::dbStringProperty_create $block "top_fence $name" [list $prefix $x0 $y0 $x1 $y1]
  set members 0
  foreach cell [$block getInsts] {
    if { [string first "$prefix/" [$cell getName]] == 0 } {
      $group addInst $cell
      incr members
    }
  }
  utl::info FLW 752 [format "%d cells of %s fenced in (%.3f %.3f) - (%.3f %.3f)." $members $prefix \
    {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]]
}

proc top_cell_area { prefix } {
  set area 0.0
  foreach cell [[ord::get_db_block] getInsts] {
    set master [$cell getMaster]
    if { [string first "$prefix/" [$cell getName]] == 0 } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  return $area
}

set block [ord::get_db_block]
set geometry [top_geometry]
lassign [dict get $geometry spine] spine_x0 - spine_x1 -
set rows [dict get $geometry rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set density $::env(TOP_FENCE_DENSITY)

# NOTCH BLOCKAGE
# The placer counts every placement blockage into the area of each fence,
# wherever the blockage lies, and then cannot place the fence. The notch's
# blockage is lifted for global placement, where the notch has no rows
# anyway, and top_post_global_place.tcl puts it back.
lassign [dict get $geometry notch] notch_x0 notch_y0 notch_x1 notch_y1
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] == $notch_x0 && [$box yMin] == $notch_y0 && [$box xMax] == $notch_x1 && [$box yMax] == $notch_y1 } {
    odb::dbBlockage_destroy $blockage
  }
}

# SPINE STAGES
# The stage that captures a walker's quad is the module instance of the
# cells on the walker's quad pins. It gets a fence beside those pins, as
# tall as the pins and wide enough for its cells at the fence density.
# Cells that repair adds later join no fence, so the buffers on the long
# wires down the spine stay free.
foreach inst [top_walkers] {
  set id [top_walker_id $inst]
  set column [expr { $id / $rows }]

  set stages {}
  set pin_y0 [[$block getDieArea] yMax]
  set pin_y1 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match "quad_*" [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y0 [expr { min($pin_y0, [$pin yMin]) }]
    set pin_y1 [expr { max($pin_y1, [$pin yMax]) }]
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      set slash [string last "/" $name]
      if { [$other getInst] != $inst && $slash > 0 } {
        dict set stages [string range $name 0 [expr { $slash - 1 }]] 1
      }
    }
  }
  if { [dict size $stages] != 1 } {
    utl::warn FLW 750 "Walker $id: quad pins reach [dict size $stages] module instances, no fence."
    continue
  }
  set stage [lindex [dict keys $stages] 0]

  # The fence starts two sites inside the spine rows, clear of their end caps.
  set y0 [expr { ($pin_y0 / $row_height) * $row_height }]
  set y1 [top_snap_up $pin_y1 $row_height]
  set row_x0 $spine_x0
  set row_x1 $spine_x1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1 } {
      set row_x0 [expr { max($row_x0, [$box xMin]) }]
      set row_x1 [expr { min($row_x1, [$box xMax]) }]
    }
  }
  set width [expr { int([top_cell_area $stage] / $density / ($y1 - $y0)) }]
  set width [top_snap_up [expr { max($width, 4 * $site_width) }] $site_width]
  if { $column == 0 } {
    set x0 [expr { $row_x0 + 2 * $site_width }]
    set x1 [expr { $x0 + $width }]
  } else {
    set x1 [expr { $row_x1 - 2 * $site_width }]
    set x0 [expr { $x1 - $width }]
  }
  top_fence "spine_stage_$id" $stage $x0 $y0 $x1 $y1
}

# PORT MERGES
# Each port's lane FIFOs and port register are the module instance behind
# its pins. It gets a fence on the south edge over the x-span of those pins,
# as tall as its cells need at the fence density, so that the quad_ready
# input and the port outputs stay short.
set foot_y0 [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set foot_y0 [expr { min($foot_y0, [[$row getBBox] yMin]) }]
}
set ports {}
set data {}
foreach bterm [$block getBTerms] {
  if { [regexp {^quad_(?:valid|ready)\[(\d+)\]$} [$bterm getName] -> port] } {
    dict lappend ports $port $bterm
  } elseif { [regexp {^quad_data\[(\d+)\]$} [$bterm getName] -> bit] } {
    dict set data $bit $bterm
  }
}
set port_width [expr { [dict size $data] / [dict size $ports] }]
dict for { bit bterm } $data {
  dict lappend ports [expr { $bit / $port_width }] $bterm
}
dict for { port bterms } $ports {
  set modules {}
  set x0 [[$block getDieArea] xMax]
  set x1 0
  foreach bterm $bterms {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    dict set modules [top_port_module $bterm] 1
  }
  set merge [lindex [dict keys $modules] 0]
  if { [dict size $modules] != 1 || $merge == "" } {
    utl::warn FLW 753 "Port $port: pins reach [dict size $modules] module instances, no fence."
    continue
  }
  set x0 [top_snap_up $x0 $site_width]
  set x1 [expr { ($x1 / $site_width) * $site_width }]
  set height [expr { int([top_cell_area $merge] / $density / ($x1 - $x0)) }]
  set y1 [top_snap_up [expr { $foot_y0 + $height }] $row_height]
  top_fence "port_merge_$port" $merge $x0 $foot_y0 $x1 $y1
}
