yosys -import

set work_dir $::env(WORK_DIR)
file mkdir $work_dir
set mode_file tests/proofs/shift_mode.sv
if {[info exists ::env(SHIFT_MODE)]} {
  set mode_file $::env(SHIFT_MODE)
}
set misses 0
set proved 0

proc miss {key figure detail} {
  global misses
  puts "MISS $key $figure $detail"
  incr misses
}

proc selected {pattern log} {
  tee -q -o $log select -count $pattern
  set channel [open $log]
  set count [lindex [read $channel] 0]
  close $channel
  return $count
}

# the sequential libraries of every corner that the flow reads
set libraries {}
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(TYPICAL_LIBS)] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    lappend libraries $lib
  }
}
if {[llength $libraries] == 0} {
  miss shift_hold_libraries 0 "no sequential library in SLOW_LIBS, FAST_LIBS or TYPICAL_LIBS"
}

foreach lib $libraries {
  if {![file readable $lib]} {
    miss shift_hold_libraries 0 "missing $lib"
    continue
  }
  regexp {_(SS|TT|FF)_} [file tail $lib] -> corner
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set cells {}
  foreach {match cell} [regexp -all -inline {cell \((SDFHx[0-9]_ASAP7_75t_[A-Z]+)\)} $text] {
    lappend cells $cell
  }
  foreach drive {x1 x2 x3 x4} {
    if {[lsearch -glob $cells SDFH${drive}_*] < 0} {
      miss shift_hold_cells 0 "[file tail $lib] has no SDFH$drive cell"
    }
  }

  foreach cell $cells {
    set log $work_dir/${cell}_[file rootname [file tail $lib]].log
    design -reset
    read_liberty -ignore_miss_func $lib
    read_verilog -formal -sv -DSCAN_FLOP=$cell tests/proofs/scan_flop_shift.sv $mode_file
    hierarchy -check -top scan_flop_shift
    yosys proc
    flatten
    chformal -lower
    opt_clean

    # one flop from the cell's ff group and one assertion, so the proof is not vacuous
    set flops [selected {t:$_DFF_P_} $log.count]
    set assertions [selected {t:$assert} $log.count]
    if {$flops != 1 || $assertions != 1} {
      miss shift_hold_${cell}_$corner 0 "[file tail $lib] gives $flops flops and $assertions assertions, not one each"
      continue
    }

    tee -q -o $log sat -tempinduct -prove-asserts
    set channel [open $log]
    set proof [read $channel]
    close $channel
    if {[string match "*Induction step proven: SUCCESS!*" $proof]} {
      puts "proved $cell in [file tail $lib]"
      incr proved
    } elseif {[string match "*model found for base case: FAIL!*" $proof]} {
      miss shift_hold_${cell}_$corner failed "next state is not SI for every D in [file tail $lib], see $log"
    } else {
      miss shift_hold_${cell}_$corner undecided "no proof or counterexample in [file tail $lib], see $log"
    }
  }
}

if {$misses > 0} {
  puts "shift hold proof: $misses misses"
  exit 1
}
puts "shift hold proof: passed, $proved cells in [llength $libraries] libraries"
