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
# tree. Written back from the routed database with the sign-off's parasitics
# of each corner, it names every object and pin itself and needs neither.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
