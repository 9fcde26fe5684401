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
source scripts/flat_load.tcl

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
