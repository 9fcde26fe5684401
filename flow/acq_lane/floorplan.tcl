source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] != "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# outline from the cell area
# The core is sized on the netlist after the scan swap, so that the starting
# utilization counts the scan flops.
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
    * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
set core_width [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set core_height [expr {$cell_area / $utilization / $core_width}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tie cells, one for each load
set tie_masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    dict set tie_masters $master_name 1
  }
}
foreach master_name [dict keys $tie_masters] {
  set port [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
  repair_tie_fanout [lindex [get_lib_pins */$master_name/$port] 0]
}

# pins
set south {}
set north {}
foreach bterm [$block getBTerms] {
  lappend [lindex [pin_side [$bterm getName]] 0] [$bterm getName]
}
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# write side
# Every lane_rclk register is in the buffer's write side, which is fenced
# into a band along the south edge under its pins. The band spans the core
# and is as tall as the write side's cells need at the band's density.
set write_side {}
set write_side_area 0.0
foreach inst [$block getInsts] {
  if {[string match $write_side_instances [$inst getName]]} {
    lappend write_side $inst
    set write_side_area [expr {$write_side_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
      * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
}
set band_rows [expr {int(ceil($write_side_area / $write_side_density / $core_width / $row_height))}]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + $band_rows * [ord::microns_to_dbu $row_height]}]
set region [odb::dbRegion_create $block write_side]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
set group [odb::dbGroup_create $region write_side]
foreach inst $write_side {
  $group addInst $inst
}
puts [format "write side: %d cells, %.1f um2, fenced in %d rows (%.3f um) at the south edge" \
  [llength $write_side] $write_side_area $band_rows [expr {$band_rows * $row_height}]]

# taps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $::env(STAGE_OUTPUT)
