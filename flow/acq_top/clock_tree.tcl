# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, far ahead
# of the back ends' registers. Their clock pins are taken off before the tree
# is built and hung on the register tree where it runs about 60 ps ahead of
# the registers, which the read paths into the accumulators use.
set sram_masters {fakeram_256x128 fakeram7_256x256}

# lanes
# The tree builder reads a lane view's clock tree path as if in ns and pads
# every other sink by tens of ns, so the views' insertion is left out and the
# lanes are balanced after the tree is built.
set clock_tree_options {-no_insertion_delay}
set sram_clock_lead 60.0
set sram_tap_reach 50.0

# Each SRAM keeps its clock net's name as a property, so that the database
# can be taken up again between the two steps.
proc before_clock_tree {} {
  global sram_masters
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    odb::dbStringProperty_create $inst clock_net [[$clock_pin getNet] getName]
    $clock_pin disconnect
    incr count
  }
  puts "SRAM clock pins taken off: $count"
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

proc after_clock_tree {} {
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
        if {[string match SDF* $master_name]} {
          lappend sink_arrivals [clock_arrival [$inst getName]/CLK]
        } elseif {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] != "NULL"} {
          lappend nets [[$inst findITerm Y] getNet] $ungated
        } elseif {[string match ICG* $master_name] && [[$inst findITerm GCLK] getNet] != "NULL"} {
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
      set driver_name [expr {[$driver getInst] == "NULL" ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      set arrival [clock_arrival $driver_name]
      set driver_box [$driver getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $sram_x) \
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
  balance_lanes
  block_partitions
}

# partition outlines
# A lane's own shapes can reach a little past its view's obstructions at the
# edges, so the top's wires are kept off each lane's whole outline on every
# layer that the view blocks.
proc block_partitions {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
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

# lanes against the top's registers
# The lane clock gates drive the partitions' clock pins straight, and each
# lane's registers follow its pin by the tree inside it, which its view
# gives. Every other branch of the core clock is delayed by that much with a
# buffer chain at the highest node that feeds no lane gate.
set lane_chain_buffer BUFx4_ASAP7_75t_L
set lane_chain_step 20.0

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

proc register_mean {clock} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend arrivals [expr {1e12 * [dict get $corners slow]}]
  }
  return [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc add_chain {iterm count} {
  global lane_chain_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $lane_chain_buffer]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  set base [string map {/ _ [ _ ] _ \\ _} [$inst getName]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master lane_balance_${base}_$index]
    set output [odb::dbNet_create $block lane_balance_${base}_$index]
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

proc balance_lanes {} {
  global lane_chain_step
  set block [ord::get_db_block]

  # lane gates and the core clock root
  set lane_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] != "NULL"} {
      set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
      dict set lane_gates [[$driver getInst] getName] 1
      set root_net [[[$driver getInst] findITerm CLK] getNet]
    }
  }
  while {[$root_net getFirstOutput] != "NULL" && [string match BUF* [[[[$root_net getFirstOutput] getInst] getMaster] getName]]} {
    set root_net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
  }

  # highest inputs that feed no lane gate
  set feeds_lane {}
  proc walk {net} {
    upvar feeds_lane feeds_lane lane_gates lane_gates
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $lane_gates [$inst getName]]} {
        set found 1
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] != "NULL"} {
        if {[walk [[$inst findITerm Y] getNet]]} {
          set found 1
        }
      }
    }
    dict set feeds_lane [$net getName] $found
    return $found
  }
  walk $root_net
  set inputs {}
  dict for {net_name found} $feeds_lane {
    if {!$found} {
      continue
    }
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $lane_gates [$inst getName]]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [dict get $feeds_lane [[[$inst findITerm Y] getNet] getName]]} {
        continue
      }
      lappend inputs $iterm
    }
  }

  # delay needed
  set insertion [lane_insertion]
  set lane_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] != "NULL"} {
      lappend lane_arrivals [expr {[clock_arrival [$inst getName]/core_clk] + $insertion}]
    }
  }
  set lane_mean [expr {[::tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
  set top_mean [register_mean core_clk]
  set count [expr {int(round(($lane_mean - $top_mean) / $lane_chain_step))}]
  puts [format "lane registers %.1f ps (pin and %.1f ps inside), top registers %.1f ps, %d branches, %d buffers each" \
    $lane_mean $insertion $top_mean [llength $inputs] $count]
  if {$count <= 0} {
    return
  }
  foreach iterm $inputs {
    add_chain $iterm $count
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "top registers after the chains %.1f ps" [register_mean core_clk]]
}
