source $::env(TOP_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set tech [$block getTech]
set master [[ord::get_db] findMaster rast_walker]
set walkers [top_walkers]
set walker_width [$master getWidth]
set walker_height [$master getHeight]
set rows [expr { [llength $walkers] / 2 }]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# RETURN WIRES
# Every walker sends its quad, credit and idle down the spine and takes
# quad_ready back, so these pins set the spine's track count.
set return_pins 0
foreach mterm [$master getMTerms] {
  foreach pattern $::env(TOP_RETURN_PINS) {
    if { [string match $pattern [$mterm getName]] } {
      incr return_pins
      break
    }
  }
}
set return_wires [expr { $return_pins * [llength $walkers] }]

# SPINE WIDTH
set tracks_per_um [top_tracks_per_um {M5 M7}]
set spine_um [expr { $return_wires / ($::env(TOP_SPINE_TRACK_SHARE) * $tracks_per_um) }]
set spine_width [top_snap_up [ord::microns_to_dbu $spine_um] $site_width]

# DIE WIDTH
# One M5 pitch is added so that the east column can be moved onto the
# tracks without eating into the notch.
set m5_pitch [[$tech findLayer M5] getPitch]
set arm_width [expr { 2 * $walker_width + $spine_width + $m5_pitch }]
set die_width [top_snap_up [expr { $arm_width + [ord::microns_to_dbu $::env(TOP_NOTCH_WIDTH)] }] $site_width]

# FOOT HEIGHT
# West of the spine the foot carries, side by side, the quad wires of the
# ports below the west column and the broadcast into the west column's
# first walker. The horizontal tracks for them, at the same share as the
# spine, set the foot's height, unless the top's cells need more room than
# the spine leaves them. The columns then start on a row that is also on the
# M4 and M6 tracks.
set quad_pins 0
foreach bterm [$block getBTerms] {
  if { [string match "quad_*" [$bterm getName]] } {
    incr quad_pins
  }
}
set broadcast_pins 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  if { [[$mterm getBBox] yMin] == 0 } {
    incr broadcast_pins
  }
}
set foot_wires [expr { $quad_pins / 2 + $broadcast_pins }]
set foot_tracks_per_um [top_tracks_per_um {M4 M6}]
set foot_route_um [expr { $foot_wires / ($::env(TOP_SPINE_TRACK_SHARE) * $foot_tracks_per_um) }]

set cell_area 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if { [$cell isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$cell getWidth]) * [$cell getHeight] }]
}
set spine_area [expr { double($spine_width) * $rows * $walker_height }]
set foot_area_um [expr { max(0.0, $cell_area / $::env(TOP_UTILIZATION) - $spine_area) / $die_width / 1000.0 }]

set row_grid [top_lcm $row_height [[$tech findLayer M4] getPitch]]
set row_grid [top_lcm $row_grid [[$tech findLayer M6] getPitch]]
set foot_height [top_snap_up [ord::microns_to_dbu [expr { max($foot_route_um, $foot_area_um) }]] $row_grid]

# A floor on the foot's height (um) for trials. The area term above leaves out
# the scan flops, the tree and the hold buffers that the foot later holds.
if { [info exists ::env(TOP_FOOT_HEIGHT)] && $::env(TOP_FOOT_HEIGHT) != "" } {
  set foot_height [expr { max($foot_height, [top_snap_up [ord::microns_to_dbu $::env(TOP_FOOT_HEIGHT)] $row_grid]) }]
}

# DIE HEIGHT
set die_height [top_snap_up \
  [expr { $foot_height + $rows * $walker_height + [ord::microns_to_dbu $::env(TOP_NORTH_CHANNEL)] }] \
  $row_height]

odb::dbIntProperty_create $block top_foot_height $foot_height
odb::dbIntProperty_create $block top_spine_width $spine_width

# The core keeps one row clear at the north edge, so that the outer rail
# stays inside the die, and three at the south edge. With one, the south
# pins' M5 shapes stop 21 nm short of the first VSS rail and pdngen leaves out
# its vias to most M5 straps (run M: 26 of 68, and a 3.4% VSS drop there).
# Three rather than two keeps the rows' orientation where they meet the
# walkers.
set die_um [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set core_um [list 0 [ord::dbu_to_microns [expr { 3 * $row_height }]] \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns [expr { $die_height - $row_height }]]]
set ::env(DIE_AREA) $die_um
set ::env(CORE_AREA) $core_um

utl::info FLW 710 [format "Walker %.3f x %.3f um, %d rows of 2." \
  [ord::dbu_to_microns $walker_width] [ord::dbu_to_microns $walker_height] $rows]
utl::info FLW 711 [format "Spine %.3f um for %d return wires at %.2f tracks/um, %.0f%% used." \
  [ord::dbu_to_microns $spine_width] $return_wires $tracks_per_um \
  [expr { 100.0 * $::env(TOP_SPINE_TRACK_SHARE) }]]
utl::info FLW 712 [format "Foot %.3f um: %d wires need %.2f um at %.2f tracks/um, %.1f um2 of cells %.2f um." \
  [ord::dbu_to_microns $foot_height] $foot_wires $foot_route_um $foot_tracks_per_um \
  [expr { $cell_area / 1e6 }] $foot_area_um]
utl::info FLW 713 "Die $die_um"
