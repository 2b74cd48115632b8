source $::env(TOP_SCRIPTS)/top_geometry.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each SDFH takes the name of the DFFHQN that it replaces, so the fences of top_regions.tcl still find it. SI stays
# open until top_scan_stitch.tcl.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> tail]} continue
  set twin [$db findMaster SDFH$tail]
  if {$twin eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# FLOPS WITHOUT A SCAN TWIN
# The walkers are sequential blocks with chains of their own, and the clock gates pass the clock while scan_en is high.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 780 "top scan swap: [llength $plain] sequential cells without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 781 "top scan swap: $swapped flops replaced by scan flops."

# CONSTANT DRIVERS
# A net that has lost its last load takes its tie cell or buffer with it, and so on back to the tie cell. Anything
# else driving it means that the RTL changed and the chain would cut a live net.
proc drop_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      utl::error FLW 782 "top scan swap: [$net getName] is driven by [$inst getName], not by a constant."
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_constant $input }
  }
  odb::dbNet_destroy $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN OUTPUT TIES
# The RTL ties scan_out low. The ports get the column ends here and the top's lockup latches after placement.
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $bterm disconnect
  drop_constant $net
  port_net $block [$bterm getName]
  incr ports
}

# COLUMN CHAINS
# Walker id is 8 * column + row. Row 0 takes its chains from the ports in place of the RTL's ties, and row 7 drives
# the ports, so chain k of the west column runs on scan_in[k] and scan_out[k], and the east column's on k + 4.
set walkers {}
foreach inst [top_walkers] {
  dict set walkers [top_walker_id $inst] $inst
}
set rows [expr {[dict size $walkers] / 2}]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
for {set column 0} {$column < 2} {incr column} {
  set first [dict get $walkers [expr {$column * $rows}]]
  set last [dict get $walkers [expr {$column * $rows + $rows - 1}]]
  for {set k 0} {$k < 4} {incr k} {
    set bit [expr {4 * $column + $k}]

    set iterm [$first findITerm "scan_in\[$k\]"]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { drop_constant $net }
    $iterm connect [port_net $block "scan_in\[$bit\]"]

    set iterm [$last findITerm "scan_out\[$k\]"]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          utl::error FLW 783 "top scan swap: [$last getName] scan_out\[$k\] already drives [[$load getInst] getName]."
        }
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    }

    # The column ends on the north edge, a lockup latch and the whole arm away from its port, which no buffering
    # brings within a functional-mode budget. The gate passes it while scan_en is high, and in functional mode
    # scan_en's case analysis holds the port low, as the RTL has it.
    set tail [odb::dbNet_create $block "scan_column_tail_$bit"]
    $iterm connect $tail
    set gate [odb::dbInst_create $block $gate_master "scan_column_gate_$bit"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect [port_net $block "scan_out\[$bit\]"]
  }
  utl::info FLW 784 "top scan swap: scan_in\[[expr {4 * $column}]:[expr {4 * $column + 3}]\] into\
    [$first getName], scan_out from [$last getName]."
}
utl::info FLW 785 "top scan swap: $ports scan_out ties removed."
