source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/acq_top/settings.tcl

# inputs
# PROBE_PART is trunk (repeater chains on PROBE_LAYER alone) or mux (the
# root and rclk test mux candidates on the top's clock layers).
set part $::env(PROBE_PART)
set out_dir $::env(PROBE_DIR)
set run $part
if {$part == "trunk"} {
  set run trunk_$::env(PROBE_LAYER)
}
# Chains run 760 um, about the longest trunk run across the top, and lie
# side by side across the die. Routing time follows the die's area, so the
# die is no wider than the chains need.
set chain_length 760.0
set chain_pitch 2.0
set edge_margin 20.0
set buffers {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL CKINVDCx16_ASAP7_75t_L CKINVDCx20_ASAP7_75t_L}
set spacings {60 80 100 120 150 200 250}
if {[info exists ::env(PROBE_CELLS)]} {
  set buffers $::env(PROBE_CELLS)
}
if {[info exists ::env(PROBE_SPACINGS)]} {
  set spacings $::env(PROBE_SPACINGS)
}
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set tech [[ord::get_db] getTech]

proc require_cell {name} {
  if {[[ord::get_db] findMaster $name] == "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
    error "probe: no cell $name in the loaded LEF and Liberty"
  }
}

proc require_layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer == "NULL" || [$layer getType] != "ROUTING"} {
    error "probe: no routing layer $name"
  }
  return $layer
}

# The short tag (BUFx16f_L) names chains and probes.
proc tag {cell} {
  regsub {_ASAP7_75t_} $cell {_} short
  return $short
}

# mux candidates
# Each passes clk_func to its output with the select tied to the functional
# side. Ties stand for test_mode and scan_clk, which are static in func.
# A candidate's cells are {cell {pin net ...}}. The nets in, out, one and
# zero are the candidate's ports and ties, and other names are its own nets.
set muxes {
  nand2 {NAND2x2 {A in B one Y first} NAND2x2 {A zero B zero Y second} NAND2x2 {A first B second Y out}}
  nor2 {NOR2x2 {A in B zero Y first} NOR2x2 {A first B zero Y out}}
  and2_or2 {AND2x6 {A in B one Y first} OR2x6 {A first B zero Y out}}
  ao22 {AO22x2 {A1 in A2 one B1 zero B2 zero Y out}}
  ao21 {AO21x2 {A1 in A2 one B zero Y out}}
  oa22 {OA22x2 {A1 in A2 zero B1 zero B2 one Y out}}
  oa21 {OA21x2 {A1 in A2 zero B one Y out}}
}
set mux_threshold_voltages {L SL}
set root_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set rclk_buffers {none BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_trunk_length 120.0
set rclk_pin_offset 6.0
set rclk_loads {100 50}
set pin_driver BUFx4_ASAP7_75t_R

# netlist
# Chains and probes are written as Verilog, with each placement kept aside
# as {instance x y} in um.
set ports {}
set output_ports {}
set lane_loads {}
set cells {}
set nets {}
set placements {}
set chains {}
set probes {}
set port_places {}

proc add_cell {cell name connections x y} {
  require_cell $cell
  set pins {}
  foreach {pin net} $connections {
    lappend pins ".$pin\($net\)"
    dict set ::nets $net 1
  }
  lappend ::cells "  $cell $name ([join $pins {, }]);"
  lappend ::placements [list $name $x $y]
}

# one mux candidate at x y from net in to net out; returns its cells
proc add_mux {prefix kind vt in out x y} {
  set names {}
  set index 0
  foreach {base connections} [dict get $::muxes $kind] {
    set cell ${base}_ASAP7_75t_$vt
    set mapped {}
    foreach {pin net} $connections {
      switch $net {
        in {set net $in}
        out {set net $out}
        one {set net ${prefix}_one}
        zero {set net ${prefix}_zero}
        default {set net ${prefix}_$net}
      }
      lappend mapped $pin $net
    }
    add_cell $cell ${prefix}_mux$index $mapped [expr {$x + 1.5 * $index}] $y
    lappend names ${prefix}_mux$index
    incr index
  }
  add_cell TIEHIx1_ASAP7_75t_$vt ${prefix}_tie_high [list H ${prefix}_one] $x [expr {$y + 1.0}]
  add_cell TIELOx1_ASAP7_75t_$vt ${prefix}_tie_low [list L ${prefix}_zero] [expr {$x + 1.0}] [expr {$y + 1.0}]
  return $names
}

if {$part == "trunk"} {
  set layer_name $::env(PROBE_LAYER)
  set layer [require_layer $layer_name]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set along x
  } else {
    set along y
  }
  set count [expr {[llength $buffers] * [llength $spacings]}]
  set die_length [expr {$chain_length + 2 * $edge_margin}]
  set die_breadth [expr {$count * $chain_pitch + 2 * $edge_margin}]
  if {$along == "x"} {
    set die_area [list 0 0 $die_length $die_breadth]
  } else {
    set die_area [list 0 0 $die_breadth $die_length]
  }
  set index 0
  foreach cell $buffers {
    require_cell $cell
    foreach spacing $spacings {
      set name chain_[tag $cell]_$spacing
      set across [expr {$edge_margin + ($index + 0.5) * $chain_pitch}]
      set stages [expr {int($chain_length / $spacing)}]
      lappend ports $name
      if {$along == "x"} {
        lappend port_places [list $name 0 $across]
      } else {
        lappend port_places [list $name $across 0]
      }
      set net $name
      set repeaters {}
      for {set stage 0} {$stage <= $stages} {incr stage} {
        set position [expr {$edge_margin + $stage * $spacing}]
        if {$along == "x"} {
          set x $position
          set y $across
        } else {
          set x $across
          set y $position
        }
        add_cell $cell ${name}_r$stage [list A $net Y ${name}_n$stage] $x $y
        lappend repeaters ${name}_r$stage
        set net ${name}_n$stage
      }
      lappend chains [list $name $cell $spacing $repeaters $along $across]
      incr index
    }
  }
} elseif {$part == "mux"} {
  set layer_name $clock_layers
  set along x

  # root mux at the west pin, driving a trunk buffer and its first wire
  set y $edge_margin
  set candidates {{direct L}}
  foreach kind [dict keys $muxes] {
    foreach vt $mux_threshold_voltages {
      lappend candidates [list $kind $vt]
    }
  }
  foreach candidate $candidates {
    lassign $candidate kind vt
    foreach buffer $root_buffers {
      set name root_${kind}_${vt}_[tag $buffer]
      if {$kind == "direct"} {
        set name root_direct_[tag $buffer]
        set mux_cells {}
        set mux_out $name
      } else {
        set mux_out ${name}_mux_out
        set mux_cells [add_mux $name $kind $vt $name $mux_out 3.0 $y]
      }
      add_cell $buffer ${name}_trunk [list A $mux_out Y ${name}_trunk_out] 10.0 $y
      add_cell BUFx16f_ASAP7_75t_L ${name}_next [list A ${name}_trunk_out Y ${name}_next_out] \
        [expr {10.0 + $root_trunk_length}] $y
      lappend ports $name
      lappend port_places [list $name 0 $y]
      lappend probes [list $name root $kind $vt $buffer $mux_cells ${name}_trunk ${name}_next]
      set y [expr {$y + 4.0}]
    }
  }

  # rclk mux between the south pin and the lane's clock pin, whose tree
  # load is set on the lane pin
  set x $edge_margin
  foreach load $rclk_loads {
    foreach candidate [lrange $candidates 1 end] {
      lassign $candidate kind vt
      foreach buffer $rclk_buffers {
        set name rclk${load}_${kind}_${vt}
        if {$buffer != "none"} {
          append name _[tag $buffer]
        }
        set lane_pin ${name}_lane
        if {$buffer == "none"} {
          set mux_cells [add_mux $name $kind $vt $name $lane_pin $x 3.0]
          set last {}
        } else {
          set mux_cells [add_mux $name $kind $vt $name ${name}_mux_out $x 3.0]
          add_cell $buffer ${name}_buffer [list A ${name}_mux_out Y $lane_pin] [expr {$x + 4.0}] 3.0
          set last ${name}_buffer
        }
        lappend ports $name
        lappend output_ports $lane_pin
        dict set lane_loads $lane_pin $load
        lappend port_places [list $name $x 0] [list $lane_pin [expr {$x + $rclk_pin_offset}] 0]
        lappend probes [list $name rclk$load $kind $vt $buffer $mux_cells $last $lane_pin]
        set x [expr {$x + 12.0}]
      }
    }
  }
  set die_area [list 0 0 [expr {$x + $edge_margin}] [expr {$y + $edge_margin}]]
} else {
  error "probe: PROBE_PART must be trunk or mux, not $part"
}

set verilog $out_dir/$run.v
set file [open $verilog w]
puts $file "// written by flow/trunk_probe.tcl"
puts $file "module probe ([join [concat $ports $output_ports] {, }]);"
foreach port $ports {
  puts $file "  input $port;"
}
foreach port $output_ports {
  puts $file "  output $port;"
}
foreach net [dict keys $nets] {
  if {$net ni $ports && $net ni $output_ports} {
    puts $file "  wire $net;"
  }
}
puts $file [join $cells "\n"]
puts $file "endmodule"
close $file
read_verilog $verilog
link_design probe

# floorplan and placement
# Cells go where the probe puts them, and the legalizer only moves them onto
# the rows.
set core_margin 1.08
lassign $die_area die_x die_y die_width die_height
initialize_floorplan -site asap7sc7p5t -die_area $die_area \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
foreach placement $placements {
  lassign $placement name x y
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Chain inputs enter on the west or south edge beside their first cell, and
# the lane pins of the rclk probes sit on the south edge.
proc place_port {name x y} {
  if {$x == 0} {
    place_pin -pin_name $name -layer $::horizontal_pin_layer -location [list $x $y] -pin_size {0.072 0.072} \
      -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer $::vertical_pin_layer -location [list $x $y] -pin_size {0.072 0.072} \
      -force_to_die_boundary
  }
}
foreach place $port_places {
  place_port {*}$place
}

# constraints
# Every input is a clock, so that the router keeps the nets on the clock
# layers, and is driven as the top's constraints drive their inputs.
create_clock -name probe -period 1000 [get_ports $ports]
set_driving_cell -lib_cell $pin_driver [get_ports $ports]
dict for {port load} $lane_loads {
  set_load -pin_load $load [get_ports $port]
}
set_propagated_clock [all_clocks]

# routing
source $::env(PLATFORM_DIR)/setRC.tcl
# The router takes no single-layer range, so a chain gets its layer and the
# one below, whose direction is the other. A straight chain along the
# layer's direction then has every long segment on the layer.
if {$part == "trunk"} {
  set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
  if {[$below getDirection] == [$layer getDirection]} {
    error "probe: $layer_name and [$below getName] run the same way"
  }
  set_routing_layers -signal $signal_layers -clock [$below getName]-$layer_name
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
global_route -verbose

# Every wire between two repeaters must lie on the probed layer.
if {$part == "trunk"} {
  foreach chain $chains {
    lassign $chain name cell spacing repeaters
    for {set stage 0} {$stage < [llength $repeaters] - 1} {incr stage} {
      set net [$block findNet ${name}_n$stage]
      set length 0
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] == $layer_name} {
          set box [$guide getBox]
          set length [expr {$length + max([$box dx], [$box dy])}]
        }
      }
      set length [ord::dbu_to_microns $length]
      if {$length < 0.9 * $spacing} {
        error [format "probe: net %s has %.1f um of guides on %s for %s um" [$net getName] $length $layer_name $spacing]
      }
    }
  }
}

# timing
# Arrivals are read for each clock edge, so that an inverter's stages count
# rise and fall alike. Times are in ps, as in the kit's Liberty.
proc arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text "\n"] {
    if {![regexp {^\(probe ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} \
          [string map {--- -} $line] -> edge rise_min rise_max fall_min fall_max]} {
      continue
    }
    set value [expr {max($rise_max == "-" ? -1e9 : $rise_max, $fall_max == "-" ? -1e9 : $fall_max)}]
    if {$edge == "v"} {
      set value [expr {$value - 500.0}]
    }
    dict set result $edge $value
  }
  if {[dict size $result] != 2} {
    error "probe: no arrival at $pin in $scene: $text"
  }
  return $result
}

proc slew {pin scene} {
  sta::redirect_string_begin
  report_slews -scenes $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "probe: no slew at $pin in $scene: $text"
  }
  return [expr {max($rise, $fall)}]
}

# later of the two edges from one pin to another
proc delay {from to scene} {
  set start [arrival $from $scene]
  set end [arrival $to $scene]
  return [expr {max([dict get $end ^] - [dict get $start ^], [dict get $end v] - [dict get $start v])}]
}

proc measure {parasitics} {
  global part chains probes layer_name csv
  foreach scene {slow fast} {
    if {$part == "trunk"} {
      foreach chain $chains {
        lassign $chain name cell spacing repeaters
        set stages [expr {[llength $repeaters] - 1}]

        # The first stage starts from the port's driver, so the chain is
        # read from the second repeater's input on.
        set pins {}
        foreach repeater $repeaters {
          lappend pins $repeater/A
        }
        set per_um [expr {[delay [lindex $pins 1] [lindex $pins end] $scene] / (($stages - 1) * $spacing)}]
        set worst_stage 0
        set worst_slew 0
        for {set stage 2} {$stage <= $stages} {incr stage} {
          set worst_stage [expr {max($worst_stage, [delay [lindex $pins $stage-1] [lindex $pins $stage] $scene])}]
          set worst_slew [expr {max($worst_slew, [slew [lindex $pins $stage] $scene])}]
        }
        puts $csv [format "%s,%s,%s,%s,%d,%s,%.2f,%.2f,%.4f,%.1f" $parasitics $layer_name [tag $cell] $spacing \
          $stages $scene [expr {$per_um * $spacing}] $worst_stage $per_um $worst_slew]
      }
    } else {
      foreach probe $probes {
        lassign $probe name kind mux_kind vt buffer mux_cells driver last
        if {$kind == "root"} {
          set mux [delay $name $driver/A $scene]
          set stage [delay $driver/A $last/A $scene]
          set total [expr {$mux + $stage}]
          set slew [slew $driver/A $scene]
        } else {
          set total [delay $name $last $scene]
          set mux [expr {$driver == {} ? $total : [delay $name $driver/A $scene]}]
          set stage [expr {$total - $mux}]
          set slew [slew $last $scene]
        }
        puts $csv [format "%s,%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.1f" $parasitics $kind $mux_kind $vt [tag $buffer] \
          $scene $mux $stage $total $slew]
      }
    }
  }
}

set csv [open $out_dir/$run.csv w]
puts $csv "# written by flow/trunk_probe.tcl"
if {$part == "trunk"} {
  puts $csv "parasitics,layer,cell,spacing_um,stages,corner,stage_ps,worst_stage_ps,ps_per_um,worst_slew_ps"
} else {
  puts $csv "parasitics,probe,mux,vt,buffer,corner,mux_ps,buffer_ps,total_ps,slew_ps"
}

# global route estimate, with the platform's layer resistance and capacitance
estimate_parasitics -global_routing
measure global_route

# detailed route and extraction, as the flow's final stage extracts
# The router leaves rectangle-only marks on the M4 and M5 pads of the via
# stacks, which no later pass clears and which change no resistance worth
# counting, so it stops after its second pass.
detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $out_dir/${run}_drc.rpt \
  -droute_end_iter 1 -verbose 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $out_dir/$run.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
measure extracted
close $csv
