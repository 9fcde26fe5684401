source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

# netlist with the physical-only cells
if {[info exists ::env(NETLIST_OUTPUT)]} {
  write_verilog $::env(NETLIST_OUTPUT)
}

# constraints of one mode as the timing tool reads them
# The committed SDC sources the sign-off's port budget helpers and the
# project's crossing procedures, and picks its reference pins from the built
# tree. Written back from the routed database with its parasitics, it names
# every object and pin itself and needs neither.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
