source constraints/acq_top/func.sdc

# bit 1 of lane 2's write pointer takes a 1,200 ps detour into its first stage
set first_stage [get_pins {u_lane2/u_fifo_read/u_write_pointer_sync/sync_stage1[1]*/D}]
set driver [get_pins -of_objects [get_nets -of_objects $first_stage] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $first_stage 1200
