set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env([string toupper $mode]_SDC)
set lanes {0 1 2 3 4 5 6 7}
set misses 0

proc stop {message} {
  global mode corner
  puts "ERROR flat_timing $message"
  puts "flat timing $mode $corner: ERROR"
  exit 2
}

proc miss {figure message} {
  global misses
  puts "MISS flat_timing $figure $message"
  incr misses
}

proc picoseconds {value} {
  return [format %.1f $value]
}

# path ends sorted by slack, worst first
proc worst_ends {args} {
  set ends [lmap end [find_timing_paths {*}$args] {
    list [get_property $end slack] $end
  }]
  return [lmap entry [lsort -real -index 0 $ends] {lindex $entry 1}]
}

# lane copy that holds a pin, empty for the top
proc lane_of {pin} {
  regexp {^u_lane(\d+)/} [get_full_name $pin] -> lane
  return [expr {[info exists lane] ? $lane : ""}]
}

# inputs
source scripts/flat_load.tcl

# constraints
# The tree is built, so the port delays count from the mean clock arrival
# at the registers, as in each level's own sign-off.
set clock_tree_built 1
read_sdc $sdc
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes
# no rising edge through the gate, which would leave the registers behind it
# unclocked. The gate is transparent there, so the case on scan_en moves to
# the scan flops' SE pins alone and the gates' SE pins are timed as data.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {![llength $scan_flops] || ![llength $gates]} {
    stop "no scan flops or clock gates were found to hold scan_en on"
  }
  set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] != [llength $scan_flops]} {
    stop "[llength $scan_enables] SE pins on [llength $scan_flops] scan flops"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "shift: scan_en held at 1 on [llength $scan_enables] scan flops, [llength $gates] clock gates timed as open"
}
set_propagated_clock [all_clocks]
foreach lane $lanes {
  if {![llength [get_cells -quiet u_lane$lane/u_fifo_read/u_write_pointer_sync/sync_stage1*]]} {
    stop "the buffer crossings of u_lane$lane are not constrained, as their first stages are not found"
  }
}

# clocks and endpoints
# scan_en stands still through a shift and has no input delay there, so the
# clock gates' SE pins are listed apart and are no miss.
set still_pins {}
if {$mode eq "shift"} {
  set still_pins [lmap pin [get_pins -of_objects $gates -filter "lib_pin_name == SE"] {get_full_name $pin}]
}
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
set findings [sta::redirect_string_end]
set finding ""
set findings_order {}
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count finding]} {
    lappend findings_order $finding
    set listed($finding) $count
    set items($finding) {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> item]} {
    if {$finding eq ""} {
      stop "check_setup listed $item under no heading"
    }
    lappend items($finding) $item
  } elseif {[string trim $line] ne ""} {
    stop "cannot read the check_setup line '$line'"
  }
}
foreach finding $findings_order {
  if {[llength $items($finding)] != $listed($finding)} {
    stop "check_setup counted $listed($finding) $finding and listed [llength $items($finding)]"
  }
  set kept {}
  set still 0
  foreach item $items($finding) {
    if {$finding eq "unconstrained endpoints" && $item in $still_pins} {
      incr still
    } else {
      lappend kept $item
    }
  }
  if {$still} {
    puts "$still clock gate SE pins held by scan_en, not timed in $mode"
  }
  if {[llength $kept]} {
    miss [llength $kept] "$finding in $mode at $corner"
    foreach item [lrange $kept 0 9] {
      puts "  $item"
    }
  }
}

# slack
set wns(setup) [sta::worst_slack -max]
set tns(setup) [sta::total_negative_slack -max]
set failing(setup) [sta::endpoint_violation_count max]
set wns(hold) [sta::worst_slack -min]
set tns(hold) [sta::total_negative_slack -min]
set failing(hold) [sta::endpoint_violation_count min]
if {abs($wns(setup)) > 1e6 || abs($wns(hold)) > 1e6} {
  stop "no constrained setup or hold path was found"
}
foreach check {setup hold} {
  if {$wns($check) < 0} {
    miss [picoseconds $wns($check)]ps \
      "$check WNS in $mode at $corner, TNS [picoseconds $tns($check)] ps over $failing($check) endpoints"
  }
}

# worst paths
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
foreach check {setup hold} delay {max min} {
  set ends [worst_ends -path_delay $delay -group_path_count 10]
  puts "\nworst $check endpoints in $mode at $corner"
  puts [format "%10s  %s" "slack ps" "startpoint and endpoint"]
  foreach end [lrange $ends 0 9] {
    puts [format "%10s  %s to %s" [picoseconds [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts "\nworst $check path in $mode at $corner"
  sta::report_path_end [lindex $ends 0]
}

# paths across the partition boundary
# The lane's clock pins carry the clock network, so only its data pins
# bound the paths that cross. OpenSTA also returns clock gating checks of
# the top that pass no such pin, so a path counts only where its ends lie
# in different partitions.
set boundary(into) {}
set boundary(out) {}
foreach pin [get_pins u_lane*/*] {
  if {[regexp {/(core_clk|lane_rclk)$} [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend boundary(into) $pin
  } else {
    lappend boundary(out) $pin
  }
}
foreach check {setup hold} delay {max min} {
  foreach direction {into out} {
    set where "$direction lanes"
    if {$direction eq "out"} {
      set where "out of lanes"
    }
    set worst ""
    foreach end [worst_ends -path_delay $delay -through $boundary($direction) -group_path_count 1000] {
      if {[lane_of [get_property $end startpoint]] ne [lane_of [get_property $end endpoint]]} {
        set worst $end
        break
      }
    }
    if {$worst eq ""} {
      stop "no $check path was found $where"
    }
    set crossing($check,$direction) [get_property $worst slack]
    puts "\nworst $check path $where in $mode at $corner"
    sta::report_path_end $worst
    if {$crossing($check,$direction) < 0} {
      miss [picoseconds $crossing($check,$direction)]ps "$check $where in $mode at $corner,\
        [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    }
  }
}

# summary
puts ""
puts [format "%-6s %10s %12s %10s %12s %14s" check "WNS ps" "TNS ps" endpoints "into lanes" "out of lanes"]
foreach check {setup hold} {
  puts [format "%-6s %10s %12s %10d %12s %14s" $check [picoseconds $wns($check)] [picoseconds $tns($check)] \
    $failing($check) [picoseconds $crossing($check,into)] [picoseconds $crossing($check,out)]]
}

if {$misses} {
  puts "flat timing $mode $corner: FAIL, $misses misses"
  exit 1
}
puts "flat timing $mode $corner: PASS"
