read_db $::env(VT_GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Every RVT cell that has an SLVT twin is swapped to it, which puts the walker far above the SLVT limit.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(VT_BAD_ODB)
