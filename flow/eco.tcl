source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# hold margin after routing
# The level's eco_hold_margin (25 ps) was set for a new route of every net.
# The top now repairs hold to 8 ps before routing (flow/acq_top/repair.tcl),
# and at 25 ps the ECO would put a buffer back on most scan hops of one leaf,
# which have about 13 ps of slack at FF on their routed wires. The new route
# keeps the wires of every net that the repair leaves alone (flow/eco_route.tcl),
# so the repair reads the wires that sign-off will read, and 10 ps covers
# the new nets' estimate. It is set here, not in the level's settings, which
# every stage of the level hashes.
set eco_hold_margin 10

# setup margin of the ECO's repairs
# The ECO's new route moves wires that it did not change: on run top-12 its
# setup of +14.6 ps before the route read -60.6 ps after it, on paths behind
# BUFx2 placement buffers that drive 15 to 27 fF. The setup repair aims 40 ps
# above zero, and the hold repair keeps that much setup slack.
set eco_setup_margin 40

# nets named like an instance
# The parasitics name a net's nodes after the net, and such a net's nodes
# read as the instance's pins, so the net is renamed as in the final stage.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename [$net getName]_net
  }
}

# routed wires as the detailed router wrote them
# The extraction orders each net's wire in the database in place, and the
# detailed router then read the kept wires of such a database with over a
# million violations in its first pass. Each routed wire is therefore copied
# as its net's global wire before the first extraction, and put back, byte
# for byte, before the database is written.
set saved 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getGlobalWire] != "NULL"} {
    error "net [$net getName] has a global wire already"
  }
  set copy [odb::dbWire_create $net 1]
  $copy append $wire
  if {[$copy length] != [$wire length]} {
    error "net [$net getName]: the copy of its wire differs"
  }
  incr saved
}
puts "eco $mode: $saved routed wires kept aside"

# parasitics of the routed nets
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/eco_$mode.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$mode eq "shift"} {
  open_clock_gates_in_shift $scan_enable_port
}
set_propagated_clock [all_clocks]
# The placement estimate serves the nets without wires and those that the
# repair changes. Without it the repair asked the global router about each
# such net, and had not ended its first pass after 25 minutes.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/eco_$mode.spef
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco $mode: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The cells that the repairs add or resize are legalized with every other
# cell locked, and each net on them loses its wire, so that only it is
# routed again. The legalizer moves no parasitics: on run top-8 the ECO read
# setup +0.6 ps after legalizing, while a new estimate of the same database
# read -200.5 ps at res_ready into u_result_fifo, whose later hold buffers
# stood up to 20 um from their places in a full region, and the routed top
# read -275.1 ps. After each legalization the routed nets are therefore
# extracted again, the nets without wires estimated from placement, and the
# repairs that follow read that.
proc eco_changed {} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc eco_legalize {mode label} {
  set changed [eco_changed]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set unwired 0
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/eco_${mode}_legal.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/eco_${mode}_legal.spef
  }
  file delete $::env(STAGE_DIR)/eco_${mode}_legal.spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco %s: %s: %d changed cells legalized, %d more nets without wires, worst setup %.1f ps, hold %.1f ps" \
    $mode $label [dict size $changed] $unwired $setup $hold]
  return [list $setup $hold]
}

# port buffers
# Every data port gets a buffer beside its pin, ahead of the logic or the
# partition pins that it meets. Clocks and ports under case analysis keep
# their nets.
if {$mode eq "func"} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
}

# the level's own edits on the routed wires
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}

# slew and capacitance on the extracted wires, with a margin for the nets
# that are routed again
repair_design -slew_margin $eco_slew_margin

# setup repair in func
# On run top-5 the port buffers and the new route left 15 endpoints behind
# res_ready 6.9 ps short of setup at SS, which no repair had looked at.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
}

# hold repair
# One call of the hold repair can stop well short of its margin: on run top-8
# it ended at -23.5 ps in func after 18,267 buffers (RSZ-0064), and a second
# call took it to -6.3 ps, where a third gained nothing (12 endpoints left
# below zero). Each round repairs hold, legalizes and times the result as
# above, and in func repairs the setup that legalizing cost, keeping the hold
# buffers. The rounds go on while the total negative hold slack shrinks, at
# most eco_hold_rounds of them: the worst endpoint alone can stand still
# while the rest gain, as epoch_strobe into u_epoch_distribution/pin_epoch
# did. The count is set here, not in the level's settings, which every stage
# of the level hashes.
set eco_hold_rounds 3
set hold_before [sta::worst_slack -min]
set tns_before [sta::total_negative_slack -min]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_utilization $max_utilization
  lassign [eco_legalize $mode "hold round $round"] setup hold
  if {$mode eq "func" && $setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
    lassign [eco_legalize $mode "setup after hold round $round"] setup hold
  }
  set tns [sta::total_negative_slack -min]
  puts [format "eco %s: hold repair round %d: worst hold %.1f ps to %.1f ps, total negative hold %.1f ps to %.1f ps, setup %.1f ps" \
    $mode $round $hold_before $hold $tns_before $tns $setup]
  if {$hold >= $eco_hold_margin || $tns >= 0 || $tns <= $tns_before} {
    break
  }
  set hold_before $hold
  set tns_before $tns
}

# The endpoints that the repair leaves short of its margin get a chain of
# BUFx2 at the pin itself (about 11 ps each at FF), as many as their setup
# slack leaves room for at about 35 ps each at SS, and the result is
# legalized and timed again.
#
# The shift session times only shift, whose setup slack at a register's D
# pin is hundreds of ns; on run top-9 its chains put a BUFx2 behind res_ready
# into u_result_fifo/res_data[39], which missed setup in func by 426.4 ps
# after the new route. The func session therefore writes the func setup
# slack of every endpoint within eco_func_setup_bound (eco_func_setup.txt in
# the stage folder), and the shift session's room at a pin is the smaller of
# its shift slack and that func slack, or the bound for a pin not listed.
set eco_func_setup_bound 300.0

proc eco_hold_mopup {mode margin setup_margin} {
  global eco_func_setup_bound
  set cell BUFx2_ASAP7_75t_R
  set func_setup [dict create]
  if {$mode eq "shift"} {
    set file [open $::env(STAGE_DIR)/eco_func_setup.txt]
    foreach line [split [read $file] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "eco_func_setup.txt: unreadable line: $line"
      }
      dict set func_setup [lindex $line 0] [lindex $line 1]
    }
    close $file
    puts "eco $mode: func setup slack of [dict size $func_setup] endpoints read"
  }
  # The paths are read in full before the first insertion, which ends them.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
    set name [get_full_name [get_property $path endpoint]]
    if {![llength [get_ports -quiet $name]]} {
      lappend ends $name [get_property $path slack]
    }
  }
  set count 0
  set endpoints 0
  foreach {name hold} $ends {
    set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
    if {$mode eq "shift"} {
      set func $eco_func_setup_bound
      if {[dict exists $func_setup $name]} {
        set func [dict get $func_setup $name]
      }
      set setup [expr {min($setup, $func)}]
    }
    set wanted [expr {int(ceil(($margin - $hold) / 11.0))}]
    set room [expr {int(floor(($setup - $setup_margin) / 35.0))}]
    set k [expr {max(0, min($wanted, $room))}]
    puts [format "eco %s: hold %.1f ps, setup %.1f ps at %s: %d buffers" $mode $hold $setup $name $k]
    for {set i 0} {$i < $k} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -buffer_name eco_hold_${mode}_$count -net_name eco_hold_${mode}_net_$count
      incr count
    }
    if {$k > 0} {
      incr endpoints
    }
  }
  return [list $endpoints $count]
}

lassign [eco_hold_mopup $mode $eco_hold_margin $setup_margin] endpoints buffers
puts "eco $mode: hold chains: $buffers buffers at $endpoints endpoints"
if {$buffers > 0} {
  lassign [eco_legalize $mode "hold chains"] setup hold
  if {$mode eq "func" && $setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
    eco_legalize $mode "setup after hold chains"
  }
}
puts "eco $mode: [dict size [eco_changed]] new or resized cells"
check_placement -verbose
global_connect

# Every net that has lost its wire is routed again.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco $mode: $unwired nets without wires"

puts "eco $mode: after repair, routed nets extracted, nets without wires estimated from placement"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the func setup slack near the bound, for the shift session's chains
if {$mode eq "func"} {
  set file [open $::env(STAGE_DIR)/eco_func_setup.txt w]
  set listed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $eco_func_setup_bound] {
    puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr listed
  }
  close $file
  puts "eco $mode: func setup slack of $listed endpoints within $eco_func_setup_bound ps written"
}

source $::env(FLOW_DIR)/hold_census.tcl

# The kept wires go back as routed, and the nets are marked unordered again,
# so that the next extraction orders its own copy.
set restored 0
set dropped 0
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    incr dropped
  } else {
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net 0]
    $wire append $copy
    if {[$copy length] != [$wire length]} {
      error "net [$net getName]: its wire did not come back as routed"
    }
    $net setWireOrdered 0
    incr restored
  }
  odb::dbWire_destroy $copy
}
puts "eco $mode: $restored routed wires put back, $dropped left without a wire by the repairs"
if {$restored + $dropped != $saved} {
  error "eco $mode: $saved wires kept aside, but $restored put back and $dropped dropped"
}
write_db $::env(STAGE_OUTPUT)
