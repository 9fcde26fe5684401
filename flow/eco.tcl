source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# nets named like an instance
# The parasitics name a net's nodes after the net, and such a net's nodes
# read as the instance's pins, so the net is renamed as in the final stage.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename [$net getName]_net
  }
}

# parasitics of the routed nets
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/eco_$mode.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$mode eq "shift"} {
  open_clock_gates_in_shift $scan_enable_port
}
set_propagated_clock [all_clocks]
# The placement estimate serves the nets without wires and those that the
# repair changes. Without it the repair asked the global router about each
# such net, and had not ended its first pass after 25 minutes.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/eco_$mode.spef
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco $mode: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# port buffers
# Every data port gets a buffer beside its pin, ahead of the logic or the
# partition pins that it meets. Clocks and ports under case analysis keep
# their nets.
if {$mode eq "func"} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
}

# slew and capacitance on the extracted wires, with a margin for the nets
# that are routed again
repair_design -slew_margin $eco_slew_margin

# setup repair in func
# On run top-5 the port buffers and the new route left 15 endpoints behind
# res_ready 6.9 ps short of setup at SS, which no repair had looked at.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
}

# hold repair
# One call of the hold repair can stop well short of its margin: on run top-8
# it ended at -23.5 ps in func after 18,267 buffers (RSZ-0064), and a second
# call took it to -6.3 ps, where a third gained nothing (12 endpoints left
# below zero). The repair is called again while the worst hold gains, at most
# eco_hold_rounds times. The count is set here, not in the level's settings,
# which every stage of the level hashes.
set eco_hold_rounds 4
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
for {set round 2} {$round <= $eco_hold_rounds} {incr round} {
  set before [sta::worst_slack -min]
  if {$before >= $eco_hold_margin} {
    break
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  set after [sta::worst_slack -min]
  puts [format "eco %s: hold repair round %d: worst hold %.1f ps to %.1f ps" $mode $round $before $after]
  if {$after <= $before} {
    break
  }
}

# new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "eco $mode: [dict size $changed] new or resized cells"

# legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Each net on a changed cell loses its wire, so that only it is routed again.
set rewired [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rewired [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco $mode: [dict size $rewired] nets lose their wires"

puts "eco $mode: after repair, changed nets estimated from placement"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(STAGE_OUTPUT)
