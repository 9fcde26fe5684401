source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -index 0 $flops]

# one flop without a clock
set unclocked [lindex $flops 0 1]
[$unclocked findITerm CLK] disconnect
puts "unclocked [$unclocked getName]"

# one flop clocked from both branches
set mixed [lindex $flops end 1]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_bad_clock_and]
set gate_net [odb::dbNet_create $block scan_bad_clock]
[$gate findITerm A] connect [[$block findBTerm core_clk] getNet]
[$gate findITerm B] connect [[$block findBTerm lane_rclk] getNet]
[$gate findITerm Y] connect $gate_net
[$mixed findITerm CLK] disconnect
[$mixed findITerm CLK] connect $gate_net
puts "clocked from both branches [$mixed getName]"

write_db $::env(STAGE_OUTPUT)
