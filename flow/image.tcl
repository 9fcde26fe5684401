read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# one box a line: group and outline in database units
set dump [open $::env(STAGE_DIR)/image.txt w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group [$master getName]
  } elseif {[$master getType] == "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  } elseif {[regexp {^([^/]+)/} [$inst getName] -> module]} {
    regsub {[0-9]+$} $module {} group
  } else {
    set group top
  }
  set box [$inst getBBox]
  puts $dump "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $dump
