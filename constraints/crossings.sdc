# registers inside scope that feed the D pins of the given flops
proc crossing_sources {flops scope} {
  set sources {}
  foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "name == D"] -startpoints_only -only_cells] {
    if {[string match $scope [get_full_name $cell]]} {
      lappend sources $cell
    }
  }
  return $sources
}

# buffer crossings of the lane under path, which is empty in the partition itself
# in shift both clock branches carry scan_clk, and the bounds stay as in func because the D pins are not selected and the branches are not balanced
proc constrain_lane_crossings {path} {
  set write_pointer_stage1 [get_cells ${path}u_fifo_read/u_write_pointer_sync/sync_stage1*]
  set write_pointer_source [crossing_sources $write_pointer_stage1 ${path}u_fifo_write/*]
  # Gray write pointer into core_clk, bounded to one core period so that at most one bit is in flight at the first stage
  set_max_delay 1000 -ignore_clock_latency -from $write_pointer_source -to $write_pointer_stage1
  # asynchronous clocks in func and D not selected in shift, so no hold check applies
  set_false_path -hold -from $write_pointer_source -to $write_pointer_stage1

  set read_pointer_stage1 [get_cells ${path}u_fifo_write/u_read_pointer_sync/sync_stage1*]
  set read_pointer_source [crossing_sources $read_pointer_stage1 ${path}u_fifo_read/*]
  # Gray read pointer into lane_rclk, bounded to one core period like the write pointer
  set_max_delay 1000 -ignore_clock_latency -from $read_pointer_source -to $read_pointer_stage1
  # asynchronous clocks in func and D not selected in shift, so no hold check applies
  set_false_path -hold -from $read_pointer_source -to $read_pointer_stage1

  set run_stage1 [get_cells ${path}u_fifo_write/u_run_request_sync/sync_stage1*]
  set run_source [crossing_sources $run_stage1 ${path}u_fifo_read/*]
  # run request level into lane_rclk, bounded to one core period
  set_max_delay 1000 -ignore_clock_latency -from $run_source -to $run_stage1
  # asynchronous clocks in func and D not selected in shift, so no hold check applies
  set_false_path -hold -from $run_source -to $run_stage1

  set clear_stage1 [get_cells ${path}u_fifo_write/u_clear_sync/sync_stage1*]
  set clear_source [crossing_sources $clear_stage1 ${path}u_fifo_read/*]
  # count-lost clear toggle into lane_rclk, bounded to one core period
  set_max_delay 1000 -ignore_clock_latency -from $clear_source -to $clear_stage1
  # asynchronous clocks in func and D not selected in shift, so no hold check applies
  set_false_path -hold -from $clear_source -to $clear_stage1

  set status_stage1 [get_cells ${path}u_fifo_read/u_write_status_sync/sync_stage1*]
  set status_source [crossing_sources $status_stage1 ${path}u_fifo_write/*]
  # write-side status levels and the returned clear toggle into core_clk, bounded to one core period
  set_max_delay 1000 -ignore_clock_latency -from $status_source -to $status_stage1
  # asynchronous clocks in func and D not selected in shift, so no hold check applies
  set_false_path -hold -from $status_source -to $status_stage1

  set word_register [get_cells ${path}u_fifo_read/word*]
  set entry_source [crossing_sources $word_register ${path}u_fifo_write/*]
  # an entry is read no sooner than two core edges after its write, once the write pointer has passed its synchronizer
  set_max_delay 1000 -ignore_clock_latency -from $entry_source -to $word_register
  # the entry is held while it is read, so no hold check applies
  set_false_path -hold -from $entry_source -to $word_register
}
