# NET NAMES
# As in the walker's final stage: Yosys keeps nets and cells in one namespace and stops on a net named like an
# instance, as the output of a chain's polarity inverter is, so such a net is renamed before the final netlist,
# DEF and SPEF are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    puts "net $name renamed ${name}_out"
  }
}

# MESH LAYERS
# The platform gives M8 and M9 no resistance, and the final report's drop analysis stops on the top's M8/M9 mesh
# without it (PSM-0021). The resistances are the extraction rules' (rcx_patterns.rules, RESOVER at 0.04 um width),
# like M7's there (0.0125) and in the platform (0.0125311); the capacitance is M7's, since only supply nets use M8/M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-01
