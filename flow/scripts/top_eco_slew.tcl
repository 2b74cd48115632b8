source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TOP_ECO_SLEW_OUTPUT)
set started [clock seconds]

# DESIGN
# The flow's constraints are read once the extraction is in, as round 3 does (TOP_ECO_RECONSTRAIN), so that the port
# delays take their reference registers on this layout.
close [open $::env(RESULTS_DIR)/eco_unconstrained.sdc w]
load_design $::env(TOP_ECO_SLEW_INPUT).odb eco_unconstrained.sdc
set block [ord::get_db_block]

# NET NAMES (as in top_eco_incremental.tcl)
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_out
  }
}

# Pins of report_check_types at the slow corner, each as {pin limit slew}.
proc eco_slew_pins { args } {
  tee -quiet -variable text [list report_check_types -max_slew -scenes slow {*}$args]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit slew] } {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

proc eco_elapsed { since } {
  return [format "%.1f min" [expr { ([clock seconds] - $since) / 60.0 }]]
}

# PARASITICS
# Extraction runs in a session of its own, as in the ECO rounds, since extract_parasitics rewrites the wires it reads.
set extract_db $::env(RESULTS_DIR)/${stem}_extract.odb
set extract_script $::env(RESULTS_DIR)/${stem}_extract.tcl
write_db $extract_db
set stream [open $extract_script w]
puts $stream "read_db $extract_db"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $::env(RESULTS_DIR)/${stem}_before.spef"
close $stream
exec $::env(OPENROAD_EXE) -no_init -exit $extract_script >@ stdout 2>@ stderr
file delete $extract_db $extract_script
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_before.spef
}
set ::clock_tree_built 1
source $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
# A trial on another database can lower the slew limit (ps) so that a few pins miss it.
if { [env_var_exists_and_non_empty TOP_ECO_SLEW_TRIAL_LIMIT] } {
  set_max_transition $::env(TOP_ECO_SLEW_TRIAL_LIMIT) [current_design]
  utl::warn FLW 850 "Slew limit lowered to $::env(TOP_ECO_SLEW_TRIAL_LIMIT) ps for a trial."
}
set over_before [eco_slew_pins -violators]
set before [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [llength $over_before]]
puts "Routed, before the ECO:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -violators -scenes slow
utl::info FLW 851 "[llength $over_before] pins over the slew limit at the slow corner, [eco_elapsed $started] in."

# WIRES AND PLACES AS ROUTED
set places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# INCREMENTAL GLOBAL ROUTE
# Fillers come out for the resized cells, and go back after the route. The non-default rules come off for the
# incremental global route, which stops on ruled nets (see top_grt.tcl), and go back before the detailed route.
remove_fillers
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}
if { [env_var_exists_and_non_empty TOP_CLOCK_LAYERS] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
}
if { [env_var_exists_and_non_empty TOP_GRT_LAYER_ADJUSTMENTS] } {
  foreach { layer adjustment } $::env(TOP_GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# STRONGER CELLS
# Cells of one function and flavour, weakest first, without the cells that the flow may not use. A name gives the
# function, the drive (x1p5 is 1.5) and the flavour.
proc eco_cell_kind { name } {
  if { ![regexp {^(.+?)x(\d*)(p\d+)?f?_ASAP7_75t_([A-Z]+)$} $name -> function whole fraction flavour] } {
    return {}
  }
  set drive [expr { ($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]")) }]
  return [list $function,$flavour $drive]
}
set dont_use [expr { [env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {} }]
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set kind [eco_cell_kind $name]
    if { $kind eq "" } { continue }
    set usable 1
    foreach pattern $dont_use {
      if { [string match $pattern $name] } { set usable 0 }
    }
    if { !$usable } { continue }
    lassign $kind family drive
    dict lappend families $family [list $drive [$master getWidth] $master]
  }
}
foreach family [dict keys $families] {
  dict set families $family [lsort -real -index 0 [lsort -integer -index 1 [dict get $families $family]]]
}

# SIZING
# The driver of each pin over the limit goes to the weakest cell of its function and flavour that brings every pin
# of its net to TOP_ECO_SLEW_MARGIN percent under the limit, on that net's extracted wire. A larger input pin can put
# the net before it over the limit, so the search runs again, up to TOP_ECO_SLEW_PASSES times.
set sizing_started [clock seconds]
set margin [expr { 1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0 }]
set resized {}
for { set pass 1 } { $pass <= $::env(TOP_ECO_SLEW_PASSES) } { incr pass } {
  set over [eco_slew_pins -violators]
  if { [llength $over] == 0 } { break }
  set done {}
  foreach entry $over {
    set pin [get_pins -quiet [lindex $entry 0]]
    if { $pin eq "" } {
      utl::warn FLW 852 "[lindex $entry 0] is over the slew limit and is not a cell pin."
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      utl::warn FLW 853 "[lindex $entry 0] is over the slew limit on a net without one driving cell pin."
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    if { $inst in $done } { continue }
    lappend done $inst
    set original [$inst getMaster]
    if { [$original isBlock] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      utl::warn FLW 854 "[lindex $entry 0] is over the slew limit behind [$inst getName], which is not sized here."
      continue
    }
    set kind [eco_cell_kind [$original getName]]
    if { $kind eq "" || ![dict exists $families [lindex $kind 0]] } {
      utl::warn FLW 855 "No cells of the kind of [$original getName] ([$inst getName])."
      continue
    }
    lassign $kind family drive
    set chosen ""
    set tried ""
    foreach candidate [dict get $families $family] {
      lassign $candidate candidate_drive width master
      if { $candidate_drive <= $drive } { continue }
      $inst swapMaster $master
      set tried $master
      set clear 1
      foreach load [eco_slew_pins -net $net -max_count 100000] {
        lassign $load load_pin limit slew
        if { $slew > $limit * $margin } { set clear 0 }
      }
      if { $clear } {
        set chosen $master
        break
      }
    }
    if { $tried eq "" } {
      utl::warn FLW 856 "No stronger cell than [$original getName] for [$inst getName]."
      continue
    }
    if { $chosen eq "" } {
      utl::warn FLW 857 "[$tried getName], the strongest of its kind, leaves [get_full_name $net] short of the margin."
    }
    if { ![dict exists $resized [$inst getName]] } {
      dict set resized [$inst getName] [$original getName]
    }
    utl::info FLW 858 "Slew at [lindex $entry 0] ([lindex $entry 2] ps): [$inst getName] from [$original getName] to [[$inst getMaster] getName]."
  }
  utl::info FLW 859 "Slew pass $pass: [llength $over] pins over the limit, [llength $done] drivers looked at."
}
utl::info FLW 860 "[dict size $resized] cells resized in [eco_elapsed $sizing_started]."
if { [dict size $resized] == 0 } {
  utl::warn FLW 861 "Nothing to resize: the database is written as read."
}

# PLACEMENT
# Only the resized cells are legalized, each with a site of padding on both sides. Every other cell is locked for
# that and given its own status back.
set statuses {}
foreach inst [$block getInsts] {
  if { ![dict exists $resized [$inst getName]] } {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set cells [get_cells [dict keys $resized]]
if { [dict size $resized] > 0 } {
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
}
foreach { inst status } $statuses {
  $inst setPlacementStatus $status
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $resized $name] } {
    lassign [dict get $places $name] x y
    lassign $place new_x new_y
    utl::info FLW 862 [format "%s (%s) placed %.3f um from where it was." $name [[$inst getMaster] getName] \
                        [expr { double(abs($new_x - $x) + abs($new_y - $y)) / [$block getDbUnitsPerMicron] }]]
  } elseif { [dict exists $places $name] && [dict get $places $name] ne $place } {
    incr moved
  }
}
utl::info FLW 863 "$moved cells moved besides the resized ones."

# WIRES OF THE RESIZED CELLS
set touched {}
dict for { name master } $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $touched } { continue }
    lappend touched [$net getName]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 864 "Wires taken off [llength $touched] nets: [lsort $touched]."
set route_started [clock seconds]
global_route -end_incremental
foreach { net rule } $ruled {
  $net setNonDefaultRule $rule
}
utl::info FLW 865 "Incremental global route in [eco_elapsed $route_started]; rules put back on [expr { [llength $ruled] / 2 }] nets."

# GUIDES
# The detailed router rips up and routes again only nets that have guides, so every other net's guides are kept
# aside for the route and put back after it. With them in place, its passes in repair mode moved 17 untouched nets
# of the walker trial (clock nets among them) to clear violations next to the new wires.
set touched_names {}
foreach name $touched {
  dict set touched_names $name 1
}
set kept_guides {}
foreach net [$block getNets] {
  if { [dict exists $touched_names [$net getName]] } { continue }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if { [llength $guides] > 0 } {
    dict set kept_guides $net $guides
    $net clearGuides
  }
}
utl::info FLW 872 "Guides kept aside on [dict size $kept_guides] nets."

proc eco_restore_guides { net } {
  upvar #0 kept_guides kept_guides
  foreach entry [dict get $kept_guides $net] {
    lassign $entry layer via_layer x0 y0 x1 y1 congested connected jumper
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
    odb::delete_Rect $box
  }
  dict unset kept_guides $net
}

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that it finds without an access point (DRT-1231, runs U and V):
# that net's wires come off too, its guides go back, and the route starts again, up to TOP_ECO_ROUTE_RETRIES times.
proc eco_detailed_route { block report } {
  set victims {}
  for { set attempt 1 } { 1 } { incr attempt } {
    set log $::env(REPORTS_DIR)/$::env(TOP_ECO_SLEW_OUTPUT)_route_$attempt.log
    set command [list detailed_route -output_drc $report -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1]
    if { ![catch { tee -file $log $command } message] } {
      return $victims
    }
    set stream [open $log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if { $attempt > $::env(TOP_ECO_ROUTE_RETRIES) || [llength $found] == 0 } {
      utl::error FLW 866 "Detailed route of the ECO stopped: $message"
    }
    set pin_name [string map {\\ {}} [lindex $found end]]
    if { [string match PIN/* $pin_name] } {
      set net [[$block findBTerm [string range $pin_name 4 end]] getNet]
    } else {
      set iterm [$block findITerm $pin_name]
      if { $iterm == "NULL" } {
        utl::error FLW 867 "Detailed route of the ECO stopped on $pin_name, which is not a pin: $message"
      }
      set net [$iterm getNet]
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [dict exists $::kept_guides $net] } {
      eco_restore_guides $net
    }
    lappend victims [$net getName]
    utl::warn FLW 868 "Detailed route stopped on $pin_name (attempt $attempt); wires taken off [$net getName] too."
  }
}
set route_started [clock seconds]
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
set victims [eco_detailed_route $block $drc_report]
utl::info FLW 869 "Detailed route in [eco_elapsed $route_started], [llength $victims] nets routed again for DRT-1231."

foreach net [dict keys $kept_guides] {
  eco_restore_guides $net
}

# ANTENNAS
# A diode would be a new cell and its net another route, so a violation is reported here for the ECO rounds to repair.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
set violations 0
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } { incr violations }
}
close $stream
set failures {}
if { $violations > 0 } {
  lappend failures "$violations routing violations"
}
if { ![design_is_routed -verbose] } {
  lappend failures "unrouted nets"
}
if { $moved > 0 } {
  lappend failures "$moved cells moved besides the resized ones"
}
if { $antenna_nets > 0 } {
  lappend failures "$antenna_nets nets over the antenna ratio"
}

write_db $::env(RESULTS_DIR)/$stem.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc

# Cells and nets that the ECO may change, for check_eco_changes.tcl against the database as read, and the slack and
# slew as read before the ECO, for top_eco_slew_report.tcl.
set stream [open $::env(RESULTS_DIR)/${stem}_changes.txt w]
foreach name [dict keys $resized] {
  puts $stream "cell $name"
}
foreach name [lsort -unique [concat $touched $victims]] {
  puts $stream "net $name"
}
close $stream
set stream [open $::env(RESULTS_DIR)/${stem}_before.txt w]
puts $stream [list figures {*}$before]
foreach entry $over_before {
  puts $stream [list pin {*}$entry]
}
close $stream

utl::info FLW 870 "ECO of [dict size $resized] cells and [llength $touched] nets in [eco_elapsed $started]."
if { [llength $failures] > 0 } {
  utl::error FLW 871 "The slew ECO fails its checks: [join $failures {, }]."
}
