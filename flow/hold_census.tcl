# hold buffers by class
# A hold buffer is a cell that repair_timing -hold or the ECO's mop-up named
# hold* or eco_hold_*. Each chain is followed to its loads: one that ends on a
# scan flop's SI counts as scan, one that ends on a port or starts at one
# counts as port, one that ends on a partition pin as partition, and the rest
# as functional.
proc hold_buffer_chain_end {inst} {
  set loads {}
  set output [$inst findITerm Y]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return $loads
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock]} {
      lappend loads partition
    } elseif {[hold_buffer_name [$load getName]]} {
      set loads [concat $loads [hold_buffer_chain_end $load]]
    } elseif {[[$iterm getMTerm] getName] == "SI"} {
      lappend loads scan
    } else {
      lappend loads functional
    }
  }
  return $loads
}

proc hold_buffer_name {name} {
  return [expr {[regexp {^hold[0-9]+$} $name] || [string match eco_hold_* $name]}]
}

proc hold_census {} {
  set block [ord::get_db_block]
  set counts [dict create scan 0 port 0 partition 0 functional 0]
  set buffers 0
  foreach inst [$block getInsts] {
    if {![hold_buffer_name [$inst getName]]} {
      continue
    }
    incr buffers
    set from_port 0
    set head $inst
    while {1} {
      set input [$head findITerm A]
      if {$input == "NULL" || [$input getNet] == "NULL"} {
        break
      }
      if {[llength [[$input getNet] getBTerms]] > 0} {
        set from_port 1
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver == "NULL" || ![hold_buffer_name [[$driver getInst] getName]]} {
        break
      }
      set head [$driver getInst]
    }
    set ends [hold_buffer_chain_end $inst]
    if {$from_port || "port" in $ends} {
      set class port
    } elseif {"scan" in $ends} {
      set class scan
    } elseif {"partition" in $ends} {
      set class partition
    } else {
      set class functional
    }
    dict incr counts $class
  }
  puts [format "hold buffers: %d, scan %d, functional %d, partition %d, port %d" $buffers \
    [dict get $counts scan] [dict get $counts functional] [dict get $counts partition] [dict get $counts port]]
}

hold_census
