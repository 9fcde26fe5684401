source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

proc chain_flops {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next == ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# chain 1 tied low a third of the way along
set flops [chain_flops 1]
set position [expr {[llength $flops] / 3}]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_cut_tie]
set tie_net [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $tie_net
set scan_input [[lindex $flops $position] findITerm SI]
$scan_input disconnect
$scan_input connect $tie_net
puts "cut chain 1 position $position"

# chain 2 skips one flop two thirds of the way along
set flops [chain_flops 2]
set position [expr {2 * [llength $flops] / 3}]
set scan_input [[lindex $flops $position] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $flops [expr {$position - 2}]] findITerm QN] getNet]
puts "cut chain 2 position $position"

# chain 3 left open half way along
set flops [chain_flops 3]
set position [expr {[llength $flops] / 2}]
[[lindex $flops $position] findITerm SI] disconnect
puts "cut chain 3 position $position"

write_verilog $::env(STAGE_DIR)/cut.v
