read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# WALKER CHAINS
# At the top a chain enters a walker on scan_in[k] and leaves it on scan_out[k]. The walker's own chain file gives the
# flops in between.
set walker_chains {}
if {[info exists ::env(SCAN_WALKER_CHAINS)] && $::env(SCAN_WALKER_CHAINS) ne ""} {
  set handle [open $::env(SCAN_WALKER_CHAINS)]
  set current ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\S+) (\S+) (\d+) (\d+)$} $line -> input output length parity]} {
      set current $input
      dict set walker_chains $current [dict create output $output parity $parity flops {}]
    } elseif {[regexp {^(\d+) (.+)$} $line -> inversions path] && $current ne ""} {
      dict update walker_chains $current chain {
        dict lappend chain flops [list $inversions $path]
      }
    }
  }
  close $handle
}

# NEXT SCAN LOAD
# Follows a net through buffers and inverters to the scan loads on it: SI pins, lockup latches, walker scan inputs and
# output ports. Functional loads of a flop's output are passed by.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry current inversions
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port $port $inversions] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list macro $iterm $inversions] }
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [list [[$inst getFirstOutput] getNet] $inversions]
      } elseif {[regexp {^INV} [$master getName]]} {
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $iterm $inversions]
      } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
        lappend found [list latch $iterm $inversions]
      }
    }
  }
  return $found
}

# ARRANGEMENT AT THE TOP
# Chains 0 to 3 climb the west column and 4 to 7 the east column, each through its walkers from row 0 at the foot
# to row 7 on the same walker chain. Chains 8 and 9 stay in the top's own flops.
proc arranged {input visited} {
  set chain [scan [lindex [split $input {[]}] 1] %d]
  set expected {}
  if {$chain < 8} {
    for {set row 0} {$row < 8} {incr row} {
      lappend expected "walker\[[expr {8 * ($chain / 4) + $row}]\].u_walker scan_in\[[expr {$chain % 4}]\]"
    }
  }
  return [expr {$visited eq $expected}]
}

# TRACE
# The chain file has a line for each chain (ports, length, inversions end to end), then a line for each flop with the
# inversions from the port to the flop's output and the flop's instance path.
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { lappend inputs [$bterm getName] }
}
set inputs [lsort -dictionary $inputs]
set handle [open $::env(SCAN_CHAINS) w]
set total 0
set seen [dict create]
foreach input $inputs {
  set output [string map {scan_in scan_out} $input]
  set net [[$block findBTerm $input] getNet]
  set parity 0
  set flops {}
  set visited {}
  set ending ""
  while {$net ne "NULL" && $ending eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $input: [llength $loads] scan loads on net [plain [$net getName]] after [llength $flops] flops"
      set ending broken
      break
    }
    lassign [lindex $loads 0] kind object inversions
    incr parity $inversions
    switch $kind {
      port {
        set ending [$object getName]
      }
      latch {
        set net [[[$object getInst] findITerm Q] getNet]
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $seen [$inst getName]]} {
          fail "chain $input meets [plain [$inst getName]] twice"
          set ending broken
          break
        }
        dict set seen [$inst getName] 1
        incr parity
        lappend flops [list [expr {$parity % 2}] [plain [$inst getName]]]
        set net [[$inst findITerm QN] getNet]
      }
      macro {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![dict exists $walker_chains $pin]} {
          fail "chain $input enters [plain [$inst getName]] on $pin, and no walker chain file describes it"
          set ending broken
          break
        }
        set walker [dict get $walker_chains $pin]
        foreach flop [dict get $walker flops] {
          lassign $flop inner path
          lappend flops [list [expr {($parity + $inner) % 2}] "[plain [$inst getName]] $path"]
        }
        incr parity [dict get $walker parity]
        lappend visited "[plain [$inst getName]] $pin"
        set net [[$inst findITerm [dict get $walker output]] getNet]
      }
    }
  }
  if {$ending eq "broken"} continue
  if {$ending ne $output} {
    fail "chain $input ends at [expr {$ending eq {} ? {an open net} : $ending}], not $output"
    continue
  }
  if {[dict size $walker_chains] && ![arranged $input $visited]} {
    fail "chain $input runs through [expr {[llength $visited] ? [join $visited {, }] : {no walker}}]"
    continue
  }
  puts $handle "chain $input $output [llength $flops] [expr {$parity % 2}]"
  foreach flop $flops { puts $handle [join $flop " "] }
  incr total [llength $flops]
  puts "ok   chain $input to $output: [llength $flops] flops, [expr {$parity % 2 ? {inverting} : {data unchanged}}]"
}
close $handle

# FLOPS OFF THE CHAINS
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    incr scan_flops
  } elseif {[$master isSequential] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
    incr plain_flops
  }
}
set loose [expr {$scan_flops - [dict size $seen]}]
if {$loose} { fail "$loose of $scan_flops scan flops of this level are on no chain" }
if {$plain_flops} { fail "$plain_flops flops of this level are no scan flops" }
if {[llength $inputs] == 0} { fail "no scan_in port" }
puts "scan chains: [llength $inputs] chains, $total flops traced; $failures failures"
exit [expr {$failures > 0}]
