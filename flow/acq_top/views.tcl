source $::env(FLOW_DIR)/acq_top/settings.tcl

# hand-off timing views (flow/abstract.tcl)
# These stay out of the top's settings, which every stage's key hashes.
# mode pins left free, so that one view carries the arcs of both modes
set view_free_ports {test_mode scan_en}
# reset pins, whose hold the func constraints drop and whose checks the view
# gives as recovery and removal
set view_async_ports [concat {core_rst_n apb_presetn} [lmap lane {0 1 2 3 4 5 6 7} {string cat lane $lane _rst_n}]]
set view_hold_ports $view_async_ports
