read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# a lane pin on the north edge
set die [$block getDieArea]
place_pin -pin_name lane_valid -layer M5 -pin_size {0.024 0.5} \
  -location [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]]

# a scan flop turned back into a plain flop
foreach inst [$block getInsts] {
  if {[regexp {^SDFH(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    break
  }
}
set name [$inst getName]
set location [$inst getLocation]
set nets {}
foreach pin {CLK D QN} {
  lappend nets $pin [[$inst findITerm $pin] getNet]
}
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [$db findMaster DFFHQN${drive}_ASAP7_75t_$vt] $name]
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
foreach {pin net} $nets {
  [$plain findITerm $pin] connect $net
}

# a signal wire on M7
set net [[$block findBTerm lane_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [$die xCenter] [$die yCenter]
$encoder addPoint [expr {[$die xCenter] + 2000}] [$die yCenter]
$encoder end

write_db $::env(STAGE_OUTPUT)
