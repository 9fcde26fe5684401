source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
# The global router finds the clock nets through the timer, so the
# constraints are read: without them it found no clock net, routed every
# clock net as a signal from M2 up, and on run top-9 the net of the result
# FIFO's 32 clock gates took about 190 ps of wire at FF (641 ps of slew at
# SS), which cost 134.2 ps of hold and 426.4 ps of setup.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Only the nets that the ECO's sessions changed get new global routes. They
# are the nets without wires: the sessions destroyed the wire of every net on
# a new, resized or moved cell. Every other net keeps its guides from the
# routing stage. The global router starts incremental from those guides and
# routes the nets that change after its start. A net made in an earlier
# session is unknown to it, and taking a pin off such a net and back on
# marked nothing (0 nets rerouted), so each changed net is made again under
# its own name, with its pins moved onto it and its non-default rule kept
# (the columns' clock roots, whose SRAM pins the trim gives a buffer).
set kept 0
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    incr kept
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has a wire but no global route guides"
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
puts "eco route: [llength $changed] nets without wires to route, $kept nets keep their wires"
if {[llength $changed] == 0} {
  error "no net to route: the ECO's sessions changed nothing"
}

proc eco_renew_net {block name} {
  set net [$block findNet $name]
  set fresh [odb::dbNet_create $block ${name}__eco_route]
  $fresh setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL"} {
    $fresh setNonDefaultRule $rule
    puts "eco route: $name keeps its rule [$rule getName]"
  }
  foreach iterm [$net getITerms] {
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}

global_route -start_incremental
foreach name $changed {
  eco_renew_net $block $name
}
global_route -end_incremental -verbose \
  -congestion_report_file $::env(STAGE_DIR)/eco_congestion.rpt
foreach name $changed {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "net $name got no global route guides"
  }
}

# Every signal net then loses its wire and is routed in detail again along
# its guides: the kept guides of the unchanged nets and the new ones of the
# changed nets. With the routed wires kept, the detailed router's first pass
# visited the whole die all the same (18.8 minutes, 8,674 violations after
# it, 1,413 after the second), and in its third pass it stopped on a pin of a
# net that the ECO had not changed (DRT-1231, no access point at
# u_column2/lane_cfg_data[29]$_DFF_P_/SI), after 44 minutes.
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco route: $stripped nets lose their wires and keep their guides"

# trunk rule at the layers' own width
# The kit allows on M6 and M7 only widths of 1, 5, 9 and more times the
# minimum, and run top-13's sign-off found 52 markers of M6.W.3 and M7.W.3
# on the trunk's double-width wires. The new route keeps the rule's double
# spacing at the minimum width, which is the wire of the trunk probe.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule != "NULL"} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule != "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      puts "eco route: trunk rule on [$layer getName] from width [$layer_rule getWidth] to [$layer getWidth]"
      $layer_rule setWidth [$layer getWidth]
    }
  }
}

detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set unrouted 0
foreach name $changed {
  if {[[$block findNet $name] getWire] == "NULL"} {
    incr unrouted
    puts "eco route: $name has no wire after detailed routing"
  }
}
if {$unrouted > 0} {
  error "$unrouted changed nets without wires after detailed routing"
}
write_db $::env(STAGE_OUTPUT)
