# The arrivals carry the constraints' derates and the port's driving cell,
# so they are those that the top sees through the lane's timing view.
source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
}
