set corner $::env(CORNER)
set sdc $::env(FUNC_SDC)
set lanes {0 1 2 3 4 5 6 7}
set misses 0

# insertion and skew limits in ps
set limits(core) {600 100}
set limits(lane) {350 80}

proc stop {message} {
  global corner
  puts "ERROR clock_tree $message"
  puts "clock tree $corner: ERROR"
  exit 2
}

proc miss {figure message} {
  global misses
  puts "MISS clock_tree $figure $message"
  incr misses
}

proc picoseconds {value} {
  return [format %.1f $value]
}

# the clock edge that launches from a register, taken once per cell type
proc active_edge {pin} {
  global active_edges
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists active_edges($cell)]} {
    set active_edges($cell) ""
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set active_edges($cell) [$arc from_edge_name]
        }
      }
    }
  }
  return $active_edges($cell)
}

# count, earliest, latest, late spread and early spread of a list of {pin late early}
proc spread {sinks} {
  set lates [lsort -real -index 1 $sinks]
  set earlies [lsort -real -index 2 $sinks]
  set first [lindex $lates 0]
  set last [lindex $lates end]
  return [list [llength $sinks] [lindex $earlies 0 2] [lindex $last 1] \
    [expr {[lindex $last 1] - [lindex $first 1]}] [expr {[lindex $earlies end 2] - [lindex $earlies 0 2]}] \
    [lindex $first 0] [lindex $last 0]]
}

# inputs
source scripts/flat_load.tcl

# functional constraints
# The port delays enter neither the clock arrivals nor the register paths
# measured here, so the SDC is read without the mean-arrival references of a
# built tree, each of which would time the whole design once more.
read_sdc $sdc
set_propagated_clock [all_clocks]

# sinks
# The SRAMs have no register group in their Liberty, so their clock pins
# are added by name.
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] \
  -filter "lib_pin_name == clk"]
if {![llength $sram_pins]} {
  stop "no SRAM clock pin was found"
}
foreach pin $sram_pins {
  set sram([get_full_name $pin]) 1
}
set unclocked {}
set multiclocked {}
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend multiclocked $name
    continue
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    stop "cannot tell the active clock edge of $name"
  }
  set clock [lindex $clocks 0]
  set offset [sta::time_sta_ui [$clock time $edge]]
  set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
  set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
  if {[info exists sram($name)]} {
    set group sram
  } elseif {[regexp {^u_lane(\d+)/} $name -> lane]} {
    set group lane$lane
  } else {
    set group top
  }
  lappend sinks([get_name $clock],$group) [list $name $late $early]
}
if {[llength $unclocked]} {
  miss [llength $unclocked] "register clock pins reached by no clock at $corner, first [lindex $unclocked 0]"
}
if {[llength $multiclocked]} {
  miss [llength $multiclocked] "register clock pins reached by more than one clock at $corner, first [lindex $multiclocked 0]"
}
foreach key [array names sinks] {
  lassign [split $key ,] clock group
  lappend groups($clock) $group
}
set required(core_clk) [list top sram {*}[lmap lane $lanes {string cat lane $lane}]]
foreach lane $lanes {
  set required(lane${lane}_rclk) lane$lane
}
foreach clock [array names required] {
  foreach group $required($clock) {
    if {![info exists sinks($clock,$group)]} {
      stop "$clock reaches no register in [string map {lane u_lane top "the top" sram "the SRAMs"} $group]"
    }
  }
}

# report_clock_skew
# The command fails with -clocks in this OpenSTA, so every clock is reported
# and the report is split by clock.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set report [sta::redirect_string_end]
  puts $report
  foreach line [split $report "\n"] {
    regexp {^Clock (\S+)$} $line -> clock
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew$" $line -> value]} {
      set tool_skew($clock,$check) $value
    }
  }
}

# figures
puts "\nSkew is the spread of the propagated arrivals of the active edge over the clock's register pins in both"
puts "levels, the larger of the late and the early spread. Clock gates are no sinks, and the SRAM clock pins,"
puts "clocked early on purpose, count for insertion only. report_clock_skew takes the latest launch less the"
puts "earliest capture latency over timed paths, less CRPR, adds the setup uncertainty, and counts clock gate"
puts "pins as captures, so its figures differ and are given beside the spread.\n"
puts [format "%-11s %-6s %7s %11s %11s %11s %11s" clock sinks count "earliest ps" "latest ps" "late spread" "early spread"]
foreach clock [lsort -dictionary [array names required]] {
  set registers {}
  foreach group [lsort -dictionary $groups($clock)] {
    lassign [spread $sinks($clock,$group)] count earliest latest late_spread early_spread
    puts [format "%-11s %-6s %7d %11s %11s %11s %11s" $clock $group $count [picoseconds $earliest] [picoseconds $latest] \
      [picoseconds $late_spread] [picoseconds $early_spread]]
    if {$group ne "sram"} {
      lappend registers {*}$sinks($clock,$group)
    }
  }
  lassign [spread $registers] count earliest latest late_spread early_spread first_pin last_pin
  if {[llength $groups($clock)] > 1} {
    puts [format "%-11s %-6s %7d %11s %11s %11s %11s" $clock all $count [picoseconds $earliest] [picoseconds $latest] \
      [picoseconds $late_spread] [picoseconds $early_spread]]
  }

  set insertion_sinks $registers
  if {$clock eq "core_clk"} {
    lassign $limits(core) insertion_limit skew_limit
    lappend insertion_sinks {*}$sinks(core_clk,sram)
  } else {
    lassign $limits(lane) insertion_limit skew_limit
  }
  lassign [lindex [lsort -real -index 1 $insertion_sinks] end] latest_pin latest
  set skew [expr {max($late_spread, $early_spread)}]
  set setup_skew -
  set hold_skew -
  if {[info exists tool_skew($clock,setup)]} {
    set setup_skew $tool_skew($clock,setup)
  }
  if {[info exists tool_skew($clock,hold)]} {
    set hold_skew $tool_skew($clock,hold)
  }
  set figures($clock) [list $latest $skew $setup_skew $hold_skew]
  if {$latest > $insertion_limit} {
    miss [picoseconds $latest]ps "$clock insertion at $corner, above $insertion_limit ps, at $latest_pin"
  }
  if {$skew > $skew_limit} {
    miss [picoseconds $skew]ps "$clock skew at $corner, above $skew_limit ps, from $first_pin to $last_pin"
  }
}

# summary
puts ""
puts [format "%-11s %13s %10s %22s %21s" clock "insertion ps" "skew ps" "report_clock_skew setup" "report_clock_skew hold"]
foreach clock [lsort -dictionary [array names required]] {
  lassign $figures($clock) latest skew setup_skew hold_skew
  puts [format "%-11s %13s %10s %22s %21s" $clock [picoseconds $latest] [picoseconds $skew] $setup_skew $hold_skew]
}

if {$misses} {
  puts "clock tree $corner: FAIL, $misses misses"
  exit 1
}
puts "clock tree $corner: PASS"
