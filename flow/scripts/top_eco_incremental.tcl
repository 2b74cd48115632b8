# INCREMENTAL ECO ON THE ROUTED TOP
# The second round of repair, on the top as routed after the first (top_eco.tcl and its whole re-route): slew and
# capacitance, setup, hold and useful skew are repaired on parasitics extracted from that route, at the slow and the
# fast corner. Only new and resized cells move, each with a site of padding on both sides. The incremental global
# route gives the changed nets new guides and keeps every other net's; then every signal and clock wire comes off and
# the detailed route runs again on those guides, in this session, so that each net keeps the path that the repair's
# parasitics describe. It reads TOP_ECO_INCREMENTAL_INPUT and writes TOP_ECO_INCREMENTAL_OUTPUT (top.mk: rounds 2 and 3).
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TOP_ECO_INCREMENTAL_OUTPUT)
# The stage's SDC keeps the reference pins that the mean clock arrival gave when the tree was built, and sign-off
# takes them again on the final layout: on run V they lay 22 ps apart for port 4's quad_ready. With
# TOP_ECO_RECONSTRAIN the design is loaded without constraints and they are read once the extraction is in, since a
# port delay with a reference pin cannot be replaced.
if { $::env(TOP_ECO_RECONSTRAIN) } {
  close [open $::env(RESULTS_DIR)/eco_unconstrained.sdc w]
  load_design $::env(TOP_ECO_INCREMENTAL_INPUT).odb eco_unconstrained.sdc
} else {
  load_design $::env(TOP_ECO_INCREMENTAL_INPUT).odb $::env(TOP_ECO_INCREMENTAL_INPUT).sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# As in top_eco.tcl: the cells that the repair may not use.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_slack_report { label } {
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

proc eco_hold_endpoints { margin } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr { $margin - 1e-3 }]] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# CELLS AS ROUTED
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# NET NAMES
# A trunk buffer and the net it drives share a name, and the SPEF reader then takes the net's nodes (clock_root:35)
# for pins of the instance and leaves the trunk without parasitics (STA-1652). Such nets are renamed first, as the
# final stage does too (top_final.tcl).
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_out
  }
}

# PARASITICS
# Extraction runs in a session of its own, on the database as edited so far. extract_parasitics rewrites every
# net's wire as one ordered path with junctions, and detailed_route reads such wires back with segments missing
# (run R: vias left without metal on 2,709 untouched nets, then a crash in the first pass).
set extract_db $::env(RESULTS_DIR)/${stem}_extract.odb
set extract_script $::env(RESULTS_DIR)/${stem}_extract.tcl
write_db $extract_db
set stream [open $extract_script w]
puts $stream "read_db $extract_db"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $::env(RESULTS_DIR)/${stem}_routed.spef"
close $stream
exec $::env(OPENROAD_EXE) -no_init -exit $extract_script >@ stdout 2>@ stderr
file delete $extract_db $extract_script

# One extraction serves both corners, read for each (a SPEF read once leaves the fast corner without it).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_routed.spef
}
if { $::env(TOP_ECO_RECONSTRAIN) } {
  set ::clock_tree_built 1
  source $::env(TOP_REPAIR_SDC)
  set_propagated_clock [all_clocks]
}
eco_slack_report "Routed, before the ECO"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 20 -format end -scenes fast
report_checks -path_delay min -group_path_count 20 -format end -scenes slow

# NETS LEFT WITH VIOLATIONS
# Signal nets that the detailed route's last report names are routed again here. A ruled net among them keeps the
# default width from now on: where the router tapers a wide wire into a narrow pin it leaves Rect Only shapes that
# its later passes do not move (seen next to trunk buffers' inputs on M4 and walker clock pins on M6).
set drc_nets {}
set route_report $::env(TOP_ECO_INCREMENTAL_DRC_REPORT)
if { [file exists $route_report] } {
  set stream [open $route_report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend drc_nets [string range $source 4 end]
      }
    }
  }
  close $stream
} else {
  utl::warn FLW 813 "No detailed-route report $route_report: no net is routed again for its violations."
}
set unruled 0
set drc_rerouted 0
foreach name [lsort -unique $drc_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } { continue }
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr unruled
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr drc_rerouted
  }
}
utl::info FLW 814 "Violations of the detailed route: wires taken off $drc_rerouted signal nets, rules off $unruled of them."

# NON-DEFAULT RULES
# The incremental global route that the repair keeps stops on ruled nets (see top_grt.tcl): the rules come off for
# the repair and go back afterwards, so that the global route of the next stage records them again.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend ruled $net $rule
    $net setNonDefaultRule NULL
  }
}

# SLEW
# With TOP_ECO_INCREMENTAL_SLEW = size, the driver of each pin over the slew limit at the slow corner goes to the
# smallest cell of its function and flavour with at least twice its drive, so that no net is added and each keeps its
# extracted wire. The scan flops are barred from synthesis only, so they may be sized as well.
proc eco_stronger { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+?)x(\d*)(p\d+)?f?_ASAP7_75t_([A-Z]+)$} $name -> function whole fraction flavour] } { return "" }
  set drive [expr { ($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]")) }]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if { [string match {*xp*} $candidate] || [string match {*x1p*} $candidate] } { continue }
      if { ![regexp {^(.+?)x(\d*)(p\d+)?f?_ASAP7_75t_([A-Z]+)$} $candidate -> other other_whole other_fraction other_flavour] } { continue }
      if { $other ne $function || $other_flavour ne $flavour || $other_whole eq "" } { continue }
      set other_drive [expr { $other_whole + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]")) }]
      if { $other_drive >= 2 * $drive && $other_drive < $best_drive } {
        set best $master
        set best_drive $other_drive
      }
    }
  }
  return $best
}
proc eco_slew_repair {} {
  if { $::env(TOP_ECO_INCREMENTAL_SLEW) ne "size" } {
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
    return
  }
  set file $::env(RESULTS_DIR)/eco_slew.rpt
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    report_check_types -max_slew -violators -scenes slow > $file
    set stream [open $file]
    set names {}
    foreach line [split [read $stream] "\n"] {
      if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } { lappend names $name }
    }
    close $stream
    file delete $file
    set sized {}
    foreach name [lsort -unique $names] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } { continue }
      if { [get_property $pin direction] eq "output" } {
        set drivers $pin
      } else {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $drivers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if { $inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $sized } { continue }
        set net [[sta::sta_to_db_pin $driver] getNet]
        if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } { continue }
        set stronger [eco_stronger $inst]
        if { $stronger eq "" } {
          utl::warn FLW 839 "No stronger cell for [$inst getName] ([[$inst getMaster] getName]) at $name."
          continue
        }
        utl::info FLW 840 "Slew at $name: [$inst getName] from [[$inst getMaster] getName] to [$stronger getName]."
        $inst swapMaster $stronger
        lappend sized $inst
      }
    }
    utl::info FLW 841 "Slew pass $pass: [llength $names] pins over the limit, [llength $sized] drivers sized."
    if { [llength $sized] == 0 } { break }
  }
}

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_touch [get_nets -quiet [lmap { net rule } $ruled { $net getName }]]
eco_slack_report "Taps trimmed and ports buffered"
eco_slew_repair
# The repair stops with an error when it reaches its buffer limit (RSZ-0060); what it did stands, and the rest of
# the stage goes on, with the limit's message in the log.
# Without buffering, setup repair only sizes cells already routed, so every net keeps its extracted parasitics. Run
# V's round 2 buffered, and the new nets, which have none, hid 38 ps on the path into u_intake/tri_ready.
set setup_args {}
if { !$::env(TOP_ECO_INCREMENTAL_BUFFERING) } {
  set setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
}
if { [catch { repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_pin_swap {*}$setup_args -verbose } message] } {
  utl::warn FLW 812 "Setup repair stopped: $message"
}
if { [catch { repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 8 -verbose } message] } {
  utl::warn FLW 811 "Hold repair stopped: $message"
}

# Endpoints that the repair leaves under the margin (RSZ-0064) get delay cells ahead of their pins, one at a time,
# while hold is still short and the pin's setup slack is at least TOP_ECO_DELAY_SETUP.
set added 0
for { set round 1 } { $round <= $::env(TOP_ECO_DELAY_ROUNDS) } { incr round } {
  set endpoints [eco_hold_endpoints $::env(TOP_ECO_HOLD_MARGIN)]
  if { [llength $endpoints] == 0 } {
    utl::info FLW 809 "Delay round $round: no endpoint under the hold margin."
    break
  }
  set inserted 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      utl::warn FLW 810 "No delay cell ahead of $name: a port."
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup < $::env(TOP_ECO_DELAY_SETUP) } {
      utl::warn FLW 802 [format "No delay cell ahead of %s: setup slack %.1f ps." $name $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      utl::warn FLW 807 "No delay cell ahead of $name: not a standard-cell pin."
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell $::env(TOP_ECO_DELAY_CELL) -buffer_name eco_hold_${round}_$added \
      -net_name eco_hold_net_${round}_$added \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr added
    incr inserted
  }
  utl::info FLW 803 "Delay round $round: $inserted cells ahead of [llength $endpoints] endpoints under the margin."
  if { $inserted == 0 } { break }
}
# USEFUL SKEW
# An endpoint that setup repair leaves short (run T: u_intake/tri_ready, launched from the foot's gated registers
# and caught by the notch tap, whose clocks part by 70 ps at the slow corner with the derates) gets its register's
# clock one delay cell later, where hold at that register's inputs and setup from its outputs both keep
# TOP_ECO_SKEW_SLACK ps beyond the cell's delay (TOP_CLOCK_DELAY_STEP) at the slow corner, and its clock stays within
# TOP_ECO_CLOCK_TARGET (run U's first round, without that bound, clocked u_intake/tri_ready at 602.9 ps flat).
set skewed 0
for { set round 1 } { $round <= $::env(TOP_ECO_SKEW_ROUNDS) } { incr round } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_property $path endpoint]
  }
  set inserted 0
  foreach endpoint $endpoints {
    set cell [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
    set clock_pin {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } { lappend clock_pin $pin }
    }
    if { [llength $clock_pin] != 1 } { continue }
    set need [expr { $::env(TOP_CLOCK_DELAY_STEP) + $::env(TOP_ECO_SKEW_SLACK) }]
    set hold [get_property $endpoint slack_min]
    set after 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set after [expr { min($after, [get_property $pin slack_max]) }]
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $hold < $need || $after < $need || $arrival + $::env(TOP_CLOCK_DELAY_STEP) > $::env(TOP_ECO_CLOCK_TARGET) } {
      utl::info FLW 828 [format "No clock delay at %s: hold %.1f ps at its input, setup %.1f ps from its output, clock at %.1f ps." \
        [get_full_name $endpoint] $hold $after $arrival]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -buffer_name eco_skew_${round}_$skewed \
      -net_name eco_skew_net_${round}_$skewed \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    utl::info FLW 829 [format "Clock delay at %s: hold %.1f ps at its input and setup %.1f ps from its output before, setup %.1f ps now." \
      [get_full_name $endpoint] $hold $after [get_property $endpoint slack_max]]
    incr skewed
    incr inserted
  }
  if { $inserted == 0 } { break }
}
utl::info FLW 830 "$skewed registers clocked one delay cell later."

# Setup and hold repair add and resize cells after the slew repair, so it runs once more.
eco_slew_repair
eco_slack_report "After the repair, on the extracted wires of unchanged nets"
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_check_types -max_slew -max_capacitance -violators

# PLACEMENT
# Cells that kept their master and place are locked, so that only new and resized cells are legalized, each with a
# site of padding on both sides.
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
set padded [get_cells [lmap inst $changed { $inst getName }]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 804 "[llength $changed] cells new or resized."

# ROUTING
# The guides of the changed nets are made new here; every other net keeps its guide from the route before.
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
# Routed with only the changed nets' wires off (run U's second round, twice), the detailed route stopped in its third
# pass on scan inputs of untouched registers that it found without an access point (DRT-1231), about 50 minutes into
# each attempt. Every signal and clock wire therefore comes off, and the route starts again from the guides.
set rerouted $touched
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 805 "Wires taken off $rerouted nets, $touched of them on changed cells."
unset_dont_touch [get_nets -quiet [lmap { net rule } $ruled { $net getName }]]
foreach { net rule } $ruled {
  $net setNonDefaultRule $rule
}
utl::info FLW 806 "Non-default rules put back on [expr { [llength $ruled] / 2 }] nets."
# The router can stop early on a pin of an untouched net that it finds without an access point (DRT-1231). That net's
# wires come off and the route starts again, up to TOP_ECO_ROUTE_RETRIES times; then the stage stops.
proc eco_detailed_route { block report } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
                     -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1 } message] } {
      return
    }
    # The error carries only its code; the pin is named in the stage's log.
    set log_text ""
    set log_file $::env(LOG_DIR)/$::env(TOP_ECO_INCREMENTAL_OUTPUT).log
    if { [file exists $log_file] } {
      set stream [open $log_file]
      set log_text [read $stream]
      close $stream
    }
    set found [regexp -all -inline {Pin (\S+) does not have access point} "$log_text\n$message"]
    if { $attempt > $::env(TOP_ECO_ROUTE_RETRIES) || [llength $found] == 0 } {
      utl::error FLW 815 "Detailed route of the ECO stopped: $message"
    }
    # The database keeps the escapes of bus bits in instance names, as the router prints them.
    set pin_name [lindex $found end]
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" } {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 816 "Detailed route of the ECO stopped on $pin_name, which is not a connected pin: $message"
    }
    set net [$iterm getNet]
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    utl::warn FLW 817 "Detailed route stopped on $pin_name (attempt $attempt); wires taken off [$net getName], route started again."
  }
}
eco_detailed_route $block $::env(REPORTS_DIR)/${stem}_drc.rpt

# ANTENNAS
# The routing stage leaves antenna repair to this one (SKIP_ANTENNA_REPAIR_POST_DRT): diodes go in once, and the nets
# that get them are routed again.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_before.log]
utl::info FLW 818 "Antenna check after the ECO's route: $antenna_nets nets in violation."
if { $antenna_nets > 0 && [repair_antennas] } {
  eco_detailed_route $block $::env(REPORTS_DIR)/${stem}_antenna_drc.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc
