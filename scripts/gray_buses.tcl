set corner $::env(CORNER)
set sdc $::env(FUNC_SDC)
set lanes {0 1 2 3 4 5 6 7}
set pointer_width 5
set delay_limit 1000
set skew_limit 200
set misses 0

# each lane's pointer buses, their first stages and the scopes of their launching registers
set buses {
  write u_fifo_read/u_write_pointer_sync/sync_stage1 u_fifo_write
  read u_fifo_write/u_read_pointer_sync/sync_stage1 u_fifo_read
}

proc stop {message} {
  global corner
  puts "ERROR gray_buses $message"
  puts "gray buses $corner: ERROR"
  exit 2
}

proc miss {figure message} {
  global misses
  puts "MISS gray_buses $figure $message"
  incr misses
}

proc picoseconds {value} {
  return [format %.1f $value]
}

# inputs
set libs [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIBS)]
set inputs [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $sdc]
foreach file [concat $inputs $libs] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach {file design} [list $::env(TOP_SPEF) acq_top $::env(LANE_SPEF) acq_lane] {
  set channel [open $file]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN "([^"]*)"} $header -> name] || $name ne $design} {
    stop "$file holds no parasitics of $design"
  }
}

# libraries
sta::set_thread_count $::env(THREADS)
suppress_msg 1212
# The kit's fast RVT SIMPLE library lacks a few arcs of its slow twin, which
# the slow corner times.
suppress_msg 1111
foreach lib $libs {
  read_liberty $lib
}

# netlists of both levels
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -no_black_boxes acq_top
foreach lane $lanes {
  if {![llength [get_cells -quiet u_lane$lane/*]]} {
    stop "u_lane$lane holds no cells of $::env(LANE_NETLIST)"
  }
}

# parasitics of the top and of every lane copy
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}

# Drivers without loads, such as the tree's dummy loads and unused inputs,
# have no parasitics and do not count. A partly annotated driver is listed
# with its missing loads indented below it.
set unannotated_limit 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set headings 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr headings
  } elseif {[regexp {^  \S+$} $line]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    set loads {}
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$driver eq "" || [llength $loads]} {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    stop "cannot read the parasitic annotation line '$line'"
  }
}
if {$headings != 2} {
  stop "cannot read the parasitic annotation report"
}
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] drivers with loads lack parasitics, more than $unannotated_limit, first [lindex $unannotated 0]"
}

# functional constraints
# The port delays enter neither the clock arrivals nor the register paths
# measured here, so the SDC is read without the mean-arrival references of a
# built tree, each of which would time the whole design once more.
read_sdc $sdc
set_propagated_clock [all_clocks]

# bits
# The delay of a bit runs from the launching clock pin to the first-stage D
# pin, and its arrival adds the launch clock's own arrival at that pin.
# Paths are taken unconstrained as well, so a bus that the constraints miss
# is still measured. The last column is OpenSTA's own data arrival under the
# crossing's bound, which ignores clock latency and so equals the delay
# wherever the bound applies.
puts [format "%-5s %-5s %3s  %-60s %9s %11s %14s" lane bus bit "launching register" "delay ps" "arrival ps" "sta arrival ps"]
foreach lane $lanes {
  foreach {bus stage scope} $buses {
    set stage_cells [get_cells -quiet u_lane$lane/$stage*]
    if {[llength $stage_cells] != $pointer_width} {
      stop "u_lane$lane/$stage has [llength $stage_cells] bits, not $pointer_width"
    }
    foreach cell $stage_cells {
      set name [get_full_name $cell]
      if {![regexp {sync_stage1\[(\d+)\]} $name -> bit]} {
        stop "cannot tell the bit of $name"
      }
      set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set sources {}
      foreach source [get_fanin -to $d_pin -startpoints_only -only_cells] {
        if {[string match u_lane$lane/$scope/* [get_full_name $source]]} {
          lappend sources $source
        }
      }
      if {![llength $sources]} {
        stop "no register in u_lane$lane/$scope launches bit $bit of the $bus pointer"
      }
      if {[llength $sources] > 1} {
        miss [llength $sources] "launching registers of lane $lane $bus pointer bit $bit at $corner, where a Gray bit needs one"
      }

      set arrival ""
      foreach source $sources {
        set clock_pin [get_pins -of_objects $source -filter "is_register_clock"]
        set launch [get_property $clock_pin arrival_max_rise]
        foreach end [find_timing_paths -path_delay max -from $source -to $d_pin -unconstrained -endpoint_path_count 2] {
          set path_arrival [sta::time_sta_ui [[$end path] arrival]]
          if {$arrival eq "" || $path_arrival > $arrival} {
            set arrival $path_arrival
            set delay [expr {$path_arrival - $launch}]
            set launching [get_full_name $source]
            set sta_arrival [sta::time_sta_ui [$end data_arrival_time]]
          }
        }
      }
      if {$arrival eq ""} {
        stop "no path was found to bit $bit of the lane $lane $bus pointer"
      }
      set bits($lane,$bus,$bit) [list $delay $arrival]
      puts [format "%-5s %-5s %3d  %-60s %9s %11s %14s" $lane $bus $bit $launching [picoseconds $delay] \
        [picoseconds $arrival] [picoseconds $sta_arrival]]
      if {$delay > $delay_limit} {
        miss [picoseconds $delay]ps "lane $lane $bus pointer bit $bit delay at $corner, above $delay_limit ps, from $launching"
      }
    }
  }
}

# buses
puts ""
puts [format "%-5s %-5s %-6s %14s %4s %14s %4s %8s" lane bus corner "max delay ps" bit "min delay ps" bit "skew ps"]
foreach lane $lanes {
  foreach {bus stage scope} $buses {
    set delays {}
    set arrivals {}
    for {set bit 0} {$bit < $pointer_width} {incr bit} {
      if {![info exists bits($lane,$bus,$bit)]} {
        stop "bit $bit of the lane $lane $bus pointer was not found"
      }
      lassign $bits($lane,$bus,$bit) delay arrival
      lappend delays [list $bit $delay]
      lappend arrivals $arrival
    }
    set delays [lsort -real -index 1 $delays]
    set arrivals [lsort -real $arrivals]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts [format "lane%s %-5s %-6s %14s %4d %14s %4d %8s" $lane $bus $corner [picoseconds [lindex $delays end 1]] \
      [lindex $delays end 0] [picoseconds [lindex $delays 0 1]] [lindex $delays 0 0] [picoseconds $skew]]
    if {$skew > $skew_limit} {
      miss [picoseconds $skew]ps "lane $lane $bus pointer skew at $corner, above $skew_limit ps"
    }
  }
}

if {$misses} {
  puts "gray buses $corner: FAIL, $misses misses"
  exit 1
}
puts "gray buses $corner: PASS"
