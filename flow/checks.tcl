source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing
# Every warning while the SDC is read counts, since an unmatched name only
# warns and the constraint then silently covers less.
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} sdc_message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$sdc_error} {
  fail "sdc: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    fail "sdc: $line"
  }
}

# unconstrained endpoints
# A scan input whose enable is held at 0 by the mode's case analysis has no
# check in this mode and is timed in shift, so it is counted apart.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set scan_inputs 0
set unconstrained 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match {*unconstrained endpoints*} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin == ""} {
    fail "unconstrained endpoint report line not understood: $line"
    continue
  }
  if {[regsub {/SI$} $name {/SE} enable_name]} {
    set enable [get_pins -quiet $enable_name]
    if {$enable != "" && [sta::pin_sim_logic_value $enable] == "0"} {
      incr scan_inputs
      continue
    }
  }
  incr unconstrained
  if {$unconstrained <= 20} {
    fail "unconstrained endpoint: $name"
  }
}
if {$unconstrained > 20} {
  fail "[expr {$unconstrained - 20}] more unconstrained endpoints"
}
puts "unconstrained endpoints: $unconstrained, scan inputs held by case analysis: $scan_inputs"

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other != $inst && [$other getId] > [$inst getId]} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] \
      && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macro $name sits on row [$row getName]"
      break
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more unconnected supply pins"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [llength [$net getSWires]] == 0} {
    fail "supply net $net_name has no grid"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net $net_name has no pin"
  }
}

# The rails reach a cell only once it sits on a row, so the grid is checked
# on a legalized copy of the placement that is not saved.
detailed_placement
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} connected] || !$connected} {
    fail "supply net $net_name has unconnected shapes or instances"
  }
}

if {$failures > 0} {
  puts "checks: $failures failures"
  exit 1
}
puts "checks: passed"
