# outline
set core_margin 1.08
set south_band 10.8
set north_band 40.0

# pins
# Each lane's pins sit under its partition, the clock and strobe pins enter
# from the west, and results, registers and test pins leave north.
proc pin_side {name} {
  if {[regexp {^lane([0-9]+)_} $name -> lane]} {
    return [list south u_lane$lane]
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit < 32} {
    return [list south u_lane[expr {$bit / 4}]]
  }
  if {$name in {core_clk scan_clk core_rst_n epoch_strobe}} {
    return {west {}}
  }
  return {north {}}
}
set channel_pins {core_clk scan_clk}
set channel_pin_reach 3.0
set horizontal_pin_layer M4
set vertical_pin_layer M5

# macros
# Partitions in a row at the south edge, each with its SRAM pair above it
# past a channel. The ring SRAM is mirrored so that both SRAMs face the back
# end between them.
set partition_master acq_lane
set ring_master fakeram_256x128
set accumulation_master fakeram7_256x256
set macro_orientation {acq_lane R0 fakeram_256x128 MY fakeram7_256x256 R0}
set macro_pin_face {fakeram_256x128 east fakeram7_256x256 west}
set channel_width 12.0
set channel_tolerance 0.5
set macro_halo 2.0
set sram_back_gap 2.0
# no column region is filled beyond this density
set column_region_density 0.6

# routing and supply
set signal_layers M2-M7
# Clock wires start at M5, so that their east-west runs, the trunk's above
# all, go on M6, the only such layer above M4 (runs/clock_trunk.rst).
set clock_layers M5-M7
set top_routing_layer M7
set supply_pin_layer M7

# placement
set tap_distance 25
# The top's cells fill about a tenth of the area that the macros leave. At a
# target of 0.60 the placement packed each column's share at both ends of its
# gap, next to the lane's dump pins and to the shared back end, and left the
# middle empty: in run top-11 the lowest 11 um of column 4's gap held 1,203
# cells (47% of its area), the middle 5%, the whole gap 16%. The detailed
# route's markers lay there (7,793 of 9,043 after its fourth pass, at y 226 to
# 237 um, Lef58EolKeepOut, shorts and spacing on M2 to M4).
set place_density 0.35

# scan
set scan_enable_port scan_en

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# timing repair, in ps and percent
set setup_margin 10
set hold_margin 15
# The ECO's hold margin covers the change that its full new route brings:
# with 10 ps, run top-5 ended up to 16.5 ps short at FF after routing.
set eco_hold_margin 25
# The ECO repairs slew with a margin, in percent of the limit: run top-5 left
# four pins up to 59.7 ps over the 320 ps limit at SS after the ECO's new
# route (worst u_column0/_1626_/Y, an INVx1 driving lane 0's cfg_data[10]).
set eco_slew_margin 20
set max_utilization 75

# routing
set routing_adjustments {M2 0.5 M3 0.4 M4-M7 0.2}

# cells that repair and the clock tree add in the SRAM band
# The detailed placer keeps every cell that is not in a region's group out of
# the region, and a buffer that repair puts in the middle of a column's gap
# lies more rows from its edge than the placer may move it: the top's
# placement checks stopped with DPL-0036 on 198 such buffers. Between the
# regions lie only the SRAMs, their halos and strips of 2 um between
# neighbouring columns, where no cell fits either (three more buffers). So
# before each legalization every core cell without a group whose centre lies
# in the band of the regions' rows, at most region_join_reach um beyond the
# outer regions, joins the group of the nearest region.
set region_join_reach 40.0
proc join_regions {} {
  set block [ord::get_db_block]
  if {$block == "NULL" || [llength [$block getRegions]] == 0} {
    return
  }
  set reach [ord::microns_to_dbu $::region_join_reach]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set band_x0 [expr {[::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $reach}]
  set band_x1 [expr {[::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $reach}]
  set joined 0
  foreach inst [$block getInsts] {
    # tie cells count too: at a placement density of 0.35 the placer put the
    # ring writers' TIELOx1 cells inside the gaps (DPL-0036 on 35 of them)
    set type [[$inst getMaster] getType]
    if {[$inst getGroup] != "NULL" || $type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $band_x0 || $x > $band_x1} {
      continue
    }
    set nearest ""
    set distance 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$y <= $y0 || $y >= $y1} {
        continue
      }
      set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      if {$nearest == "" || $d < $distance} {
        set nearest $group
        set distance $d
      }
    }
    if {$nearest != ""} {
      $nearest addInst $inst
      incr joined
    }
  }
  puts "cells joined to the column regions: $joined"
}

# padding of the columns' cells
# The hold buffers and repairs that later stages add are legalized next to
# their pins, where the share already stands densest. Each cell of a column
# region's group keeps column_padding sites free on either side at every
# legalization, so that the pins of neighbouring cells stay reachable.
set column_padding 1
proc pad_columns {} {
  set block [ord::get_db_block]
  set padded 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dpl::set_padding_inst $inst $::column_padding $::column_padding
      incr padded
    }
  }
  puts "cells of the column regions padded: $padded"
}
if {[info commands detailed_placement_of_tool] == ""} {
  rename detailed_placement detailed_placement_of_tool
  proc detailed_placement {args} {
    join_regions
    pad_columns
    detailed_placement_of_tool {*}$args
  }
}
