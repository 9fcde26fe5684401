source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc routing_level {layer_name} {
  global tech
  return [[$tech findLayer $layer_name] getRoutingLevel]
}

# follows a net back through buffers to the port that drives it
set driving_ports {}
proc driving_port {net} {
  global driving_ports
  set path {}
  set port ""
  while {$net != "NULL"} {
    if {[dict exists $driving_ports $net]} {
      set port [dict get $driving_ports $net]
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port != ""} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  foreach visited $path {
    dict set driving_ports $visited $port
  }
  return $port
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline
if {[info exists aspect_ratio]} {
  set ratio [expr {$die_height / $die_width}]
  if {abs($ratio / $aspect_ratio - 1.0) > $outline_tolerance} {
    fail [format "outline %.2f x %.2f um has an aspect of 1:%.2f, not 1:%.2f" $die_width $die_height $ratio $aspect_ratio]
  }
}
puts [format "outline: %.2f x %.2f um" $die_width $die_height]

# utilization
# Fill and taps do not count. The window holds the starting utilization, on
# the floorplan's database when one is given, since the tree and the repairs
# add cells later.
proc utilization {block} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] != "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]
}
set placed_utilization [utilization $block]
puts [format "utilization: %.3f" $placed_utilization]
set starting_utilization $placed_utilization
if {[info exists ::env(FLOORPLAN_INPUT)]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_INPUT)
  set starting_utilization [utilization [[$floorplan_db getChip] getBlock]]
  puts [format "starting utilization: %.3f" $starting_utilization]
}
if {[info exists utilization_window]} {
  lassign $utilization_window lowest highest
  if {$starting_utilization < $lowest || $starting_utilization > $highest} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $starting_utilization $lowest $highest]
  }
}

# layers in the settings
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest_layer [lindex [split $layers -] end]
  if {[routing_level $highest_layer] > [routing_level $top_routing_layer]} {
    fail "$name $layers reach above $top_routing_layer"
  }
}
if {$supply_pin_layer != $top_routing_layer} {
  fail "supply pins are on $supply_pin_layer, not on $top_routing_layer"
}

# pins
set top_level [routing_level $top_routing_layer]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer != $supply_pin_layer} {
          fail "supply pin $name has a shape on $layer"
        }
        continue
      }
      incr pin_count
      if {[routing_level $layer] > $top_level} {
        fail "pin $name is on $layer, above $top_routing_layer"
      }
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      lassign [pin_side $name] side partition
      if {$side ni $edges} {
        fail "pin $name is on the [join $edges /] edge, not on the $side edge"
      }
      if {$partition != ""} {
        set owner [$block findInst $partition]
        if {$owner == "NULL"} {
          fail "pin $name belongs to $partition, which is missing"
        } elseif {[$box xMin] < [[$owner getBBox] xMin] || [$box xMax] > [[$owner getBBox] xMax]} {
          fail "pin $name is not under $partition"
        }
      }
    }
  }
}
puts "signal pins checked: $pin_count"

# macros: orientation, pin faces, halos and channels
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $macro_orientation $master_name]} {
    fail "macro $name has no planned orientation ($master_name)"
    continue
  }
  if {[$inst getOrient] != [dict get $macro_orientation $master_name]} {
    fail "macro $name is [$inst getOrient], not [dict get $macro_orientation $master_name]"
  }
  if {[dict exists $macro_pin_face $master_name]} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
        incr count
      }
    }
    set face [expr {$count > 0 && $sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    if {$face != [dict get $macro_pin_face $master_name]} {
      fail "macro $name has its pins facing $face"
    }
  }
  set halo [ord::microns_to_dbu $macro_halo]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell_box xMax] \
      && [$cell_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell_box yMax]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the halo of macro $name"
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] != $partition_master} {
    continue
  }
  set box [$inst getBBox]
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    set x_gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set y_gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$y_gap < 0 && $x_gap >= 0 && [um $x_gap] < $channel_width + $channel_tolerance} {
      set gap [um $x_gap]
    } elseif {$x_gap < 0 && $y_gap >= 0 && [um $y_gap] < $channel_width + $channel_tolerance} {
      set gap [um $y_gap]
    } else {
      continue
    }
    if {abs($gap - $channel_width) > $channel_tolerance} {
      fail [format "channel between %s and %s is %.2f um" [$inst getName] [$other getName] $gap]
    }
  }
}
puts "macros checked: [llength $macros]"

# routing layers in the layout
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply grid of [$net getName] uses [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [[$decoder getLayer] getName]"
      break
    }
  }
}

# scan
# The kit has no scan flop with an asynchronous reset, so a reset
# synchronizer's stages stay plain. They are known by their reset pin, which
# comes straight from a reset port, and are bypassed in test mode.
set scan_flops 0
set reset_stages 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name] && [driving_port [[$inst findITerm RESETN] getNet]] != ""} {
    incr reset_stages
  } elseif {[string match DFF* $master_name]} {
    fail "flop [$inst getName] has no scan input ($master_name)"
  } elseif {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    set port [driving_port [[$inst findITerm SE] getNet]]
    if {$port != $scan_enable_port} {
      fail "[$inst getName]/SE is driven from '$port', not from $scan_enable_port"
    }
    if {[string match SDF* $master_name]} {
      incr scan_flops
    }
  }
}
puts "scan flops: $scan_flops, reset synchronizer stages: $reset_stages"

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
