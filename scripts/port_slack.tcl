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
# The top is read as sign-off reads it: its netlist and extraction with the walkers as their Liberty views, one corner
# and one mode a session. Setup is read at the slow corner and hold at the fast one.
set mode [input PORT_MODE func]
set corner [input PORT_CORNER slow]
set top_results [input PORT_TOP_RESULTS $root/build/flow/huacho_rast/results/asap7/huacho_rast/base]
set views [input PORT_WALKER_VIEWS $root/build/flow/rast_walker/views]
set corner_tag [dict get {slow SS fast FF} $corner]
set view_tag [dict get {slow ss fast ff} $corner]
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# INPUTS
set files [dict create \
  sdc $root/constraints/huacho_rast_$mode.sdc \
  netlist [input PORT_TOP_NETLIST $top_results/6_final.v] \
  spef [input PORT_TOP_SPEF $top_results/6_final.spef] \
  view $views/rast_walker_$view_tag.lib]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release
  }
}
foreach path [concat [dict values $files] $libraries] {
  if {![file exists $path] || [file size $path] == 0} { fail "input $path is missing or empty" }
}
if {$failures} {
  puts "port slack $mode $corner: $failures failures"
  exit 1
}

# DESIGN
foreach library $libraries { read_liberty $library }
read_liberty [dict get $files view]
read_verilog [dict get $files netlist]
link_design huacho_rast
read_spef [dict get $files spef]
set ::clock_tree_built 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]

# PORT GROUPS
# Each quad port is one group of its valid, ready and data bits. The scan ports are timed in shift only.
set groups [dict create]
dict set groups link_in [get_ports {tri_valid tri_data[*]}]
dict set groups tri_ready [get_ports tri_ready]
for {set port 0} {$port < 8} {incr port} {
  set data {}
  for {set bit [expr {$port * 144}]} {$bit < ($port + 1) * 144} {incr bit} { lappend data "quad_data\[$bit\]" }
  dict set groups quad_ready_$port [get_ports "quad_ready\[$port\]"]
  dict set groups quad_out_$port [get_ports [concat "quad_valid\[$port\]" $data]]
}
dict set groups rst_n [get_ports rst_n]
dict set groups idle [get_ports idle]
if {$mode eq "shift"} {
  dict set groups scan_in [get_ports {scan_in[*]}]
  dict set groups scan_out [get_ports {scan_out[*]}]
}

# WORST PATH OF EACH GROUP
puts [format "%-14s %-6s %-5s %10s  %s" group mode check "slack ps" "start -> end"]
dict for {group ports} $groups {
  if {[llength $ports] == 0} {
    fail "$group: no port found"
    continue
  }
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "$group $mode $check: no timed path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "$group $mode $check: slack reads $slack"
    continue
  }
  puts [format "%-14s %-6s %-5s %10.1f  %s -> %s" $group $mode $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "port slack $mode $corner: $failures failures"
exit [expr {$failures > 0}]
