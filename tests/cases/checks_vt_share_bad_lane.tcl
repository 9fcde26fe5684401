read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# the lane maps to RVT and LVT alone, so its database may lack the SLVT masters
if {[$db findMaster INVx1_ASAP7_75t_SL] == "NULL"} {
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# every RVT and LVT cell that has an SLVT twin is swapped to it
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin != "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped"

write_db $::env(STAGE_OUTPUT)
