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

proc before_clock_tree {} {
  global clock_root_buffer core_gate_buffer
  set block [ord::get_db_block]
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
  # gates join the finished tree instead.
  set ::held_gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      $iterm disconnect
      lappend ::held_gates $inst
    }
  }
  puts "core clock root [$root getName] at the core_clk pin, [llength $::held_gates] clock gates held off the tree"
}

proc after_clock_tree {} {
  global core_gate_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement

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
    set name [$gate getName]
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
    foreach pin [get_pins -of_objects [get_nets clknet_gate_$name] -filter "direction == input"] {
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
