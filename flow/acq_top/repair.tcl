# hold repair
# The trunk and the balancing chains of flow/acq_top/clock_tree.tcl bring
# every group of the top's registers and the lanes to one mean arrival, so
# the clock tree stage repairs hold at the top as in the lane.
# At global route every hold buffer is routed again incrementally, which at
# the top ran for more than 40 minutes at about 4,900 endpoints without
# finishing, so the top's global-route stage repairs setup alone.
set hold_repair [expr {![string match *grt.tmp.odb $::env(STAGE_OUTPUT)]}]
