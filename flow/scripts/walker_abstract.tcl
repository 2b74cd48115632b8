source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
set corner $::env(WALKER_VIEW_CORNER)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set suffix [dict get {slow ss typical tt fast ff} $corner]
foreach library $::env([dict get $libraries $corner]) {
  read_liberty $library
}
set stage $::env(WALKER_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# Read without drivers or port loads, and with the clock's source latency at zero, since the top supplies all three.
# The writer sets port loads aside itself, but estimated parasitics keep the loads that stood when they were made.
# From the tree on, clocks are propagated, and the routed walker is timed on its OpenRCX parasitics.
set ::walker_view 1
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $::env(SDC_FILE)
set_load 0 [all_outputs]
source $::env(LAYER_PARASITICS_FILE)
proc annotate_parasitics {stage} {
  if {[string match 6_* $stage]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}
annotate_parasitics $stage
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(WALKER_VIEWS)
file mkdir $views
set view $views/rast_walker_$suffix.lib
write_timing_model -library_name rast_walker_$suffix $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rast_walker.lef
}

# CI's views from the placed walker serve only the top's synthesis and its early checks, which read every arc as
# write_timing_model writes it; with WALKER_VIEW_RETIME = 0 the tables are kept so and the session ends here.
if {[info exists ::env(WALKER_VIEW_RETIME)] && $::env(WALKER_VIEW_RETIME) eq "0"} {
  puts "$view: setup, hold and clock-to-output tables as written, not re-timed (WALKER_VIEW_RETIME = 0)"
  exit 0
}

# SETUP AND HOLD ARCS
# write_timing_model sets the derates aside while it times the inputs, and at the top a -cell_delay derate scales a
# macro's delay arcs but never its check arcs. Each check is therefore timed again under the SDC's derates, late data
# against the early clock for setup and early data against the late clock for hold, as flat timing sees them. The
# data time is counted from the port, so the port's input delay drops out, and no CRPR enters, because no path into
# the walker shares its tree with the top's end of that path.
# Each check is timed at several transitions on the pin and written as a table over them, since the top delivers
# slews of 45 ps and more where write_timing_model takes an ideal edge.
set transitions {5 25 50 100}
set checks [dict create]
proc time_checks {ports transition} {
  global checks
  foreach object $ports {
    set port [get_full_name $object]
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${edge}_from $object -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1] {
          if {![$path is_check]} continue
          set start {}
          foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq $port} { set start [get_property $point arrival] }
          }
          if {$start eq ""} {
            error "$port: a path to [get_full_name [get_property $path endpoint]] does not pass the port"
          }
          set data [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start}]
          set latency [sta::time_sta_ui [$path target_clk_delay]]
          set check [sta::time_sta_ui [$path margin]]
          set clock_edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          if {$delay eq "max"} {
            set key [list $port setup_$clock_edge ${edge}_constraint $transition]
            set margin [expr {$data - $latency + $check}]
          } else {
            set key [list $port hold_$clock_edge ${edge}_constraint $transition]
            set margin [expr {$latency - $data + $check}]
          }
          if {![dict exists $checks {*}$key] || $margin > [dict get $checks {*}$key]} {
            dict set checks {*}$key $margin
          }
        }
      }
    }
  }
}

set data_inputs {}
set scan_enable {}
foreach object [all_inputs -no_clocks] {
  if {[get_full_name $object] eq "scan_en"} { set scan_enable $object } else { lappend data_inputs $object }
}
foreach transition $transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  time_checks $data_inputs $transition
}

# scan_en is timed with every flop's SE held at 1, as the top's shift constraints hold them, so its checks are those
# of the clock gate alone. No mode times the flops' SE pins, and the top leaves the walker's scan_en pin free in shift.
set scan_flops [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_flops
foreach transition $transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  time_checks $scan_enable $transition
}
unset_case_analysis $scan_flops
set_input_transition 0 [all_inputs -no_clocks]

set handle [open $view]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set text {}
set port {}
set type {}
set table {}
set written [dict create]
foreach line $lines {
  regexp {^\s*pin\("(.+)"\) \{$} $line -> port
  regexp {^\s*timing_type : (\w+);$} $line -> type
  regexp {^\s*(rise_constraint|fall_constraint)\(} $line -> table
  if {[regexp {^\s*timing\(\) \{$} $line]} {
    set type {}
    set table {}
  }
  if {[regexp {^\s*cell \(} $line]} {
    lappend text "  lu_table_template(check_transition) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join [lmap value $transitions { format %.5f $value }] {, }]\");" "  \}" ""
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent] && [regexp {^(setup|hold)_} $type]} {
    lappend text "$indent$table\(check_transition\) \{"
    set line "$indent  index_1(\"[join [lmap value $transitions { format %.5f $value }] {, }]\");"
  }
  if {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] && [regexp {^(setup|hold)_} $type]} {
    if {![dict exists $checks $port $type $table]} {
      error "$port has a $type $table arc that no derated path reaches"
    }
    set margins [dict get $checks $port $type $table]
    if {[dict size $margins] != [llength $transitions]} {
      error "$port has $type $table times at [dict size $margins] of [llength $transitions] transitions"
    }
    set line $head[join [lmap transition $transitions { format %.5f [dict get $margins $transition] }] ,]$tail
    dict set written $port $type $table 1
  }
  lappend text $line
}
dict for {port types} $checks {
  dict for {type tables} $types {
    dict for {table margins} $tables {
      if {![dict exists $written $port $type $table]} { error "$port: derated $type $table found, but no such arc" }
    }
  }
}
set handle [open $view w]
puts $handle [join $text "\n"]
close $handle
puts "$view: [dict size $written] input pins with setup and hold arcs timed under the derates at $transitions ps"

# CLOCK-TO-OUTPUT TABLES
# write_timing_model builds each clock-to-output table from the latest arrival at the port and the load table of the
# cell that drives it, and gives the output pin the capacitance of the net inside. That leaves out the resistance of
# that net and the early paths, which ASAP7's pin capacitance ranges make about 5% faster. Each table is therefore
# timed again at every load of its own axis, late for the arc as written and early for a twin arc. The timed tables
# already hold the net inside, so the output pin gets no capacitance of its own.
set handle [open $view]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set axes [dict create]
set port {}
set type {}
foreach line $lines {
  regexp {^\s*pin\("(.+)"\) \{$} $line -> port
  if {[regexp {^\s*timing\(\) \{$} $line]} { set type {} }
  regexp {^\s*timing_type : (\w+);$} $line -> type
  if {![regexp {^(rising|falling)_edge$} $type]} continue
  if {$port eq "" || ![regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} continue
  set axis [lmap value [split $values ,] { string trim $value }]
  if {[dict exists $axes $port] && [dict get $axes $port] ne $axis} {
    error "$port has clock-to-output tables on different load axes"
  }
  dict set axes $port $axis
}
set outputs [dict create]
foreach object [all_outputs] {
  dict set outputs [get_full_name $object] $object
}

# LOAD STEPS
# OpenROAD times a load set after the parasitics wrongly, so they are annotated again at each step.
unset_timing_derate
set clock [lindex [all_clocks] 0]
set steps [tcl::mathfunc::max {*}[lmap axis [dict values $axes] { llength $axis }]]
set measured [dict create]
for {set step 0} {$step < $steps} {incr step} {
  dict for {port axis} $axes {
    set_load [lindex $axis [expr {min($step, [llength $axis] - 1)}]] [dict get $outputs $port]
  }
  annotate_parasitics $stage

  foreach edge {rise fall} {
    set origin [sta::time_sta_ui [$clock time $edge]]
    foreach transition {rise fall} {
      foreach delay {min max} {
        foreach path [find_timing_paths -${edge}_from $clock -${transition}_to [all_outputs] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1] {
          set port [get_full_name [get_property $path endpoint]]
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          dict set measured $port $edge cell_$transition $delay $step [expr {$arrival - $origin}]
        }
      }
    }
  }
  dict for {port axis} $axes {
    foreach transition {rise fall} {
      foreach delay {min max} {
        set slew [get_property [dict get $outputs $port] slew_${delay}_$transition]
        foreach edge {rise fall} {
          dict set measured $port $edge ${transition}_transition $delay $step $slew
        }
      }
    }
  }
}

# EARLY AND LATE ARCS
# Each clock-to-output group is written with its late tables and then again, as a minimum arc, with its early ones.
# The later arc then binds setup at the top and the earlier one hold. The twin carries an sdf_cond of its own,
# because OpenSTA keeps only one of two timing groups that agree in pins, type, when and sdf_cond.
set text [list [lindex $lines 0] "  define (min_delay_flag, timing, boolean);"]
set group {}
set twins 0
foreach line [lrange $lines 1 end] {
  regexp {^\s*pin\("(.+)"\) \{$} $line -> port
  if {[dict exists $axes $port] && [regexp {^(\s*capacitance : )} $line -> head]} {
    set line "${head}0.0000;"
  }
  if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    continue
  }
  if {![llength $group]} {
    lappend text $line
    continue
  }
  lappend group $line
  if {$line ne "$indent\}"} continue

  if {![regexp {timing_type : (ris|fall)ing_edge;} [join $group] -> edge]} {
    lappend text {*}$group
    set group {}
    continue
  }
  set edge [string map {ris rise} $edge]
  if {![dict exists $axes $port]} {
    error "$port has a clock-to-output arc without a load axis"
  }
  set points [llength [dict get $axes $port]]
  foreach delay {max min} {
    set table {}
    foreach member $group {
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $member -> table
      if {[regexp {^(\s*values\(")[^"]*("\);)$} $member -> head tail]
          && [dict exists $measured $port $edge $table $delay]} {
        set values [lrange [dict values [dict get $measured $port $edge $table $delay]] 0 $points-1]
        if {[llength $values] != $points} {
          error "$port has $delay $table times at [llength $values] of its $points loads"
        }
        set member $head[join [lmap value $values { format %.5f $value }] ,]$tail
      }
      lappend text $member
      if {$delay eq "min" && [string match {*timing_type :*} $member]} {
        lappend text "$indent  min_delay_flag : true;" "$indent  sdf_cond : \"1'b1\";"
      }
    }
  }
  incr twins
  set group {}
}
set handle [open $view w]
puts $handle [join $text "\n"]
close $handle
puts "$view: $twins clock-to-output arcs timed late and early at $steps loads"
