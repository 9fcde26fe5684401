# hold repair
# The trunk and the balancing chains of flow/acq_top/clock_tree.tcl bring
# every group of the top's registers and the lanes to one mean arrival, so
# hold repair runs at the top as in the lane.
set hold_repair 1
