# Top clock tree
#
# The core clock runs from the test mux at the west pin along the channel
# north of the partitions as a balanced trunk: a binary tree of buffers on
# one line, whose every branch point halves the columns it serves, so that
# every column's leaf sees the same buffers and the same wire. At each
# column's leaf hang the lane's clock gate (beside the partition's clock
# pin), the column's clock gate and the column's ungated registers; the
# shared back end's gate hangs on the leaf nearest its registers.
#
# The trunk's repeaters and spacing come from runs/clock_trunk.rst, and its
# nets take a rule of double width and spacing, which keeps them near the
# probe's extracted delay per um among other wires.
#
# The tree builder then builds a tree below each gate and each group of
# registers alone (-clk_nets), and the groups are balanced afterwards by
# buffer chains at their inputs: first the registers of each gated group
# against those behind its inner clock gates, then every group of every
# column, the lanes counted with their internal insertion from the lane's
# view, against the latest.
#
# The tree builder reads a lane view's clock tree path as if in ns and pads
# every other sink by tens of ns, so the views' insertion is left out of the
# builder (-no_insertion_delay) and counted here instead.

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, far ahead
# of the back ends' registers. Their clock pins are taken off before the tree
# is built and hung on the register tree where it runs about 60 ps ahead of
# the registers, which the read paths into the accumulators use. Both SRAMs'
# clock pins lie at the top corners of their column's gap, and the ungated
# buffers of the column's tree sit near the middle of the gap, so the ring
# SRAM of column 0 found none within 50 um (trial of the clock tree stage on
# lane views from the lane's global route); the reach is 70 um.
set sram_masters {fakeram_256x128 fakeram7_256x256}
set sram_clock_lead 60.0
set sram_tap_reach 70.0

set clock_tree_options {-no_insertion_delay}

# trunk and fan-out buffers, and the longest wire one trunk buffer drives, in um
set trunk_buffer BUFx12f_ASAP7_75t_SL
set fan_buffer BUFx16f_ASAP7_75t_L
set direct_buffer BUFx12f_ASAP7_75t_L
set trunk_segment 130.0

# at most this many clock gates share one net; larger sets are split by
# location behind buffers of their own
set gate_cluster_size 8
set cluster_buffer BUFx8_ASAP7_75t_L

# The lane and back-end gates drive a partition's clock pin and a whole back
# end's tree, which the wrapper's ICGx1 does slowly (110 ps into a lane).
set gate_master ICGx4_ASAP7_75t_L

# an inner gate of a back end is hung on the back end's tree within this reach, in um
set gate_tap_reach 60.0

# balancing chains
set chain_buffer BUFx4_ASAP7_75t_L
# The first pass counts a group's chain with this step and the second with
# the step it measured, 23.7 to 24.8 ps in every run so far. A guess below
# the true step makes the first pass overshoot the groups furthest behind
# (run top-12's trial of this stage: 13 chain buffers of 24.7 ps for a
# shortfall of 264.7 ps), and the second pass then delays every other group
# to them; a guess above it leaves a shortfall for the second pass.
set chain_step_guess 30.0

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {master_name} {
  return [expr {[string match SDF* $master_name] || [string match DFF* $master_name]}]
}

proc is_gate {master_name} {
  return [string match ICG* $master_name]
}

proc clock_pin {inst} {
  set master_name [[$inst getMaster] getName]
  if {[is_register $master_name]} {
    return [$inst findITerm CLK]
  }
  if {[is_gate $master_name]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# a cell on a free spot near (x, y), in dbu, off every macro
proc place_near {inst x y} {
  set block [ord::get_db_block]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set margin [dbu 2.0]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $margin}]
      } else {
        set x [expr {[$box xMax] + $margin}]
      }
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# a buffer named NAME on NET at (x, y); returns its output net
proc clock_buffer {master_name name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $output
}

# repeaters from from_x to to_x on the trunk line, the last one at to_x
proc trunk_run {net from_x to_x y name} {
  global trunk_buffer trunk_segment
  set length [expr {abs([microns $to_x] - [microns $from_x])}]
  set count [expr {max(1, int(ceil($length / $trunk_segment)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
    set net [clock_buffer $trunk_buffer clock_trunk_${name}_$index $net $x $y]
  }
  return $net
}

# the binary trunk over the columns whose leaf positions are XS
proc trunk_node {net from_x columns y name} {
  global leaf_nets
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] column x
    dict set leaf_nets $column [trunk_run $net $from_x $x $y ${name}]
    return
  }
  set xs {}
  foreach entry $columns {
    lappend xs [lindex $entry 1]
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set node [trunk_run $net $from_x $centre $y $name]
  if {$name eq "t"} {
    # The groups that hang on the centre node share one buffer beside it,
    # so that the trunk's node keeps its two branches and one load.
    set ::trunk_centre [list [clock_buffer $::fan_buffer clock_centre_tap $node $centre $y] $centre]
  }
  set half [expr {[llength $columns] / 2}]
  set sorted [lsort -integer -index 1 $columns]
  trunk_node $node $centre [lrange $sorted 0 [expr {$half - 1}]] $y ${name}0
  trunk_node $node $centre [lrange $sorted $half end] $y ${name}1
}

# every register and gate clock pin below NET, through buffers and gates,
# as {pin_name ...}; lanes count as their core_clk pin
proc sinks_below_net {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sinks [concat $sinks [sinks_below $iterm]]
  }
  return $sinks
}

proc sinks_below {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {[[$iterm getMTerm] getName] == "core_clk"} {
      return [list lane:[$inst getName]]
    }
    return {}
  }
  if {[is_register $master_name]} {
    return [list [$inst getName]/CLK]
  }
  if {[is_gate $master_name]} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[string match BUF* $master_name]} {
    set output [[$inst findITerm Y] getNet]
  } else {
    return {}
  }
  if {$output == "NULL"} {
    return {}
  }
  return [sinks_below_net $output]
}

# the buffers that drove only NET and the loads it lost, up to a port
proc remove_unloaded {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc nearest_column {columns x} {
  set best {}
  set best_distance 1e30
  dict for {lane column} $columns {
    set distance [expr {abs($x - [lindex $column 0])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $lane
    }
  }
  return $best
}

proc before_clock_tree {} {
  global sram_masters fan_buffer direct_buffer clock_tree_options leaf_nets fan_nets inner_gates
  set block [ord::get_db_block]
  set inner_gates {}
  set ::centre_taps {}

  # scan inputs of the top's own chains beside their first flop
  # The floorplan places these pins before the chains exist, and the pin
  # placer put the four unconnected scan inputs at the east end of the north
  # edge, up to 605 um from the flop that starts each chain (scan_in[34] at
  # x 760.7 um, its first flop in u_post1 at x 155.3 um). Each moves to the
  # north edge straight above its first flop.
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name] || [lindex [pin_side $name] 0] != "north"} {
      continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan input $name does not start one chain"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [inst_centre [[lindex $loads 0] getInst]] x y
    # the nearest spot at least four tracks from every other pin on the layer
    # (place_pin does not look, and two pins on one spot stop the global
    # router with GRT-0080)
    set step [expr {4 * [$layer getPitch]}]
    set taken {}
    foreach other [$block getBTerms] {
      if {$other == $bterm} {
        continue
      }
      foreach bpin [$other getBPins] {
        foreach other_box [$bpin getBoxes] {
          if {[$other_box getTechLayer] == $layer && [$other_box yMax] == [$die yMax]} {
            lappend taken [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
          }
        }
      }
    }
    set spot $x
    for {set offset 0} {$offset < 1000} {incr offset} {
      set spot [expr {$x + ($offset % 2 ? 1 : -1) * (($offset + 1) / 2) * $step}]
      set free 1
      foreach other_x $taken {
        if {abs($other_x - $spot) < $step} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {!$free} {
      error "no free spot on the north edge for $name"
    }
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [microns $spot] [microns [$die yMax]]] \
      -pin_size [list [microns [$box getDX]] [microns [$box getDY]]] -force_to_die_boundary
  }

  # long wires that stitching made
  # Stitching joins the top's chains after the placement's repair, so a scan
  # input that starts a chain in a column drove 112 fF of wire unbuffered
  # (scan_in[34] into u_post1, 2,699 ps of slew and 825.7 ps short of setup
  # in func after this stage's timing repair, which does not buffer a port's
  # net). Slew, load and wire length are repaired here, before the tree.
  estimate_parasitics -placement
  repair_design

  # SRAM clock pins, each SRAM keeping its clock net's name as a property
  # so that the database can be taken up again between the two steps
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    odb::dbStringProperty_create $inst clock_net [[$clock_pin getNet] getName]
    $clock_pin disconnect
    incr count
  }
  puts "SRAM clock pins taken off: $count"

  # columns, channel and the north band
  set columns {}
  set lane_top 0
  set sram_bottom 1e12
  set sram_top 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[regexp {^u_lane([0-9]+)$} [$inst getName] -> lane]} {
      set pin_box [[$inst findITerm core_clk] getBBox]
      dict set columns $lane [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$box xMin] [$box xMax]]
      set lane_top [expr {max($lane_top, [$box yMax])}]
    } else {
      set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
      set sram_top [expr {max($sram_top, [$box yMax])}]
    }
  }
  set channel_y [expr {($lane_top + $sram_bottom) / 2}]

  # the core clock's sinks come off the mux
  set root_net [$block findNet core_clock]
  set root_driver [$root_net getFirstOutput]
  lassign [inst_centre [$root_driver getInst]] mux_x mux_y
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  puts [format "core clock: %d sinks taken off the mux at (%.1f, %.1f), channel at y %.1f" \
    [llength $sinks] [microns $mux_x] [microns $mux_y] [microns $channel_y]]

  # trunk
  set leaf_nets {}
  set entries {}
  dict for {lane column} $columns {
    lappend entries [list $lane [lindex $column 0]]
  }
  set first [clock_buffer $::trunk_buffer clock_trunk_root $root_net $mux_x $channel_y]
  trunk_node $first $mux_x $entries $channel_y t
  # Double width only on M6 and M7, where the trunk runs: a double-width
  # wire on M4 or M5, where it reaches down to its buffers, meets the vias in
  # shapes that are not rectangles, and the detailed route of run top-11 kept
  # about 800 such markers (Rect Only, M4 and M5) along the trunk through all
  # its passes.
  create_ndr -name clock_trunk -spacing {*2} -width {M6 *2 M7 *2}
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    }
  }
  puts "trunk: $trunk_nets nets at double width and spacing"
  dict for {lane net} $leaf_nets {
    puts "leaf of column $lane: [$net getName], driver [[[$net getFirstOutput] getInst] getName]"
  }

  # scan clock of the rclk test muxes from the trunk's leaves
  # Each lane's rclk test mux takes scan_clk in test mode. Straight from the
  # scan_clk pin, that net ran along the south edge as a signal, buffered by
  # repair only, and reached the muxes 289 to 611 ps after the pin at FF in
  # shift, so every lane input missed hold by up to 439.6 ps against the
  # tester's mean arrival, shift took 2,003 port hold buffers, and the chain
  # of 33 on lane7_rst_n missed its recovery bound in func by 363.7 ps
  # (run top-10's global route). In test mode the trunk carries scan_clk
  # (the root mux selects it), so each mux's test input moves to a buffer on
  # its column's leaf: the mux's function is unchanged, since its test input
  # counts only while test_mode selects it, and the root mux gives scan_clk
  # then.
  dict for {lane net} $leaf_nets {
    set mux [$block findInst u_rclk_mux$lane/u_cell]
    if {$mux == "NULL"} {
      error "no rclk test mux for lane $lane"
    }
    set test_pin [$mux findITerm A1]
    set scan_net [$test_pin getNet]
    lassign [inst_centre $mux] mux_x mux_y
    set output [clock_buffer $::direct_buffer clock_rclk_test_$lane $net $mux_x $channel_y]
    $test_pin disconnect
    $test_pin connect $output
    remove_unloaded $scan_net
  }

  # sinks by column: lane gate, back-end gate and ungated groups
  set fan_nets {}
  set groups {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^u_lane_gate([0-9]+)/} $name -> lane]} {
      set net [dict get $leaf_nets $lane]
      $iterm connect $net
      lassign [dict get $columns $lane] pin_x
      place_near $inst $pin_x [expr {$lane_top + [dbu 1.0]}]
      $inst swapMaster [[ord::get_db] findMaster $::gate_master]
      continue
    }
    if {[regexp {^u_post_gate([0-9]*)/} $name -> lane]} {
      # The back end's gate sits at its registers' centre and the builder
      # builds one tree below it. Its inner gates come off that net and are
      # hung on the built tree where their registers then meet the others.
      set output [[$inst findITerm GCLK] getNet]
      set xs 0
      set ys 0
      set loads_below [loads $output]
      foreach load $loads_below {
        lassign [inst_centre [$load getInst]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {$xs / [llength $loads_below]}]
      set y [expr {$ys / [llength $loads_below]}]
      set group post$lane
      if {$lane == ""} {
        # The shared back end spans the middle of the north band, and its
        # tree below the gate is the deepest of the top. It takes the clock
        # from the trunk's centre node, ahead of the leaves, through a
        # buffer in the channel below it.
        lassign $::trunk_centre centre_net centre_x
        set tap [clock_buffer $::direct_buffer clock_centre_tap_post $centre_net $x $channel_y]
        $iterm connect $tap
        lappend ::centre_taps $tap
      } else {
        $iterm connect [dict get $leaf_nets $lane]
      }
      place_near $inst $x $y
      $inst swapMaster [[ord::get_db] findMaster $::gate_master]
      foreach load $loads_below {
        set load_inst [$load getInst]
        if {[is_gate [[$load_inst getMaster] getName]]} {
          odb::dbStringProperty_create $load_inst clock_net [$output getName]
          $load disconnect
          dict lappend inner_gates $group [$load_inst getName]
        }
      }
      continue
    }
    # an ungated sink joins the group of its nearest column and band
    lassign [inst_centre $inst] x y
    set best [nearest_column $columns $x]
    set band [expr {$y > $sram_top ? "north" : "column"}]
    dict lappend groups "$best $band" $iterm
  }

  # ungated groups: a fan-out buffer at the group's centre on the leaf
  dict for {key members} $groups {
    lassign $key lane band
    set xs 0
    set ys 0
    foreach iterm $members {
      lassign [inst_centre [$iterm getInst]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [expr {$xs / [llength $members]}]
    set y [expr {$ys / [llength $members]}]
    # The north band's groups lie past the SRAMs, 80 to 120 um above the
    # leaves, and take the clock from the trunk's centre node like the
    # shared back end.
    if {$band == "north"} {
      lassign $::trunk_centre centre_net centre_x
      set source [clock_buffer $::direct_buffer clock_centre_tap_north$lane $centre_net $x $channel_y]
      lappend ::centre_taps $source
    } else {
      set source [dict get $leaf_nets $lane]
    }
    set fan [clock_buffer $fan_buffer clock_group_${band}_$lane $source $x $y]
    fan_out $fan $members $x $y ${band}$lane
    puts [format "column %d %s group: %d sinks at (%.1f, %.1f)" $lane $band [llength $members] [microns $x] [microns $y]]
  }

  # the builder builds a tree on every net below the fan-outs that clocks a
  # register or a gate
  set clock_nets {}
  foreach inst [$block getInsts] {
    set pin [clock_pin $inst]
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
      continue
    }
    set net_name [[$pin getNet] getName]
    if {[string match clock_trunk_* $net_name] || [string match clock_group_* $net_name] \
      || [string match clock_fan_* $net_name] || [string match clock_cluster_* $net_name]} {
      continue
    }
    dict set clock_nets $net_name 1
  }
  puts "nets for the tree builder: [dict size $clock_nets]"
  # the builder splits the names at spaces and reads them as they stand
  lappend clock_tree_options -clk_nets [join [dict keys $clock_nets] " "]
}

# the loads MEMBERS now on NET: their registers move to a net of their own
# behind a buffer, and their gates stay on NET, so that both can be balanced
# by chains at their inputs
proc fan_out {net members x y name} {
  global direct_buffer fan_buffer fan_nets
  set block [ord::get_db_block]
  # a gate's own output first gets a strong buffer, as the gate is small
  set driver [[$net getFirstOutput] getInst]
  if {$driver != "NULL" && [is_gate [[$driver getMaster] getName]]} {
    set fan [odb::dbNet_create $block clock_fan_$name]
    $fan setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $fan
    }
    set master [[ord::get_db] findMaster $fan_buffer]
    set buffer [odb::dbInst_create $block $master clock_fan_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fan
    place_near $buffer $x $y
    lassign [$buffer getLocation] x y
    set net $fan
  } else {
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set registers {}
  foreach iterm $members {
    if {[is_register [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$registers != {}} {
    set direct [clock_buffer $direct_buffer clock_direct_$name $net $x $y]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $direct
    }
  }
  cluster_gates $net $name
  dict set fan_nets $name [$net getName]
}

# gates on NET in sets of at most gate_cluster_size by location, each set
# behind a buffer at its centre
proc cluster_gates {net name} {
  global gate_cluster_size cluster_buffer
  set gates {}
  foreach iterm [loads $net] {
    if {[is_gate [[[$iterm getInst] getMaster] getName]]} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend gates [list $iterm $x $y]
    }
  }
  if {[llength $gates] <= $gate_cluster_size} {
    return
  }
  set count [expr {int(ceil(double([llength $gates]) / $gate_cluster_size))}]
  set size [expr {int(ceil(double([llength $gates]) / $count))}]
  set sorted [lsort -integer -index 1 $gates]
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    if {$members == {}} {
      continue
    }
    set xs 0
    set ys 0
    foreach member $members {
      set xs [expr {$xs + [lindex $member 1]}]
      set ys [expr {$ys + [lindex $member 2]}]
    }
    set output [clock_buffer $cluster_buffer clock_cluster_${name}_$index $net \
      [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts "$name: [llength $gates] clock gates in $count sets"
}

# mean of the early and late slow-corner arrival of a rising clock at a pin, in ps
proc clock_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners slow]} {
      lappend arrivals [dict get $corners slow]
    }
  }
  if {$arrivals == {}} {
    error "no clock arrival at $pin_name"
  }
  return [expr {1e12 * [tcl::mathfunc::max {*}$arrivals]}]
}

# the lanes' internal insertion at core_clk from the slow view
proc lane_insertion {} {
  foreach path $::env(MACRO_SLOW_LIBS) {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {pin\("?core_clk"?\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
      regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> early
      regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin_text -> late
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no partition view gives the insertion at core_clk"
}

# mean register arrival below an input pin, lanes with their insertion
proc group_mean {iterm} {
  global lane_delay
  set total 0.0
  set count 0
  foreach sink [sinks_below $iterm] {
    if {[string match lane:* $sink]} {
      set arrival [expr {[clock_arrival [string range $sink 5 end]/core_clk] + $lane_delay}]
    } else {
      set arrival [clock_arrival $sink]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$total / $count}]
}

proc add_chain {iterm count} {
  global chain_buffer chain_serial
  if {![info exists chain_serial]} {
    set chain_serial 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $chain_buffer]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    incr chain_serial
    set buffer [odb::dbInst_create $block $master clock_balance_$chain_serial]
    set output [odb::dbNet_create $block clock_balance_$chain_serial]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# the input pins of a net's loads
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# sink arrivals, in ps, once the timing is brought up to date
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# chains that bring every group in each set of SETS (lists of input pins)
# to the mean of the latest group of its set, all sets in one pass
proc balance {label sets} {
  global chain_step_guess
  set step $chain_step_guess
  for {set pass 1} {$pass <= 2} {incr pass} {
    update_arrivals
    set means {}
    foreach groups $sets {
      foreach iterm $groups {
        set mean [group_mean $iterm]
        if {$mean != {}} {
          dict set means $iterm $mean
        }
      }
    }
    if {$pass == 2 && $added > 0} {
      set gained 0.0
      set counted 0
      dict for {iterm count} $chains {
        set gained [expr {$gained + [dict get $means $iterm] - [dict get $before $iterm]}]
        incr counted $count
      }
      if {$gained > 0} {
        set step [expr {$gained / $counted}]
      }
      puts [format "%s: %.1f ps a chain buffer" $label $step]
    }
    set before $means
    set chains {}
    set added 0
    set spread 0.0
    foreach groups $sets {
      set set_means {}
      foreach iterm $groups {
        if {[dict exists $means $iterm]} {
          dict set set_means $iterm [dict get $means $iterm]
        }
      }
      if {[dict size $set_means] < 2} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[dict values $set_means]]
      dict for {latest_pin latest_mean} $set_means {
        if {$latest_mean == $latest} {
          puts [format "%s, pass %d: latest group %s at %.1f ps" $label $pass [pin_name $latest_pin] $latest]
          break
        }
      }
      set spread [expr {max($spread, $latest - [tcl::mathfunc::min {*}[dict values $set_means]])}]
      dict for {iterm mean} $set_means {
        set short [expr {$latest - $mean}]
        set count [expr {$pass == 1 ? int(floor($short / $step)) : int(round($short / $step))}]
        if {$count > 0} {
          # chains of later passes go in front of those of earlier ones
          add_chain $iterm $count
          dict set chains $iterm $count
          incr added $count
        }
      }
    }
    puts [format "%s, pass %d: widest spread %.1f ps, %d chain buffers" $label $pass $spread $added]
    if {$added == 0} {
      break
    }
  }
  update_arrivals
  set spread 0.0
  foreach groups $sets {
    set set_means {}
    foreach iterm $groups {
      set mean [group_mean $iterm]
      if {$mean != {}} {
        lappend set_means $mean
      }
    }
    if {[llength $set_means] > 1} {
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$set_means] - [tcl::mathfunc::min {*}$set_means])}]
    }
  }
  puts [format "%s, balanced: widest spread %.1f ps" $label $spread]
}

proc after_clock_tree {} {
  global leaf_nets fan_nets lane_delay
  set block [ord::get_db_block]
  set lane_delay [lane_insertion]
  puts [format "lane insertion from the view: %.1f ps" $lane_delay]

  hang_gates

  # inside each group: its registers against its gates' registers
  set sets {}
  dict for {name net_name} $fan_nets {
    lappend sets [loads [$block findNet $net_name]]
  }
  balance "inside the groups" $sets
  # every column's groups against each other
  set groups {}
  dict for {lane net} $leaf_nets {
    set groups [concat $groups [loads $net]]
  }
  foreach net $::centre_taps {
    set groups [concat $groups [loads $net]]
  }
  balance "across the columns" [list $groups]
  foreach iterm $groups {
    set mean [group_mean $iterm]
    if {$mean != {}} {
      puts [format "  %-40s %.1f ps" [pin_name $iterm] $mean]
    }
  }

  hang_srams
  block_partitions
}

# inner gates of the back ends on their back end's tree
# Each gate first goes on its back end's net, where its registers' delay
# behind the gate is measured; it then moves to the clock buffer within
# reach from which its registers meet the mean of the back end's other
# registers.
proc hang_gates {} {
  global inner_gates gate_tap_reach
  set block [ord::get_db_block]
  set targets {}
  dict for {group names} $inner_gates {
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm CLK] connect [$block findNet [[odb::dbStringProperty_find $inst clock_net] getValue]]
    }
  }
  update_arrivals
  dict for {group names} $inner_gates {
    set root [$block findNet [[odb::dbStringProperty_find [$block findInst [lindex $names 0]] clock_net] getValue]]
    # the back end's own registers and the buffers ahead of them
    set registers {}
    set candidates {}
    set nets [list $root]
    while {$nets != {}} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [loads $net] {
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        if {[is_register $master_name]} {
          lappend registers [$load getName]/CLK
        } elseif {[string match BUF* $master_name] && [[$load findITerm Y] getNet] != "NULL"} {
          lappend nets [[$load findITerm Y] getNet]
          lappend candidates [$load findITerm Y]
        }
      }
    }
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [clock_arrival $pin]}]
    }
    set target [expr {$total / [llength $registers]}]
    set moves {}
    foreach name $names {
      set inst [$block findInst $name]
      set clock [$inst findITerm CLK]
      set behind [expr {[group_mean $clock] - [clock_arrival $name/CLK]}]
      lassign [inst_centre $inst] gate_x gate_y
      set best {}
      set best_cost 1e30
      foreach driver $candidates {
        lassign [inst_centre [$driver getInst]] x y
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        if {$distance > $gate_tap_reach} {
          continue
        }
        # a tap that comes late cannot be mended, one that comes early is
        # made up by a chain below
        set predicted [expr {[clock_arrival [pin_name $driver]] + 1.4 * $distance + $behind}]
        if {$predicted > $target + 5.0} {
          continue
        }
        set cost [expr {$target - $predicted}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $driver
        }
      }
      if {$best != {}} {
        dict set moves $name $best
      }
    }
    dict for {name driver} $moves {
      set clock [[$block findInst $name] findITerm CLK]
      $clock disconnect
      $clock connect [$driver getNet]
    }
    puts [format "%s: %d inner gates hung on its tree, registers at %.1f ps" $group [dict size $moves] $target]
    dict set targets $group $target

    # the gates that found no tap stay on the group's root net in sets of
    # at most gate_cluster_size behind buffers: left there, the shared back
    # end's 17 inner gates loaded its clock gate with 68 fF, whose output
    # reached 225 ps of slew and took 85.5 ps, and its tree's root another
    # 49.2 ps (trial of this stage on lane views from the lane's global route)
    cluster_gates $root inner_$group
  }

  # chains make up what the taps leave early
  set step $::chain_step_guess
  for {set pass 1} {$pass <= 2} {incr pass} {
    update_arrivals
    set added 0
    dict for {group names} $inner_gates {
      set target [dict get $targets $group]
      foreach name $names {
        set clock [[$block findInst $name] findITerm CLK]
        set count [expr {int(round(($target - [group_mean $clock]) / $step))}]
        if {$count > 0} {
          add_chain $clock $count
          incr added $count
        }
      }
    }
    puts "inner gates, pass $pass: $added chain buffers"
  }
  update_arrivals
  dict for {group names} $inner_gates {
    foreach name $names {
      set clock [[$block findInst $name] findITerm CLK]
      puts [format "  %-40s on %-30s registers %.1f ps" $name [[$clock getNet] getName] [group_mean $clock]]
    }
  }
}

# SRAM clock pins on the back end's tree
proc hang_srams {} {
  global sram_masters sram_clock_lead sram_tap_reach
  set block [ord::get_db_block]
  set sram_clock_nets {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst clock_net]
    if {[[$inst getMaster] getName] in $sram_masters && $property != "NULL"} {
      dict set sram_clock_nets [$inst getName] [$property getValue]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  dict for {sram_name root_name} $sram_clock_nets {
    set sram [$block findInst $sram_name]
    set sram_box [[$sram findITerm clk] getBBox]
    set sram_x [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
    set sram_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

    # the tree below the SRAM's old clock net
    # Registers behind the back end's own clock gates count for the mean, but
    # only nets ahead of those gates can clock the SRAM.
    set nets [list [$block findNet $root_name] 1]
    set candidates {}
    set sink_arrivals {}
    while {$nets != {}} {
      lassign $nets net ungated
      set nets [lrange $nets 2 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          if {$ungated} {
            lappend candidates $net $iterm
          }
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_register $master_name]} {
          lappend sink_arrivals [clock_arrival [$inst getName]/CLK]
        } elseif {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] != "NULL"} {
          lappend nets [[$inst findITerm Y] getNet] $ungated
        } elseif {[is_gate $master_name] && [[$inst findITerm GCLK] getNet] != "NULL"} {
          lappend nets [[$inst findITerm GCLK] getNet] 0
        }
      }
    }
    if {$sink_arrivals == {}} {
      error "no registers below $root_name"
    }
    set sink_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$sink_arrivals]] / [llength $sink_arrivals]}]
    set target [expr {$sink_mean - $sram_clock_lead}]

    # the tap whose arrival is nearest the target
    # Only clock buffers within reach qualify. A long branch from the gate
    # itself slowed every register behind it by hundreds of ps.
    set best {}
    set best_cost 1e30
    foreach {net driver} $candidates {
      if {[$driver getInst] == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set arrival [clock_arrival [pin_name $driver]]
      set driver_box [$driver getBBox]
      set distance [microns [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $sram_x) \
        + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $sram_y)}]]
      if {$distance > $sram_tap_reach} {
        continue
      }
      # about 1.4 ps for each um of wire to the SRAM's pin, as the first runs measured
      set cost [expr {abs($arrival + 1.4 * $distance - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $distance]
      }
    }
    if {$best == {}} {
      error "no clock buffer of $root_name lies within $sram_tap_reach um of $sram_name"
    }
    lassign $best net arrival distance
    [$sram findITerm clk] connect $net
    puts [format "%s clock on %s: driver %.1f ps, %.1f um away, registers %.1f ps (%d), target %.1f ps" \
      $sram_name [$net getName] $arrival $distance $sink_mean [llength $sink_arrivals] $target]
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {sram_name root_name} $sram_clock_nets {
    puts [format "%s clock pin arrival %.1f ps" $sram_name [clock_arrival $sram_name/clk]]
  }
}

# partition outlines
# A lane's own shapes can reach a little past its view's obstructions at the
# edges, so the top's wires are kept off each lane's whole outline on every
# layer that the view blocks.
proc block_partitions {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
        dict set layers [$layer getName] $layer
      }
    }
    set box [$inst getBBox]
    foreach layer [dict values $layers] {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
