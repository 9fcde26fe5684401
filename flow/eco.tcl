source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# output ports driven straight from a register
# The scan outputs leave their chains' last flops, so each port gets a
# buffer of its own beside the pin.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $::env(VT_TAGS) 0]]
set changed {}
set rewired {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getFirstOutput] == "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![[$driver getMaster] isSequential]} {
    continue
  }
  set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set output [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  lappend rewired $net $output
  [$buffer findITerm Y] connect $output
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "buffered [$bterm getName] after [$driver getName]"
}
puts "port buffers added: [llength $changed]"

# legalize the new cells alone
if {$changed != {}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && $inst ni $changed} {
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

  # the old wires of changed nets go, so that only their new pins are routed
  global_route -start_incremental
  foreach net $rewired {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
write_db $::env(STAGE_OUTPUT)
