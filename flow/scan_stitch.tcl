source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set failures 0
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $::env(VT_TAGS) 0]]

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains of each clock branch
# A chain never mixes two branches, because there is no lockup latch between
# them.
if {$::env(DESIGN) == "acq_lane"} {
  set branch_chains {lane_rclk {0} core_clk {1 2 3}}
} else {
  set branch_chains {core_clk {32 33 34} apb_pclk {35}}
}

# clock branch of each flop
# The clock pin is followed back through buffers, muxes and the clock pins of
# clock gates to the functional clock ports. scan_clk reaches every flop
# through the test muxes and does not count.
set port_cache {}
proc clock_ports {net} {
  global port_cache
  if {[dict exists $port_cache $net]} {
    return [dict get $port_cache $net]
  }
  dict set port_cache $net {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT" && [string match *clk [$bterm getName]] && [$bterm getName] != "scan_clk"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isBlock] || [$master isSequential]} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] != "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set port_cache $net $ports
  return $ports
}

set branch_flops {}
dict for {branch chains} $branch_chains {
  dict set branch_flops $branch {}
}
set flop_branch {}
set scan_flops {}
set plain_flops {}
set named {}
foreach inst [$block getInsts] {
  lappend named [list [$inst getName] $inst]
}
foreach entry [lsort -index 0 $named] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend plain_flops $inst
    continue
  } else {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set ports [expr {$clock_net == "NULL" ? {} : [clock_ports $clock_net]}]
  if {[llength $ports] != 1 || ![dict exists $branch_chains [lindex $ports 0]]} {
    fail "flop [$inst getName] is clocked from {$ports}, not from exactly one of {[dict keys $branch_chains]}"
    continue
  }
  dict lappend branch_flops [lindex $ports 0] $inst
  dict set flop_branch $inst [lindex $ports 0]
}
puts "scan flops: [llength $scan_flops]"
dict for {branch flops} $branch_flops {
  puts "  on the $branch branch: [llength $flops]"
}

# flops without a scan twin
foreach inst $plain_flops {
  puts "left out of the chains: [$inst getName] ([[$inst getMaster] getName])"
}
puts "flops without a scan twin, left out of the chains: [llength $plain_flops]"

if {$failures > 0} {
  puts "scan stitch: $failures failures"
  exit 1
}

# chain order
# Each branch is cut into vertical strips of equal flop count, one a chain.
# A strip is walked away from the scan pins in serpentine bands over one half
# and back over the half nearer scan_out, so both chain ends sit at the pin
# edge. The band height sqrt(3 A / n) keeps the band sweeps and the hops within
# a band about equal in length.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc serpentine {flops away_from_south parity} {
  global row_height
  if {[llength $flops] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  set placed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $inst $x $y]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low + $row_height) * ([tcl::mathfunc::max {*}$ys] - $y_low + $row_height)}]
  set band [expr {max(1, round(sqrt(3.0 * $area / [llength $flops]) / $row_height)) * $row_height}]

  set keyed {}
  foreach entry $placed {
    lassign $entry inst x y
    set index [expr {($y - $y_low) / $band}]
    if {!$away_from_south} {
      set index [expr {-$index}]
    }
    set along [expr {($index + $parity) % 2 == 0 ? $x : -$x}]
    lappend keyed [list $index $along [$inst getName] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# The bands of a half run in the direction that puts the end of the half
# that meets a pin (first or last flop) nearer to that pin.
proc serpentine_toward {flops away_from_south pin_x end} {
  set best {}
  foreach parity {0 1} {
    set order [serpentine $flops $away_from_south $parity]
    if {[llength $order] == 0} {
      return {}
    }
    lassign [center [lindex $order $end]] x y
    if {$best == {} || abs($x - $pin_x) < $best_distance} {
      set best $order
      set best_distance [expr {abs($x - $pin_x)}]
    }
  }
  return $best
}

proc chain_port {direction chain} {
  global block
  return [$block findBTerm "${direction}\[$chain\]"]
}

set chain_order {}
dict for {branch chains} $branch_chains {
  set flops [dict get $branch_flops $branch]
  set by_x {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend by_x [list $x $y [$inst getName] $inst]
  }
  set by_x [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $by_x]]]

  # strips from west to east go to the chains in the order of their scan_out
  # pins, because the last hop of a chain is also a functional path
  set pins {}
  foreach chain $chains {
    if {[chain_port scan_in $chain] == "NULL" || [chain_port scan_out $chain] == "NULL"} {
      fail "port scan_in\[$chain\] or scan_out\[$chain\] is missing"
      continue
    }
    lassign [center [chain_port scan_in $chain]] in_x in_y
    lassign [center [chain_port scan_out $chain]] out_x out_y
    lappend pins [list $chain $out_x $in_x $in_y]
  }
  set pins [lsort -integer -index 1 $pins]

  set count [llength $by_x]
  set strips [llength $pins]
  for {set strip 0} {$strip < $strips} {incr strip} {
    lassign [lindex $pins $strip] chain out_x in_x in_y
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $by_x $first $last]
    set middle [expr {[llength $members] / 2}]
    set west {}
    foreach entry [lrange $members 0 [expr {$middle - 1}]] {
      lappend west [lindex $entry 3]
    }
    set east {}
    foreach entry [lrange $members $middle end] {
      lappend east [lindex $entry 3]
    }
    set west_edge [lindex $members 0 0]
    set east_edge [lindex $members end 0]
    if {abs($out_x - $west_edge) < abs($out_x - $east_edge)} {
      set outward $east
      set inward $west
    } else {
      set outward $west
      set inward $east
    }
    set from_south [expr {$in_y < $die_middle}]
    dict set chain_order $chain [concat [serpentine_toward $outward $from_south $in_x 0] \
      [serpentine_toward $inward [expr {!$from_south}] $out_x end]]
  }
}

# chain ends
# The flop that drives scan_out must not be a synchronizer's first stage,
# whose output may be metastable, and must not already drive a port. The
# nearest flop from the end that qualifies is moved to the end.
dict for {chain order} $chain_order {
  set end [expr {[llength $order] - 1}]
  while {$end >= 0} {
    set inst [lindex $order $end]
    set output_net [[$inst findITerm QN] getNet]
    if {![string match *sync_stage1* [$inst getName]]
        && ($output_net == "NULL" || [llength [$output_net getBTerms]] == 0)} {
      break
    }
    incr end -1
  }
  if {$end < 0} {
    fail "chain $chain has no flop that may drive scan_out"
    continue
  }
  if {$end < [llength $order] - 1} {
    set inst [lindex $order $end]
    puts "chain $chain: [$inst getName] moved to the end of the chain"
    dict set chain_order $chain [concat [lreplace $order $end $end] [list $inst]]
  }
}

if {$failures > 0} {
  puts "scan stitch: $failures failures"
  exit 1
}

# stitching
foreach chain [lsort -integer [dict keys $chain_order]] {
  set previous_net [[chain_port scan_in $chain] getNet]
  foreach inst [dict get $chain_order $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] == "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous_net [$output getNet]
  }

  # scan_out from its tie cell to the last flop
  # The port is followed back through its buffers to the tie net. The tie
  # cell goes when the port was its only load.
  set port [chain_port scan_out $chain]
  set load $port
  set net [$port getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver != "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set load [$driver findITerm A]
      set net [$load getNet]
      continue
    }
    break
  }
  if {$driver == "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a tie cell through buffers"
    continue
  }
  $load disconnect
  if {$load == $port} {
    # a port straight on a flop gets a buffer of its own beside the pin
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_out_buffered_$chain]
    $port connect $buffered
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $buffered
    lassign [center $port] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "buffered scan_out\[$chain\]"
  } else {
    $load connect $previous_net
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "removed tie cell [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# whether a net drives a port through at most depth buffers
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] == $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered [[[$iterm getInst] findITerm Y] getNet]
      if {$buffered != "NULL" && [reaches_port $buffered $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# chain walk
# Each chain is traced again from scan_in through the connectivity alone, so
# the list that the shift simulation reads is what the netlist holds.
set chained {}
set chain_lines {}
set total_wire 0
foreach chain [lsort -integer [dict keys $chain_order]] {
  set net [[chain_port scan_in $chain] getNet]
  set branch ""
  set position 0
  set last ""
  lassign [center [chain_port scan_in $chain]] x0 y0
  set wire 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain: net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained $inst]} {
      fail "chain $chain: [$inst getName] is reached twice"
      break
    }
    dict set chained $inst $chain
    if {$branch == ""} {
      set branch [dict get $flop_branch $inst]
    } elseif {$branch != [dict get $flop_branch $inst]} {
      fail "chain $chain mixes the $branch and [dict get $flop_branch $inst] branches at [$inst getName]"
    }
    lappend chain_lines [list $chain $position [string map {\\ {}} [$inst getName]]]
    if {$position == 0} {
      set first [$inst getName]
    }
    set last $inst
    incr position
    set net [[$inst findITerm QN] getNet]
    lassign [center $inst] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  lassign [center [chain_port scan_out $chain]] x1 y1
  set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  set total_wire [expr {$total_wire + $wire}]

  if {![reaches_port $net "scan_out\[$chain\]" 8]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$position == 0} {
    fail "chain $chain is empty"
    continue
  }
  if {[string match *sync_stage1* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts [format "chain %d: %d flops on the %s branch, %.0f um, first %s, last %s" \
    $chain $position $branch [ord::dbu_to_microns $wire] $first [$last getName]]
}

# flops left out and scan inputs left on their own output
foreach inst $scan_flops {
  if {![dict exists $chained $inst]} {
    fail "scan flop [$inst getName] is in no chain"
  }
  if {[[$inst findITerm SI] getNet] == [[$inst findITerm QN] getNet]} {
    fail "scan flop [$inst getName] still has SI on its own QN"
  }
}

puts [format "chain wire, Manhattan from pin to pin: %.0f um" [ord::dbu_to_microns $total_wire]]

# partition chains
# The partitions' chains reach the top's scan pins through the RTL's own
# wiring. Each is traced to its pins and listed for the shift simulation.
proc driving_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && $depth > 0 && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [driving_port [[[$iterm getInst] findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

set partition_lines {}
foreach entry [lsort -index 0 $named] {
  set inst [lindex $entry 1]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> partition_chain]} {
      continue
    }
    set net [$iterm getNet]
    set input_port [expr {$net == "NULL" ? "" : [driving_port $net 8]}]
    if {![regexp {^scan_in\[([0-9]+)\]$} $input_port -> chain]} {
      fail "[$inst getName] scan_in\[$partition_chain\] is not driven from a scan_in port"
      continue
    }
    set output [$inst findITerm "scan_out\[$partition_chain\]"]
    if {$output == "NULL" || [$output getNet] == "NULL" || ![reaches_port [$output getNet] "scan_out\[$chain\]" 8]} {
      fail "[$inst getName] scan_out\[$partition_chain\] does not reach scan_out\[$chain\]"
      continue
    }
    lappend partition_lines [list $chain [$inst getName] $partition_chain]
    puts "chain $chain: [$inst getName] chain $partition_chain"
  }
}

# every scan_in pin feeds a chain of this level or of a partition
set fed [dict keys $chain_order]
foreach line $partition_lines {
  lappend fed [lindex $line 0]
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] && $chain ni $fed} {
    fail "scan_in\[$chain\] feeds no chain"
  }
}

if {$failures > 0} {
  puts "scan stitch: $failures failures"
  exit 1
}

set partition_file [open $::env(STAGE_DIR)/scan_partitions.txt w]
foreach line [lsort -integer -index 0 $partition_lines] {
  puts $partition_file [join $line " "]
}
close $partition_file

set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  puts $chain_file [join $line " "]
}
close $chain_file
puts "scan chains: [llength [dict keys $chain_order]], scan flops chained: [dict size $chained] of [llength $scan_flops]"

write_db $::env(STAGE_OUTPUT)
write_verilog $::env(STAGE_DIR)/stitch.v
