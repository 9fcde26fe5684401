# core clock root at the north pin
# The tree builder puts its root at the centre of the sinks and leaves the
# pin to drive the 100 um to it. A strong buffer beside the pin takes that
# wire, so the top's driver sees one input.
proc place_at_pin {inst port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# names of the cells and nets added here, without the hierarchy's '/'
# A net named after a gate inside a module (clknet_gate_u_fifo_read/_2430_)
# matched no net of the extraction, whose names escape the '/', so its wire
# was left out of the flow's timing and of the partition's views (920
# STA-1650 warnings on the final lane of the revised RTL).
proc flat_name {name} {
  return [string map {/ _} $name]
}

proc before_clock_tree {} {
  global clock_root_buffer core_gate_master
  set block [ord::get_db_block]

  # port buffers
  # Every data port meets a buffer beside its pin: on the final lane of the
  # revised RTL, core_count[6] drove a register's D pin straight, which the
  # sign-off's electrical check fails (port_buffers). Clocks and ports under
  # case analysis keep their nets.
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
  set pin_net [[$block findBTerm core_clk] getNet]
  set loads [$pin_net getITerms]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] core_clk_root]
  set root_net [odb::dbNet_create $block core_clk_root]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $pin_net
  [$root findITerm Y] connect $root_net
  place_at_pin $root core_clk

  # core clock gates held off the tree
  # With a gate among its sinks the tree builder splits the registers off
  # behind one more buffer, which costs every register about 28 ps. The
  # gates join the finished tree instead, each with a buffer at the centre of
  # its registers. An ICGx1 took 63 ps into that buffer, an ICGx5 with the
  # same clock pin takes about 25. Without the buffer, the gate's registers
  # saw up to 80 ps of clock slew at SS.
  set ::held_gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      $iterm disconnect
      $inst swapMaster [[ord::get_db] findMaster $core_gate_master]
      lappend ::held_gates $inst
    }
  }
  puts "core clock root [$root getName] at the core_clk pin, [llength $::held_gates] clock gates held off the tree"

  build_rclk_stages
}

proc after_clock_tree {} {
  global core_gate_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]

  # the tree builder moves the root of a net that it is given to the centre
  place_at_pin [$block findInst core_clk_root] core_clk
  estimate_parasitics -placement
  balance_rclk

  # arrival that the gated registers aim at
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  # one buffer for each gate's registers, at their centre
  foreach gate $::held_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set x 0
    set y 0
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] != $gate} {
        lappend sinks $iterm
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
    }
    set name [flat_name [$gate getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $core_gate_buffer] clkbuf_gate_$name]
    set buffer_net [odb::dbNet_create $block clknet_gate_$name]
    $buffer_net setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
  }

  # gate delays, each timed from the nearest tree buffer
  foreach gate $::held_gates {
    lassign [$gate getLocation] gate_x gate_y
    set nearest ""
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
      if {[string match clkbuf_*core_clk_root* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $inst
        }
      }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm Y] getNet]
  }
  estimate_parasitics -placement
  foreach gate $::held_gates {
    set name [$gate getName]
    set latest 0
    foreach pin [get_pins -of_objects [get_nets clknet_gate_[flat_name $name]] -filter "direction == input"] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set own($name) [expr {$latest - [get_property [get_pins $name/CLK] arrival_max_rise]}]
    [$gate findITerm CLK] disconnect
  }

  # each gate on the tree net whose arrival puts its registers at the target
  # The gate's wire is counted at about 0.3 ps per um.
  foreach gate $::held_gates {
    set name [$gate getName]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error 1e9
    foreach inst [$block getInsts] {
      if {![string match clkbuf_*core_clk_root* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      set error [expr {abs($arrival + 0.3 * $distance + $own($name) - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $inst
      }
    }
    [$gate findITerm CLK] connect [[$best findITerm Y] getNet]
    puts [format "clock gate %s (%.1f ps to its registers) on %s, %.1f ps from the target of %.1f ps" \
      $name $own($name) [$best getName] $best_error $target]
  }
}

# lane_rclk stages
# The tree builder gave the write side eight stages: two buffers for the
# rclk gate alone, an ICGx1 at 75 ps into its buffers, three buffers to the
# 16 entry gates, each an ICGx1 at 47 ps, and two more buffers to each
# entry's 33 registers. The write side is small and fenced at the south pins,
# so its stages are placed here and the tree builder leaves them alone: a
# buffer at the pin, the rclk gate sized up, one buffer for each quarter of
# the entry gates, and each entry gate sized up, driving a buffer at the
# centre of each half of its registers, west and east. An entry gate that
# drove its 33 registers itself gave them 130 ps of clock slew at SS, since
# they spread across the band, and one buffer for all 33 still gave 71.6 ps
# at TT where they spread over 54 um (run lane-12, against 60 ps).
# The ungated registers and those behind the rclk gate alone each get a
# buffer at their centre, which after_clock_tree delays to meet the entries.
proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc drive_loads {master_name inst_name net_name loads} {
  set block [ord::get_db_block]
  set inst_name [flat_name $inst_name]
  set net_name [flat_name $net_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  [$block findGroup write_side] addInst $inst
  return $inst
}

proc build_rclk_stages {} {
  global rclk_gate_master rclk_entry_gate_master rclk_buffer rclk_quarters
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pin_net [[$block findBTerm lane_rclk] getNet]

  set rclk_gate ""
  set ungated {}
  foreach iterm [$pin_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set rclk_gate [$iterm getInst]
    } else {
      lappend ungated $iterm
    }
  }
  set gated_net [[$rclk_gate findITerm GCLK] getNet]
  set entry_gates {}
  set gated {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend entry_gates [$iterm getInst]
    }
    lappend gated $iterm
  }
  $rclk_gate swapMaster [$db findMaster $rclk_gate_master]
  foreach gate $entry_gates {
    $gate swapMaster [$db findMaster $rclk_entry_gate_master]
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers $iterm
      }
    }
    set by_x {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      lappend by_x [list $x $iterm]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    foreach side {west east} first [list 0 $half] last [list [expr {$half - 1}] end] {
      set loads {}
      foreach entry [lrange $by_x $first $last] {
        lappend loads [lindex $entry 1]
      }
      set buffer [drive_loads $rclk_buffer rclk_entry_[$gate getName]_$side \
        clknet_rclk_entry_[$gate getName]_$side $loads]
      place_at_centre $buffer $loads
      [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    }
  }

  # ungated registers behind a buffer of their own
  set ungated_buffer [drive_loads $rclk_buffer rclk_ungated clknet_rclk_ungated $ungated]
  place_at_centre $ungated_buffer $ungated

  # root at the pin, driving the rclk gate and the ungated buffer
  set root [drive_loads $rclk_buffer rclk_root clknet_rclk_root \
    [list [$rclk_gate findITerm CLK] [$ungated_buffer findITerm A]]]
  [$root findITerm A] connect $pin_net
  place_at_pin $root lane_rclk
  [$ungated_buffer findITerm A] connect [[$root findITerm Y] getNet]

  # a buffer for each quarter of the entry gates, west to east, and one for
  # the gated registers
  set by_x {}
  foreach gate $entry_gates {
    lassign [$gate getLocation] x y
    lappend by_x [list $x [$gate findITerm CLK]]
  }
  set by_x [lsort -integer -index 0 $by_x]
  for {set quarter 0} {$quarter < $rclk_quarters} {incr quarter} {
    set first [expr {$quarter * [llength $by_x] / $rclk_quarters}]
    set last [expr {($quarter + 1) * [llength $by_x] / $rclk_quarters - 1}]
    set loads {}
    foreach entry [lrange $by_x $first $last] {
      lappend loads [lindex $entry 1]
    }
    set buffer [drive_loads $rclk_buffer rclk_gated_$quarter clknet_rclk_gated_$quarter $loads]
    place_at_centre $buffer $loads
    [$buffer findITerm A] connect $gated_net
  }
  set gated_registers {}
  foreach iterm $gated {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated_registers $iterm
    }
  }
  set buffer [drive_loads $rclk_buffer rclk_gated_registers clknet_rclk_gated_registers $gated_registers]
  place_at_centre $buffer $gated_registers
  [$buffer findITerm A] connect $gated_net

  puts [format "lane_rclk: root at the pin, %s for the rclk gate, %s for %d entry gates, %d quarters, %d gated and %d ungated registers" \
    $rclk_gate_master $rclk_entry_gate_master [llength $entry_gates] $rclk_quarters [llength $gated_registers] [llength $ungated]]
}

# The registers outside the entries are delayed by buffers in front of their
# own until they reach the mean of the entries' registers.
proc balance_rclk {} {
  global rclk_delay_buffer
  set groups {rclk_ungated {} rclk_gated_registers {}}
  set entries {}
  foreach pin [all_registers -clock_pins -clock lane_rclk] {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    if {[dict exists $groups $driver]} {
      dict lappend groups $driver $pin
    } else {
      lappend entries $pin
    }
  }
  set sum 0.0
  foreach pin $entries {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set target [expr {$sum / [llength $entries]}]
  set block [ord::get_db_block]
  dict for {group pins} $groups {
    set buffer [$block findInst $group]
    set delays 0
    while {$delays < 12} {
      set latest 0.0
      foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      if {$latest >= $target - 15.0} {
        break
      }
      set input_net [[$buffer findITerm A] getNet]
      set delay [drive_loads $rclk_delay_buffer ${group}_delay_$delays clknet_${group}_delay_$delays \
        [list [$buffer findITerm A]]]
      [$delay findITerm A] connect $input_net
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set buffer $delay
      incr delays
      estimate_parasitics -placement
    }
    puts [format "lane_rclk: %d delay buffers ahead of %s, latest %.1f ps against the entries' mean of %.1f ps" \
      $delays $group $latest $target]
  }
}
