read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# every RVT cell that has an SLVT twin is swapped to it
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin != "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped"

write_db $::env(STAGE_OUTPUT)
