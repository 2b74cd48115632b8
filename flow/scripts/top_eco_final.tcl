# LAST SETUP REPAIR ON THE ROUTED TOP
# After the ECO's whole re-route, setup is repaired once more on parasitics extracted from that route, by threshold-
# voltage swaps only: the cells of one function and drive share their layout in every flavour of the library, so
# no pin moves and no wire is touched. Any resize that changes a cell's outline stops the stage. Pins over the slew
# limit get their drivers swapped the same way; hold and capacitance are reported, not repaired: a new cell would
# need routing. It reads TOP_ECO_FINAL_INPUT and writes
# TOP_ECO_FINAL_OUTPUT (top.mk: after each round of the ECO).
source $::env(SCRIPTS_DIR)/load.tcl
# The stage's SDC keeps the reference pins that the mean clock arrival gave when the tree was built, and sign-off
# takes them again on the final layout: on run V they lay 22 ps apart for port 4's quad_ready. With
# TOP_ECO_RECONSTRAIN the design is loaded without constraints and they are read once the extraction is in, since a
# port delay with a reference pin cannot be replaced.
if { $::env(TOP_ECO_RECONSTRAIN) } {
  close [open $::env(RESULTS_DIR)/eco_unconstrained.sdc w]
  load_design $::env(TOP_ECO_FINAL_INPUT).odb eco_unconstrained.sdc
} else {
  load_design $::env(TOP_ECO_FINAL_INPUT).odb $::env(TOP_ECO_FINAL_INPUT).sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

proc final_slack_report { label } {
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# NET NAMES (as in top_eco.tcl)
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_out
  }
}

# PARASITICS
# Extracted in a session of its own, from the database as written, as in top_eco.tcl.
set extract_db $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT)_extract.odb
set extract_script $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT)_extract.tcl
write_db $extract_db
set stream [open $extract_script w]
puts $stream "read_db $extract_db"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT).spef"
close $stream
exec $::env(OPENROAD_EXE) -no_init -exit $extract_script >@ stdout 2>@ stderr
file delete $extract_db $extract_script
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT).spef
}
if { $::env(TOP_ECO_RECONSTRAIN) } {
  set ::clock_tree_built 1
  source $::env(TOP_REPAIR_SDC)
  set_propagated_clock [all_clocks]
}
final_slack_report "Routed after the ECO"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast

# OUTLINES AS ROUTED
set outlines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set outlines [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# SWAPS
# repair_timing's own swap move (-sequence vt_swap) crashes here in the global router's callback (signal 11 in
# GlobalRouter::addDirtyNet, seen on run T's final database), so the swaps are made by odb. Each pass takes every
# endpoint under the margin, worst path each, and moves each cell on it that is not yet at the fastest flavour to it;
# clock cells stay as built. A swapped cell that then leaves a pin under hold slack TOP_ECO_HOLD_MARGIN goes back.
set db [ord::get_db]
set fastest $::env(TOP_ECO_FINAL_FLAVOUR)
proc final_candidate { inst fastest } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour] || $flavour eq $fastest } { return "" }
  if { [string match $::env(TOP_CLOCK_GATE_CELLS) $master] } { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } { return "" }
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_$fastest]
  if { $faster eq "NULL" } { return "" }
  return $faster
}
set swaps {}
for { set pass 1 } { $pass <= $::env(TOP_ECO_FINAL_PASSES) } { incr pass } {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max [expr { $::env(TOP_ECO_FINAL_SETUP_MARGIN) - 1e-3 }]]
  if { [llength $paths] == 0 } { break }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell eq "" } { continue }
      set inst [sta::sta_to_db_inst $cell]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
      set faster [final_candidate $inst $fastest]
      if { $faster eq "" } { continue }
      lappend swaps $inst [$inst getMaster] $cell
      $inst swapMaster $faster
      incr count
    }
  }
  utl::info FLW 836 "Swap pass $pass: [llength $paths] endpoints under the margin, $count cells swapped."
  if { $count == 0 } { break }
}
# SLEW
# A pin over its slew limit at the slow corner gets the driver of its net at the fastest flavour too, whose stronger
# output takes some of the transition off; a pin that needs more than that needs a buffer and stays in the report.
proc final_slew_pins { file } {
  report_check_types -max_slew -violators -scenes slow > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  close $stream
  file delete $file
  return [lsort -unique $pins]
}
set slew_file $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT)_slew.rpt
for { set pass 1 } { $pass <= $::env(TOP_ECO_FINAL_SLEW_PASSES) } { incr pass } {
  set pins [final_slew_pins $slew_file]
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } { continue }
    set drivers {}
    if { [get_property $pin direction] eq "output" } {
      set drivers $pin
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
    foreach driver $drivers {
      set cell [get_cells -quiet -of_objects $driver]
      if { $cell eq "" } { continue }
      set inst [sta::sta_to_db_inst $cell]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
      set faster [final_candidate $inst $fastest]
      if { $faster eq "" } { continue }
      lappend swaps $inst [$inst getMaster] $cell
      $inst swapMaster $faster
      incr count
    }
  }
  utl::info FLW 838 "Slew pass $pass: [llength $pins] pins over the limit, $count drivers swapped."
  if { $count == 0 } { break }
}

set reverted 0
foreach { inst master cell } $swaps {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [get_property $pin slack_min] < $::env(TOP_ECO_HOLD_MARGIN) } {
      $inst swapMaster $master
      incr reverted
      break
    }
  }
}
utl::info FLW 837 "[expr { [llength $swaps] / 3 }] swaps, $reverted taken back for hold."

# Every cell keeps its place and outline.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $outlines $name] } {
    utl::error FLW 832 "$name is new: the last repair may only swap flavours."
  }
  lassign [dict get $outlines $name] master width height
  set now [$inst getMaster]
  if { [$now getName] eq $master } { continue }
  if { [$now getWidth] != $width || [$now getHeight] != $height } {
    utl::error FLW 833 "$name went from $master to [$now getName], another outline."
  }
  incr swapped
}
if { [llength [$block getInsts]] != [dict size $outlines] } {
  utl::error FLW 834 "Cells were removed: the last repair may only swap flavours."
}
utl::info FLW 835 "$swapped cells at another threshold voltage than routed, none moved."

final_slack_report "After the swaps"
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(TOP_ECO_FINAL_OUTPUT).sdc
