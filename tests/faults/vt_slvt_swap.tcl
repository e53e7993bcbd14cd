# deliberate test bug: every RVT cell in the north half of the core, next to the L2 ports, is
# swapped to its SLVT twin, as a timing fix applied by region would leave the database
read_db $::env(LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.+)_ASAP7_75t_R$} [$master getName] -> cell]} continue
  if {[[$inst getBBox] yCenter] <= $middle} continue
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"

write_db $::env(LAYOUT)
