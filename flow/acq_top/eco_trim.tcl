set trim_block [ord::get_db_block]
set trim_dbu [$trim_block getDefUnits]
set trim_vt [lindex $::env(VT_TAGS) 0]

proc trim_location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {($x + [$master getWidth] / 2.0) / $::trim_dbu}] [expr {($y + [$master getHeight] / 2.0) / $::trim_dbu}]]
}

# a pin's own place: an SRAM's clock pin lies at its edge, far from its centre
proc trim_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / double($::trim_dbu)}] [expr {$y / double($::trim_dbu)}]]
    }
  }
  return [trim_location [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
}

proc trim_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock pins over the slew limit
# Sign-off limits clock pin slew to 60 ps at TT. On run top-13 the pins over
# it sat on leaf nets that reach a few sinks 40 to 100 um from the rest (a
# wire buffer at the back end's registers with two sinks in the channel, the
# columns' inner gates along the full height of their gaps), where the wire's
# resistance, not the driver, sets the slew. Each such net gets a buffer at
# the centre of every group of sinks away from its driver, and a net whose
# sinks lie together gets a stronger driver. The check reads the slow
# corner, whose slews are the larger, against a limit a little below 60 ps.
set trim_slew_limit 55.0
set trim_cluster_radius 30.0
set trim_clock_buffer BUFx12f_ASAP7_75t_$trim_vt

proc trim_clock_sinks {} {
  return [get_pins -of_objects [get_cells *] -filter "is_clock == 1 && direction == input"]
}

proc trim_slow_nets {sinks limit} {
  set nets [dict create]
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $slew
  }
  return $nets
}

set trim_sinks [trim_clock_sinks]
puts "eco trim: [llength $trim_sinks] clock pins"
set trim_inserted 0
set trim_resized 0
set slow_nets [trim_slow_nets $trim_sinks $trim_slew_limit]
puts "eco trim: [dict size $slow_nets] clock nets with pins over $trim_slew_limit ps at the slow corner"
if {1} {
  dict for {name slews} $slow_nets {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    # A root net with a non-default rule feeds the balanced branches of its
    # tree; on run top-14 four such roots also fed an SRAM's clock pin (25 fF)
    # at its far edge, at 122 to 172 ps of slew. Only the groups that hold
    # an SRAM's pin get a buffer there, so the branches keep their balance.
    set root [expr {[$db_net getNonDefaultRule] != "NULL"}]
    if {$root} {
      puts "eco trim: $name has a non-default rule: only its SRAM pins get a buffer (worst [format %.1f [tcl::mathfunc::max {*}$slews]] ps)"
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "eco trim: $name has no single driver and is left alone"
      continue
    }
    set driver_at [trim_pin_location $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]

    # groups of sinks within the radius of their first member, nearest first
    set ranked {}
    foreach load $loads {
      set at [trim_pin_location $load]
      lappend ranked [list [trim_distance $at $driver_at] [get_full_name $load] $at]
    }
    set groups {}
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry distance load at
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] seed members
        if {[trim_distance $seed $at] <= $trim_cluster_radius} {
          lset groups $i [list $seed [concat $members [list [list $load $at]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $at [list [list $load $at]]]
      }
    }

    if {$root} {
      set far {}
      foreach group $groups {
        set macro 0
        foreach member [lindex $group 1] {
          if {[[[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $member 0]]]] getMaster] isBlock]} {
            set macro 1
          }
        }
        if {$macro} {
          lappend far $group
        }
      }
      if {[llength $far] == [llength $groups]} {
        set far [lrange $far 1 end]
      }
    } else {
      set far [lrange $groups 1 end]
    }
    if {[llength $groups] > 1 || $root} {
      foreach group $far {
        lassign $group seed members
        set x 0.0
        set y 0.0
        set pins {}
        foreach member $members {
          lassign $member load at
          set x [expr {$x + [lindex $at 0]}]
          set y [expr {$y + [lindex $at 1]}]
          lappend pins $load
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        insert_buffer -buffer_cell $trim_clock_buffer -load_pins [get_pins $pins] -location [list $x $y] \
          -buffer_name eco_clock_$trim_inserted -net_name eco_clock_net_$trim_inserted
        puts [format "eco trim: %s: buffer at (%.1f %.1f) for %d of %d sinks" $name $x $y [llength $members] [llength $loads]]
        incr trim_inserted
      }
    } else {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] && $master ne "BUFx16f_ASAP7_75t_$trim_vt"} {
        replace_cell $cell BUFx16f_ASAP7_75t_$trim_vt
        puts "eco trim: $name: driver [get_full_name $cell] from $master to BUFx16f"
        incr trim_resized
      } elseif {![string match BUF* $master]} {
        set x 0.0
        set y 0.0
        foreach entry $ranked {
          set x [expr {$x + [lindex $entry 2 0]}]
          set y [expr {$y + [lindex $entry 2 1]}]
        }
        set x [expr {$x / [llength $ranked]}]
        set y [expr {$y / [llength $ranked]}]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$trim_vt -net $net -location [list $x $y] \
          -buffer_name eco_clock_$trim_inserted -net_name eco_clock_net_$trim_inserted
        puts [format "eco trim: %s: buffer at (%.1f %.1f) behind %s for all %d sinks" $name $x $y $master [llength $loads]]
        incr trim_inserted
      } else {
        puts "eco trim: $name: driver is a BUFx16f already, sinks in one group, left alone"
      }
    }
  }
}
eco_legalize $mode "clock buffers"
set slow_nets [trim_slow_nets $trim_sinks $trim_slew_limit]
puts "eco trim: $trim_inserted clock buffers, $trim_resized drivers resized, [dict size $slow_nets] nets left with pins over $trim_slew_limit ps"

# port registers near the mean clock arrival
# Sign-off holds every register on a port path within 50 ps of the core
# clock's mean arrival at every corner. A register that comes earlier than
# the window before the mean at the slow corner gets BUFx2 cells on its clock pin,
# as many as close the gap at about 15 ps each. This session has no derates,
# which moved that register a further 35 ps from the mean at sign-off, so the
# window here is 10 ps.
set trim_port_window 10.0
set trim_mean [mean_clock_arrival core_clk slow]
puts [format "eco trim: core_clk mean arrival %.1f ps at the slow corner" $trim_mean]
set trim_clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend trim_clock_ports [get_full_name $source]
  }
}
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $trim_clock_ports} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    if {$clock ne "NULL" && [get_full_name $clock] eq "core_clk" && [get_property $pin lib_pin_name] in {D SI}} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {$clock ne "NULL" && [get_full_name $clock] eq "core_clk" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
}
set trim_delayed 0
foreach name [lsort -unique $port_registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin]} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || $arrival >= $trim_mean - $trim_port_window} {
    continue
  }
  set count [expr {min(4, int(ceil(($trim_mean - $trim_port_window - $arrival) / 15.0)))}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$trim_vt -load_pins $clock_pin \
      -buffer_name eco_port_clock_$trim_delayed -net_name eco_port_clock_net_$trim_delayed
    incr trim_delayed
  }
  puts [format "eco trim: %s at %.1f ps: %d BUFx2 on its clock pin" $name $arrival $count]
}
if {$trim_delayed > 0} {
  eco_legalize $mode "port clock delays"
}
puts "eco trim: [llength [lsort -unique $port_registers]] port registers, $trim_delayed clock delay buffers"
if {$trim_delayed > 12} {
  error "eco trim: $trim_delayed clock delay buffers at port registers, more than a few stragglers"
}

# long wires on the worst setup paths
# On run top-13 res_valid missed its budget through the core reset's buffer
# chain, with gaps of 170 um and 120 um between buffers along the channel and
# up to the north pins, which the setup repair did not rebuffer. The nets on
# the paths within 15 ps of zero get repeaters every 60 um; every other net is
# held for the step.
set trim_path_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 15.0] {
  foreach point [get_property $path points] {
    if {$point eq "NULL"} {
      continue
    }
    set pin [get_property $point pin]
    if {$pin ne "NULL" && [get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend trim_path_nets [get_full_name $net]
      }
    }
  }
}
set trim_path_nets [lsort -unique $trim_path_nets]
puts "eco trim: [llength $trim_path_nets] nets on the setup paths within 15 ps"
set held {}
foreach net [$trim_block getNets] {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach name $trim_path_nets {
  [sta::sta_to_db_net [get_nets $name]] setDoNotTouch 0
}
repair_design -max_wire_length 60
foreach net $held {
  $net setDoNotTouch 0
}
