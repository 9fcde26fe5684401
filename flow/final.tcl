source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# filler
set filler_masters {}
foreach tag $::env(VT_TAGS) {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# nets named like an instance
# Verilog keeps nets and instances in one name space, so such a net is
# renamed before the netlist is written.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    puts "renamed net [$net getName]"
    $net rename [$net getName]_net
  }
}

# hand-off files
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DIR)/final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(STAGE_DIR)/final.v

# extracted timing
# The extraction is read back for each corner before the constraints, so that
# the summary is that of the routed wires and the port budgets count from the
# register at the mean arrival with its wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/report.tcl
