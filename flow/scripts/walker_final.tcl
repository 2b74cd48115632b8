# NET NAMES
# Yosys keeps nets and cells in one namespace and stops on a net named like an instance, as the output of a chain's
# polarity inverter is, so such a net is renamed before the final netlist, DEF and SPEF are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    puts "net $name renamed ${name}_out"
  }
}
