source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set misses 0

proc miss {key figure detail} {
  global misses
  puts "MISS $key $figure $detail"
  incr misses
}

# follows a net back through buffers to the port that drives it
proc driving_port {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# hold exceptions as the shift SDC gives them to the timer
# The timer reads the calling command's text as a list to name the SDC line
# in its warnings, so the call below keeps a plain list form.
rename set_false_path sdc_set_false_path
set hold_exceptions {}
proc set_false_path {args} {
  global hold_exceptions
  if {"-hold" in $args} {
    lappend hold_exceptions $args
  }
  uplevel 1 sdc_set_false_path $args
}
source $::env(SHIFT_SDC_FILE)
puts "hold exceptions in [file tail $::env(SHIFT_SDC_FILE)]: [llength $hold_exceptions]"
if {[llength $hold_exceptions] == 0} {
  miss shift_hold_exceptions 0 "$::env(SHIFT_SDC_FILE) sets no set_false_path -hold on $::env(DESIGN)"
}

set scan_flop {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$}
set number 0
set endpoint_count 0
foreach exception $hold_exceptions {
  incr number
  set sources {}
  set targets {}
  set options {}
  for {set index 0} {$index < [llength $exception]} {incr index} {
    set option [lindex $exception $index]
    switch -- $option {
      -hold {}
      -from {
        incr index
        set sources [lindex $exception $index]
      }
      -to {
        incr index
        set targets [lindex $exception $index]
      }
      default {
        lappend options $option
      }
    }
  }
  if {[llength $options] > 0 || [llength $sources] == 0 || [llength $targets] == 0} {
    miss shift_hold_exception$number 0 "not of the form -hold -from cells -to cells or pins: [join $options]"
    continue
  }

  # startpoint cells of the exception
  set source_names {}
  foreach object $sources {
    switch [sta::object_type $object] {
      Instance { dict set source_names [get_full_name $object] 1 }
      Pin { dict set source_names [get_full_name [get_cells -of_objects $object]] 1 }
      default { miss shift_hold_exception$number 0 "starts at a [sta::object_type $object], not at a cell" }
    }
  }

  # every input pin that the exception can end on
  set pins {}
  foreach object $targets {
    switch [sta::object_type $object] {
      Instance { lappend pins {*}[get_pins -of_objects $object -filter "direction == input"] }
      Pin { lappend pins $object }
      default { miss shift_hold_exception$number 0 "ends at a [sta::object_type $object], not at a cell or pin" }
    }
  }

  # pins that a path from the startpoints reaches, each of which must be D of a scan flop held in shift
  set endpoints 0
  set faults {}
  foreach pin $pins {
    set reached 0
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
      if {[dict exists $source_names [get_full_name $cell]]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      continue
    }
    incr endpoints
    set pin_name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp $scan_flop $master]} {
      lappend faults "$pin_name is on $master, not on a proved scan flop"
      continue
    }
    if {[get_property $pin lib_pin_name] != "D"} {
      lappend faults "$pin_name is not a D pin"
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set port [driving_port [[$inst findITerm SE] getNet]]
    if {$port != "scan_en"} {
      lappend faults "[get_full_name $cell]/SE is driven from '$port', not from scan_en"
      continue
    }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set value [sta::pin_sim_logic_value $enable]
    if {$value != "1"} {
      lappend faults "[get_full_name $cell]/SE is '$value' in this mode, not 1"
    }
  }
  incr endpoint_count $endpoints

  puts "exception $number: [dict size $source_names] startpoints, [llength $pins] pins, $endpoints endpoints"
  if {$endpoints == 0} {
    miss shift_hold_exception$number 0 "reaches no endpoint from [get_full_name [lindex $sources 0]]"
  }
  foreach fault $faults {
    puts "  $fault"
  }
  if {[llength $faults] > 0} {
    miss shift_hold_exception$number [llength $faults] "endpoints not on D of a scan flop with SE from scan_en, first [lindex $faults 0]"
  }
}

if {$misses > 0} {
  puts "shift hold endpoints: $misses misses"
  exit 1
}
puts "shift hold endpoints: passed, $endpoint_count endpoints in [llength $hold_exceptions] exceptions, all D pins of scan flops with SE held at 1 from scan_en"
