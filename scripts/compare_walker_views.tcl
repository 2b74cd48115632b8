set root [file dirname [file dirname [file normalize [info script]]]]
set results $::env(WALKER_RESULTS)
set views $::env(WALKER_VIEWS)
set work $::env(WALKER_COMPARE_DIR)
set side [expr {[info exists ::env(WALKER_COMPARE_SIDE)] ? $::env(WALKER_COMPARE_SIDE) : "both"}]
set stage [expr {[info exists ::env(WALKER_COMPARE_STAGE)] ? $::env(WALKER_COMPARE_STAGE) : "6_final"}]

# DERATES
# Both sides carry the top's own derates, as the top times the views: its -cell_delay derate scales the view's delay
# arcs but not its check arcs, so a view whose checks leave out the walker's derated paths fails here.
set top_sdc [expr {[info exists ::env(WALKER_COMPARE_SDC)] ? $::env(WALKER_COMPARE_SDC) \
  : "$root/constraints/huacho_rast_func.sdc"}]
set handle [open $top_sdc]
set derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate\s}]
close $handle
if {![llength $derates]} {
  puts "FAIL $top_sdc sets no derate"
  exit 1
}

# PORT CONDITIONS
# Both sides see the same clock, drivers, loads, port delays and derates, with no uncertainty, so every slack
# difference comes from the view alone. The long period keeps each path on the edges that the walker uses.
proc constrain {} {
  create_clock -name clk -period 10000 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [get_ports {bcast_out_* scan_out*}]
  set_load 10 [get_ports {quad_valid quad_data* credit idle}]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  foreach derate $::derates {
    eval $derate
  }
}

# WORST SLACK OF EACH PORT PATH
# Inputs give setup and hold to the registers and any path to an output. Outputs give the paths that a clock
# launches, while those that start at an input are already counted with that input.
proc record {rows key slack} {
  upvar $rows table
  if {![string is double -strict $slack] || abs($slack) > 1e6} return
  if {![dict exists $table $key] || $slack < [dict get $table $key]} { dict set table $key $slack }
}

proc measure_inputs {rows_name ports} {
  upvar $rows_name rows
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] {
          set endpoint [get_property $path endpoint]
          set kind [expr {[get_property $endpoint is_port] ? "to:[get_full_name $endpoint]" : "register"}]
          record rows [list $name $edge $delay $kind] [get_property $path slack]
        }
      }
    }
  }
}

proc measure {file} {
  set rows [dict create]
  set data_inputs {}
  set scan_enable {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} { set scan_enable $port } else { lappend data_inputs $port }
  }
  measure_inputs rows $data_inputs
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 50 \
            -endpoint_path_count 50 -sort_by_slack] {
          if {[get_property [get_property $path startpoint] is_port]} continue
          record rows [list $name $edge $delay clock] [get_property $path slack]
        }
      }
    }
  }

  # scan_en is timed with the flops' SE pins held at 1, as the top's shift constraints hold them and as the view's
  # checks were found, so that the netlist side leaves out the flops' SE checks that no mode times.
  set scan_flops [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 $scan_flops
  }
  measure_inputs rows $scan_enable

  set handle [open $file w]
  dict for {key slack} $rows {
    puts $handle [format "%s %.3f" $key $slack]
  }
  close $handle
}

# NETLIST SIDE
# The routed netlist with its OpenRCX parasitics. It also writes the harness that the view side links.
if {$side eq "netlist"} {
  foreach library $::env(WALKER_CELL_LIBS) {
    read_liberty $library
  }
  read_verilog $results/$stage.v
  link_design rast_walker
  read_spef $results/$stage.spef
  constrain
  measure $::env(WALKER_COMPARE_TABLE)

  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } elseif {![dict exists $buses $name]} {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base"
    lappend connections "    .$base\($base\)"
  }
  set handle [open $work/walker_harness.v w]
  puts $handle "module walker_harness ([join [dict keys $buses] {, }]);"
  puts $handle "[join $declarations ";\n"];"
  puts $handle "  rast_walker u_walker (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  exit 0
}

# VIEW SIDE
if {$side eq "view"} {
  foreach library $::env(WALKER_CELL_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(WALKER_VIEW_LIB)
  read_verilog $work/walker_harness.v
  link_design walker_harness
  constrain
  measure $::env(WALKER_COMPARE_TABLE)
  exit 0
}

# COMPARISON
# One session for each side and corner. A path that only one side has fails as well as one that differs by more
# than the tolerance.
proc load_table {file} {
  set table [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set table [lrange $line 0 3] [lindex $line 4]
  }
  close $handle
  return $table
}

set tolerance [expr {[info exists ::env(WALKER_COMPARE_TOLERANCE)] ? $::env(WALKER_COMPARE_TOLERANCE) : 10.0}]
set corners [expr {[info exists ::env(WALKER_COMPARE_CORNERS)] ? $::env(WALKER_COMPARE_CORNERS) : "slow typical fast"}]
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
file mkdir $work
set failures 0
foreach corner $corners {
  set suffix [dict get {slow ss typical tt fast ff} $corner]
  set ::env(WALKER_CELL_LIBS) $::env([dict get $libraries $corner])
  set ::env(WALKER_VIEW_LIB) $views/rast_walker_$suffix.lib
  foreach run {netlist view} {
    set ::env(WALKER_COMPARE_SIDE) $run
    set ::env(WALKER_COMPARE_TABLE) $work/${run}_$suffix.txt
    file delete $::env(WALKER_COMPARE_TABLE)
    if {[catch {exec sta -no_init -no_splash -exit -threads 1 [info script] > $work/${run}_$suffix.log 2>@1}] \
        || ![file exists $::env(WALKER_COMPARE_TABLE)]} {
      puts "FAIL $corner: the $run session stopped, see $work/${run}_$suffix.log"
      incr failures
      continue
    }
  }
  if {![file exists $work/netlist_$suffix.txt] || ![file exists $work/view_$suffix.txt]} continue
  set netlist [load_table $work/netlist_$suffix.txt]
  set view [load_table $work/view_$suffix.txt]

  set compared 0
  set worst 0.0
  set worst_key {}
  set misses 0
  foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $view]]] {
    if {![dict exists $view $key]} {
      puts "FAIL [lindex $key 0] $corner: [lrange $key 1 end] only in the netlist"
      incr misses
      continue
    }
    if {![dict exists $netlist $key]} {
      puts "FAIL [lindex $key 0] $corner: [lrange $key 1 end] only in the view"
      incr misses
      continue
    }
    incr compared
    set difference [expr {[dict get $view $key] - [dict get $netlist $key]}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    if {abs($difference) > $tolerance} {
      puts [format "FAIL %s %s: %s slack %.1f ps in the view, %.1f ps in the netlist" [lindex $key 0] $corner \
        [lrange $key 1 end] [dict get $view $key] [dict get $netlist $key]]
      incr misses
    }
  }
  puts [format "%s %s: %d port paths, worst difference %.1f ps (%s), %d beyond %.0f ps" \
    [expr {$misses ? "FAIL" : "ok  "}] $corner $compared $worst $worst_key $misses $tolerance]
  incr failures $misses
}
if {$failures} {
  puts "views differ from the routed walker in $failures port paths"
  exit 1
}
puts "views agree with the routed walker within $tolerance ps"
