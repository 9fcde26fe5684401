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
puts "cells: [sta::network_leaf_instance_count] leaf instances in both levels"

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
puts "parasitics: [llength $unannotated] drivers with loads lack parasitics"

