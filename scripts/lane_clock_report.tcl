# The arrivals carry the constraints' derates and the port's driving cell,
# so they are those that the top sees through the lane's timing view.
# PARASITICS picks the wires: spef (the stage folder's final.spef, the
# default), placement or global_route.
source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
set parasitics spef
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
switch $parasitics {
  spef {
    foreach corner $corners {
      read_spef -corner $corner $::env(STAGE_DIR)/final.spef
    }
  }
  placement -
  global_route {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$parasitics == "placement"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
  }
  default {
    error "lane clock report: unknown parasitics $parasitics"
  }
}
puts "parasitics: $parasitics"

# stages from the clock pin back to the port
# Each stage is a cell output on the way, with its fanout and the arrival
# there, so the delay of each buffer or gate with its wire can be read off.
proc clock_stages {pin_name} {
  set lines {}
  set pin [get_pins $pin_name]
  lappend lines [format "    %-64s %-22s %5s %8.1f" $pin_name "" "" [get_property $pin arrival_max_rise]]
  while {1} {
    set net [get_nets -of_objects $pin]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} {
      lappend lines [format "    %-64s %-22s %5d %8.1f" "[get_full_name $port] (port)" "" $loads \
        0.0]
      break
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    lappend lines [format "    %-64s %-22s %5d %8.1f" [get_full_name $driver] $master $loads \
      [get_property $driver arrival_max_rise]]
    set input_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set pin [get_pins -quiet [get_full_name $cell]/$input_name]
    if {![llength $pin]} {
      break
    }
  }
  puts [format "    %-64s %-22s %5s %8s" "pin, from the port to the register" cell loads "ps"]
  foreach line [lreverse $lines] {
    puts $line
  }
  puts "    stages: [expr {[llength $lines] - 2}]"
}

puts [format "%-10s %-8s %8s %10s %10s %10s %10s" clock corner registers "min ps" "mean ps" "max ps" "spread ps"]
foreach clock {core_clk lane_rclk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 1]}]
  }
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  puts [format "%-10s %-8s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corners [llength $arrivals] \
    $earliest [expr {$sum / [llength $arrivals]}] $latest [expr {$latest - $earliest}]]
  puts "  earliest [lindex $arrivals 0 0], latest [lindex $arrivals end 0]"
  if {[info exists ::env(CLOCK_STAGES)] && $::env(CLOCK_STAGES)} {
    puts "  latest path:"
    clock_stages [lindex $arrivals end 0]
    puts "  earliest path:"
    clock_stages [lindex $arrivals 0 0]
  }
}

# pin loads
foreach port {core_clk lane_rclk} {
  report_net -digits 2 [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}
