set root [file normalize [file join [file dirname [info script]] ..]]
set limit 32.0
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

# INPUTS
set levels [list \
  rast_walker [input VT_WALKER_ODB $root/build/flow/rast_walker/results/asap7/rast_walker/base/6_final.odb] \
  huacho_rast [input VT_TOP_ODB $root/build/flow/huacho_rast/results/asap7/huacho_rast/base/6_final.odb]]

# SHARE BY LEVEL
# The limit counts cells. Well taps, fillers and decaps carry no logic and stay out, and so do the walker macros at
# the top, which are counted at their own level. The area share is printed beside it.
set figures {}
foreach {level path} $levels {
  if {![file exists $path]} {
    fail "$level: database $path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$level: $path holds [$block getName]"
    continue
  }
  set count [dict create L 0 R 0 SL 0]
  set area [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr count $vt
    dict incr area $vt [$master getArea]
  }
  if {[llength $unknown]} {
    fail "$level: [llength $unknown] cells of no known threshold voltage ([lrange [lsort -unique $unknown] 0 4])"
    continue
  }
  set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  set total_area [expr {double([dict get $area L]) + [dict get $area R] + [dict get $area SL]}]
  if {$cells == 0} {
    fail "$level: no standard cells in $path"
    continue
  }
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  set area_share [expr {100.0 * [dict get $area SL] / $total_area}]
  set detail [format "%d of %d cells SLVT (%.1f%%, %.1f%% of cell area), LVT %d, RVT %d" \
    [dict get $count SL] $cells $share $area_share [dict get $count L] [dict get $count R]]
  if {$share > $limit} {
    fail "$level: $detail, above $limit%"
  } else {
    puts "ok   $level: $detail"
  }
  lappend figures [format "%s %.1f%%" $level $share]
}

puts "SLVT share: [expr {[llength $figures] ? [join $figures {, }] : {not measured}}], limit $limit% of cells;\
  $failures failures"
exit [expr {$failures > 0}]
