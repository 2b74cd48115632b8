read_db $::env(ECO_CHECK_AFTER)
set block [ord::get_db_block]
set allowed {}
set stream [open $::env(ECO_CHECK_CHANGES)]
foreach line [split [read $stream] "\n"] {
  if { [llength $line] == 2 } { dict set allowed [lindex $line 1] 1 }
}
close $stream

# One signal net outside the ECO loses its wire, and one cell outside it moves a site to the east.
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![dict exists $allowed [$net getName]] } {
    odb::dbWire_destroy [$net getWire]
    puts "Wire taken off [$net getName]"
    break
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && ![dict exists $allowed [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + [[lindex [$block getRows] 0] getSpacing] }] $y
    puts "[$inst getName] moved"
    break
  }
}
write_db $::env(ECO_BAD_ODB)
