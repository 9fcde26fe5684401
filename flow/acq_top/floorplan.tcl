source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# macros by master
set partitions {}
set ring_srams {}
set accumulation_srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name == $partition_master && [regexp {u_lane([0-9]+)} [$inst getName] -> lane]} {
    dict set partitions $lane $inst
  } elseif {$master_name == $ring_master && [regexp {u_post([0-9]+)/} [$inst getName] -> lane]} {
    dict set ring_srams $lane $inst
  } elseif {$master_name == $accumulation_master && [regexp {u_post([0-9]+)/} [$inst getName] -> lane]} {
    dict set accumulation_srams $lane $inst
  }
}
set lanes [lsort -integer [dict keys $partitions]]
puts "partitions [llength $lanes], ring SRAMs [dict size $ring_srams], accumulation SRAMs [dict size $accumulation_srams]"

# outline
# The partitions set the pitch and the height. Every size snaps to the placement
# grid so that the macros and the rows line up.
set site_width 0.054
set row_height 0.27
set lane_master [[dict get $partitions [lindex $lanes 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_height [ord::dbu_to_microns [[[dict get $ring_srams [lindex $lanes 0]] getMaster] getHeight]]
set pitch [snap [expr {$lane_width + $channel_width}] $site_width]
set die_width [snap [expr {[llength $lanes] * $pitch + $channel_width}] $site_width]
set lane_y [snap [expr {$core_margin + $south_band}] $row_height]
set sram_y [snap [expr {$lane_y + $lane_height + $channel_width}] $row_height]
set die_height [snap [expr {$sram_y + $sram_height + $north_band}] $row_height]
puts [format "die %.3f x %.3f um, lane pitch %.3f um" $die_width $die_height $pitch]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions and SRAM columns
foreach lane $lanes {
  set lane_x [snap [expr {$channel_width + $lane * $pitch}] $site_width]
  place_macro -macro_name [[dict get $partitions $lane] getName] -location [list $lane_x $lane_y] -orientation R0

  set column_west [expr {$lane_x - $channel_width / 2.0 + $sram_back_gap / 2.0}]
  set column_east [expr {$lane_x + $lane_width + $channel_width / 2.0 - $sram_back_gap / 2.0}]
  set ring [dict get $ring_srams $lane]
  set accumulation [dict get $accumulation_srams $lane]
  set accumulation_width [ord::dbu_to_microns [[$accumulation getMaster] getWidth]]
  place_macro -macro_name [$ring getName] -location [list [snap $column_west $site_width] $sram_y] -orientation MY
  place_macro -macro_name [$accumulation getName] \
    -location [list [snap [expr {$column_east - $accumulation_width}] $site_width] $sram_y] -orientation R0
  dict set column_gaps $lane [list \
    [expr {[ord::dbu_to_microns [[$ring getBBox] xMax]] + $macro_halo}] $sram_y \
    [expr {[ord::dbu_to_microns [[$accumulation getBBox] xMin]] - $macro_halo}] [expr {$sram_y + $sram_height}]]
}

# column regions
# Each column's share of the back end (ring writer, SRAM ports and their
# registers) stays between its two SRAMs, so that its clock tree and the
# SRAMs' clock taps are local. The detailed placer keeps every other cell
# out of a region. A region for the shared back end in the north band
# pushed the result FIFO's output stage away from its pins and missed setup
# by 483.2 ps at res_ready after global placement, so the shared back end is
# left to the placer, which puts it in the middle beside the merger.
proc column_region {name boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "region %s: %d cells, %.1f um2 in %.1f um2" $name [llength $members] $cell_area $area]
  if {$members == {} || $cell_area > $::column_region_density * $area} {
    error "region $name does not hold its cells"
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE"} {
    continue
  }
  if {[regexp {^u_post([0-9]+)/} [$inst getName] -> lane]} {
    dict lappend members $lane $inst
  }
}
foreach lane $lanes {
  column_region column_$lane [list [dict get $column_gaps $lane]] [dict get $members $lane]
}

# rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows between partitions
# Nothing crosses the channels between partitions but wires, so their rows go.
# That keeps the back ends in their columns and saves the endcaps.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach lane [lrange $lanes 1 end] {
    set west_box [[dict get $partitions [expr {$lane - 1}]] getBBox]
    set east_box [[dict get $partitions $lane] getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] \
      && [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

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
set sides {}
foreach bterm [$block getBTerms] {
  lassign [pin_side [$bterm getName]] side partition
  dict lappend sides [list $side $partition] [$bterm getName]
}
# the clock pins enter at the channel's height, where the core clock's trunk
# runs east
set channel_y [expr {$lane_y + $lane_height + $channel_width / 2.0}]
set_io_pin_constraint -pin_names $channel_pins \
  -region left:[expr {$channel_y - $channel_pin_reach}]-[expr {$channel_y + $channel_pin_reach}]
dict for {place names} $sides {
  lassign $place side partition
  set names [lmap name $names {expr {$name in $channel_pins ? [continue] : $name}}]
  if {$names == {}} {
    continue
  }
  switch $side {
    west { set_io_pin_constraint -region left:* -pin_names $names }
    north { set_io_pin_constraint -region top:* -pin_names $names }
    south {
      set box [[$block findInst $partition] getBBox]
      set_io_pin_constraint -pin_names $names \
        -region bottom:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
    }
  }
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# taps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $::env(STAGE_OUTPUT)
