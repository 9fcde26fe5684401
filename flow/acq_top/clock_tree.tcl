# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, far ahead
# of the back ends' registers. Their clock pins are taken off before the tree
# is built and hung on the register tree where it runs about 60 ps ahead of
# the registers, which the read paths into the accumulators use.
set sram_masters {fakeram_256x128 fakeram7_256x256}
set sram_clock_lead 60.0

proc before_clock_tree {} {
  global sram_masters sram_clock_nets
  set sram_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    dict set sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
  puts "SRAM clock pins taken off: [dict size $sram_clock_nets]"
}

# mean of the early and late slow-corner arrival of a rising clock at a pin, in ps
proc clock_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners slow]} {
      lappend arrivals [dict get $corners slow]
    }
  }
  if {$arrivals == {}} {
    error "no clock arrival at $pin_name"
  }
  return [expr {1e12 * [tcl::mathfunc::max {*}$arrivals]}]
}

proc after_clock_tree {} {
  global sram_clock_nets sram_clock_lead
  set block [ord::get_db_block]
  estimate_parasitics -placement

  dict for {sram_name root_name} $sram_clock_nets {
    set sram [$block findInst $sram_name]
    set sram_box [[$sram findITerm clk] getBBox]
    set sram_x [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
    set sram_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

    # the tree below the SRAM's old clock net
    # Registers behind the back end's own clock gates count for the mean, but
    # only nets ahead of those gates can clock the SRAM.
    set nets [list [$block findNet $root_name] 1]
    set candidates {}
    set sink_arrivals {}
    while {$nets != {}} {
      lassign $nets net ungated
      set nets [lrange $nets 2 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          if {$ungated} {
            lappend candidates $net $iterm
          }
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
          lappend sink_arrivals [clock_arrival [$inst getName]/CLK]
        } elseif {[string match BUF* $master_name]} {
          lappend nets [[$inst findITerm Y] getNet] $ungated
        } elseif {[string match ICG* $master_name]} {
          lappend nets [[$inst findITerm GCLK] getNet] 0
        }
      }
    }
    if {$sink_arrivals == {}} {
      error "no registers below $root_name"
    }
    set sink_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$sink_arrivals]] / [llength $sink_arrivals]}]
    set target [expr {$sink_mean - $sram_clock_lead}]

    # the tap whose arrival is nearest the target, and then nearest the pin
    set best {}
    set best_cost 1e30
    foreach {net driver} $candidates {
      set driver_name [expr {[$driver getInst] == "NULL" ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      set arrival [clock_arrival $driver_name]
      set driver_box [$driver getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $sram_x) \
        + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $sram_y)}]]
      # one ps for each 5 um of wire on M5, roughly
      set cost [expr {abs($arrival + $distance / 5.0 - $target) + 0.05 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $distance]
      }
    }
    lassign $best net arrival distance
    [$sram findITerm clk] connect $net
    puts [format "%s clock on %s: driver %.1f ps, %.1f um away, registers %.1f ps (%d), target %.1f ps" \
      $sram_name [$net getName] $arrival $distance $sink_mean [llength $sink_arrivals] $target]
  }

  estimate_parasitics -placement
  dict for {sram_name root_name} $sram_clock_nets {
    puts [format "%s clock pin arrival %.1f ps" $sram_name [clock_arrival $sram_name/clk]]
  }
}
