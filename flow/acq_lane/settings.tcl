# outline
set utilization 0.52
set utilization_window {0.50 0.58}
set aspect_ratio 2.5
set outline_tolerance 0.05
set core_margin 1.08

# pins
# The lane side faces the PHY on the short south edge, and the core side
# faces the top's SRAM column on the north edge.
proc pin_side {name} {
  foreach pattern {lane_rclk lane_rst_n lane_valid lane_data* scan_in* scan_out*} {
    if {[string match $pattern $name]} {
      return {south {}}
    }
  }
  return {north {}}
}
set horizontal_pin_layer M4
set vertical_pin_layer M5

# write side fence
set write_side_instances u_fifo_write/*
set write_side_density 0.6

# macros
set partition_master acq_lane
set macro_orientation {}
set macro_pin_face {}
set macro_halo 2.0
set channel_width 12.0
set channel_tolerance 0.5

# routing and supply
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set supply_pin_layer M6

# placement
set tap_distance 25
set place_density 0.65

# scan
set scan_enable_port scan_en

# clock tree
# Leaves of 40 registers on a BUFx16f take one level off the tree that 20 on
# a BUFx8 needed, for about 10 ps more at the leaf (flow/acq_lane/clock_tree.tcl
# places the root and the clock gates).
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 40
set clock_cluster_diameter 50
set clock_tree_options {-sink_clustering_buffer BUFx16f_ASAP7_75t_L -clk_nets core_clk_root}
# clock gates of both clocks, sized up by flow/acq_lane/clock_tree.tcl
set core_gate_master ICGx5_ASAP7_75t_L
set core_gate_buffer BUFx16f_ASAP7_75t_L
set rclk_gate_master ICGx8DC_ASAP7_75t_L
set rclk_entry_gate_master ICGx5_ASAP7_75t_L
# lane_rclk stages
set rclk_buffer BUFx16f_ASAP7_75t_L
set rclk_delay_buffer BUFx4_ASAP7_75t_L
set rclk_quarters 4

# timing repair, in ps and percent
set setup_margin 10
# Hold is repaired before routing on estimated wires: with 15 ps, run lane-5
# ended 1.2 ps short of removal at FF in shift once routed.
set hold_margin 25
set max_utilization 75

# routing
# Lower layers are reserved harder, which spreads the global routes over M4
# to M6 and leaves the detailed router room for pin access.
set routing_adjustments {M2 0.5 M3 0.4 M4-M6 0.2}

# timing views for the top (flow/abstract.tcl)
# mode pins left free, so that one view carries the arcs of every mode
set view_free_ports {test_mode scan_en}
# pins whose hold the lane's func constraints drop, kept in the view
set view_hold_ports {lane_rst_n}
# asynchronous pins, whose checks the view gives as recovery and removal
set view_async_ports {lane_rst_n}
