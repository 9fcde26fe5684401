source constraints/acq_lane/shift.sdc

# ends on a reset synchronizer stage, which has no scan input
set_false_path -hold -from [get_cells u_fifo_write/u_lane_reset_sync/sync_stage1*] -to [get_cells u_fifo_write/u_lane_reset_sync/sync_stage2*]

# ends on SI, which shift samples
set_false_path -hold -from [get_cells u_fifo_read/word_gap*] -to [get_pins u_fifo_read/word_gap*/SI]
