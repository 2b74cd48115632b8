set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# SESSION
# The scope is walker (the walker alone), flat (the top with every walker as its netlist) or views (the top with the
# walker's Liberty view). Figures go out as "figure NAME VALUE" lines in ps for flat_timing.py.
set scope [input FLAT_SCOPE flat]
set mode [input FLAT_MODE func]
set corner [input FLAT_CORNER slow]
set out [input FLAT_OUT .]
set walker_results $root/build/flow/rast_walker/results/asap7/rast_walker/base
set top_results $root/build/flow/huacho_rast/results/asap7/huacho_rast/base
set design [expr {$scope eq "walker" ? "rast_walker" : "huacho_rast"}]
set corner_tag [dict get {slow SS fast FF} $corner]
set view_tag [dict get {slow ss fast ff} $corner]

# INPUTS
set files [dict create sdc $root/constraints/${design}_$mode.sdc]
if {$scope in {walker flat}} {
  dict set files walker_netlist [input FLAT_WALKER_NETLIST $walker_results/6_final.v]
  dict set files walker_spef [input FLAT_WALKER_SPEF $walker_results/6_final.spef]
}
if {$scope in {flat views}} {
  dict set files top_netlist [input FLAT_TOP_NETLIST $top_results/6_final.v]
  dict set files top_spef [input FLAT_TOP_SPEF $top_results/6_final.spef]
}
if {$scope eq "views"} {
  dict set files walker_view [input FLAT_WALKER_VIEW $root/build/flow/rast_walker/views/rast_walker_$view_tag.lib]
}
# The platform's own releases of each library, as its configuration lists them.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release
    dict set files library_[file tail $library] $library
    lappend libraries $library
  }
}
dict for {name path} $files {
  if {![file exists $path]} { fail "input $name: $path is missing" }
}
if {$failures} {
  puts "flat timing $scope $mode $corner: $failures failures"
  exit 1
}

# DESIGN
foreach library $libraries { read_liberty $library }
if {$scope eq "views"} { read_liberty [dict get $files walker_view] }
if {$scope in {walker flat}} { read_verilog [dict get $files walker_netlist] }
if {$scope in {flat views}} { read_verilog [dict get $files top_netlist] }
link_design $design

# PARASITICS
# The top's SPEF covers its own nets. Each walker instance takes the walker's SPEF under its own path.
set walkers {}
if {$scope eq "walker"} {
  read_spef [dict get $files walker_spef]
} else {
  read_spef [dict get $files top_spef]
  foreach cell [get_cells -filter "ref_name == rast_walker" *] { lappend walkers [get_full_name $cell] }
  if {[llength $walkers] != 16} { fail "[llength $walkers] walker instances, not 16" }
  if {$scope eq "flat"} {
    foreach walker $walkers { read_spef -path $walker [dict get $files walker_spef] }
  }
}

# The SDC's port delays count from the registers' mean clock arrival, which sdc.tcl measures only on a propagated
# tree. Without this the ports are timed against the ideal edge, half a nanosecond ahead of the registers.
set ::clock_tree_built 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]

# PORT REFERENCE
# The register that the SDC counts the port delays from, so that the views and flat sessions can be set side by side.
if {[info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0} {
  set pin [lindex $::outside [expr {$at + 1}]]
  puts [format "figure reference %.1f %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

# CLOCK INSERTION AND SKEW
# Insertion is the late arrival of the rising edge at every flop's clock pin, and skew the spread of those arrivals.
# Lockup latches and clock gates are left out, since they are no flops. Both modes are measured alike, and a flop
# that no rising edge reaches fails the session, since none of its paths is timed. With views the walkers' flops are
# hidden, so that session only checks that the top's own flops are clocked. The arrivals are read before the path
# searches, since a search from the registers' clock pins leaves 0 ps on every clock pin that no clock reaches.
set clocked {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend clocked [list $arrival [get_full_name $pin]]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
set flops [expr {[llength $clocked] + [llength $unclocked]}]
set handle [open $out/${scope}_${mode}_${corner}_unclocked.txt w]
puts -nonewline $handle [join $unclocked "\n"]
close $handle
if {$flops == 0} {
  fail "$scope $mode $corner: no flop found"
} elseif {[llength $unclocked]} {
  fail [format "%s %s %s: %d of %d flops have no clock arrival, %s among them" $scope $mode $corner \
    [llength $unclocked] $flops [lindex $unclocked 0]]
} else {
  puts "ok   $scope $mode $corner: every one of $flops flops has a clock arrival"
}

if {$scope ne "views" && $flops > 0 && [llength $unclocked] == 0} {
  set limits [expr {$scope eq "walker" ? {350 80} : {595 100}}]
  lassign $limits insertion_limit skew_limit
  set clocked [lsort -real -index 0 $clocked]
  lassign [lindex $clocked 0] earliest earliest_pin
  lassign [lindex $clocked end] insertion latest_pin
  set skew [expr {$insertion - $earliest}]
  puts [format "figure insertion %.1f %s" $insertion $latest_pin]
  puts [format "figure skew %.1f %s %s" $skew $earliest_pin $latest_pin]
  set line [format "%s %s %s: insertion %.1f ps (limit %d) at %s" $scope $mode $corner $insertion $insertion_limit \
    $latest_pin]
  if {$insertion > $insertion_limit} { fail $line } else { puts "ok   $line" }
  set line [format "%s %s %s: skew %.1f ps (limit %d), %s to %s" $scope $mode $corner $skew $skew_limit \
    $earliest_pin $latest_pin]
  if {$skew > $skew_limit} { fail $line } else { puts "ok   $line" }
}

# WORST PATHS
proc worst {name delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts "figure $name none"
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "figure %s %.1f %s %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

set setup [worst setup max]
set hold [worst hold min]
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
worst register_setup max -from $registers_from -to $registers_to
worst register_hold min -from $registers_from -to $registers_to
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $out/${scope}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} > $out/${scope}_${mode}_${corner}_hold.rpt
foreach {name slack} [list setup $setup hold $hold] {
  if {$slack eq ""} {
    fail "$scope $mode $corner: no $name path"
  } elseif {![string is double -strict $slack]} {
    fail "$scope $mode $corner: worst $name slack reads $slack"
  } elseif {$slack < 0.0} {
    fail [format "%s %s %s: worst %s slack %.1f ps" $scope $mode $corner $name $slack]
  } else {
    puts [format "ok   %s %s %s: worst %s slack %.1f ps" $scope $mode $corner $name $slack]
  }
}

# PATHS ACROSS THE BOUNDARY
# Both top sessions are compared on the same two groups: the top's own endpoints (its flops and outputs), and the
# walker input pins, where the views session has its checks. In the flat session the same paths end at the loads
# that each input pin's net reaches inside its walker.
# Each group is the worst slack found on its pins, since path searches over lists this long did not end in 15 minutes.
proc worst_on_pins {name property pins} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    puts "figure $name none"
  } else {
    puts [format "figure %s %.1f %s" $name $worst $where]
  }
}

if {$scope ne "walker"} {
  set prefixes [lmap walker $walkers { string cat $walker / }]
  set top_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} { lappend top_ends $pin }
  }
  set walker_inputs {}
  foreach pin [get_pins -of_objects [get_cells $walkers] -filter "direction==input"] {
    set name [get_full_name $pin]
    if {[string match */clk $name]} continue
    if {$scope eq "views"} {
      lappend walker_inputs $pin
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==input"] {
      if {[string first [lindex [split $name /] 0]/ [get_full_name $load]] == 0} { lappend walker_inputs $load }
    }
  }
  foreach property {slack_max slack_min} name {setup hold} {
    worst_on_pins top_$name $property $top_ends
    worst_on_pins into_walkers_$name $property $walker_inputs
  }
}

puts "flat timing $scope $mode $corner: $failures failures"
exit [expr {$failures > 0}]
