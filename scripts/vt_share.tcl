set limit_pct 28.0
set misses 0

proc miss {key figure detail} {
  global misses
  puts "MISS $key $figure $detail"
  incr misses
}

# Standard cells with a logic function are counted, tie cells among them.
# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) carry no
# logic and are left out, and so are macros, which are counted by master.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create name [$block getName] cells 0 slvt 0 physical 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr counts macro:[$master getName]
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict incr counts cells
      set flavour [lindex [split [$master getName] _] end]
      dict incr counts flavour:$flavour
      if {$flavour == "SL"} {
        dict incr counts slvt
      }
    } else {
      dict incr counts physical
    }
  }
  return $counts
}

proc report_level {key counts} {
  global limit_pct
  set cells [dict get $counts cells]
  if {$cells == 0} {
    miss $key 0 "[dict get $counts name] has no standard cells"
    return
  }
  set share [expr {100.0 * [dict get $counts slvt] / $cells}]
  set flavours {}
  dict for {name count} $counts {
    if {[string match flavour:* $name]} {
      lappend flavours "[string range $name 8 end] $count"
    }
  }
  puts [format "%s: %.2f%% SLVT, %d of %d cells (%s), %d physical-only left out" $key $share \
    [dict get $counts slvt] $cells [join $flavours ", "] [dict get $counts physical]]
  if {$share > $limit_pct} {
    miss $key [format %.2f $share] "percent of [dict get $counts name]'s cells are SLVT, above $limit_pct"
  }
}

set levels {}
foreach {key variable} {slvt_share_acq_lane LANE_ODB slvt_share_acq_top TOP_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    miss $key 0 "cannot read the database in $variable"
    continue
  }
  set counts [count_cells $::env($variable)]
  dict set levels $key $counts
  report_level $key $counts
}

# overall, each placed copy of the lane counting in full
if {[dict size $levels] == 2} {
  set lane [dict get $levels slvt_share_acq_lane]
  set top [dict get $levels slvt_share_acq_top]
  set lane_name macro:[dict get $lane name]
  set copies [expr {[dict exists $top $lane_name] ? [dict get $top $lane_name] : 0}]
  if {$copies == 0} {
    miss slvt_share_overall 0 "the top places no [dict get $lane name]"
  } else {
    set overall [dict create name "the top and its $copies lanes" \
      cells [expr {[dict get $top cells] + $copies * [dict get $lane cells]}] \
      slvt [expr {[dict get $top slvt] + $copies * [dict get $lane slvt]}] \
      physical [expr {[dict get $top physical] + $copies * [dict get $lane physical]}]]
    foreach {counts weight} [list $top 1 $lane $copies] {
      dict for {name count} $counts {
        if {[string match flavour:* $name]} {
          dict incr overall $name [expr {$weight * $count}]
        }
      }
    }
    report_level slvt_share_overall $overall
  }
} else {
  miss slvt_share_overall 0 "needs the databases of both levels"
}

if {$misses > 0} {
  puts "vt share: $misses misses"
  exit 1
}
puts "vt share: passed, at most $limit_pct% SLVT at each level and overall"
