set block [ord::get_db_block]

# cells by kind
set logic_cells 0
set slvt_cells 0
set flops 0
set physical_cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] == "CORE_WELLTAP" || [$master isEndCap] || [$master isFiller]} {
    incr physical_cells
  } else {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

puts [format "summary: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, %d cells, %d taps, %d macros, %d scan flops, slvt %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  $logic_cells $physical_cells $macros $flops [expr {100.0 * $slvt_cells / $logic_cells}]]
source $::env(FLOW_DIR)/hold_census.tcl
