# hold repair
# The trunk and the balancing chains of flow/acq_top/clock_tree.tcl bring
# every group of the top's registers and the lanes to one mean arrival, so
# the clock tree stage repairs hold at the top as in the lane.
# At global route every hold buffer is routed again incrementally, which at
# the top ran for more than 40 minutes at about 4,900 endpoints without
# finishing, so the top's global-route stage repairs setup alone.
set hold_repair [expr {![string match *grt.tmp.odb $::env(STAGE_OUTPUT)]}]

# hold buffer count
# Nearly every scan hop of the top needs a hold buffer at FF, as in the lane
# (the kit's scan flop times SI in every mode): a trial of the clock tree
# stage found 9,131 endpoints short of the hold margin, 1,246 of them hops
# between the result FIFO's entries and 593 inside the transform, and
# stopped with RSZ-0060 after 13,329 buffers, the repair's default bound of
# 20% of the instances. The top's hold repair may add up to 40%.
set hold_buffer_percent 40

# hold margin before routing
# The margin, not the skew, sets the count. A scan hop between two flops on
# one leaf of the tree needs no buffer at FF without it: clock to QN 29.1 ps
# against the SI hold time of 5.9 ps and the constraints' 10 ps of hold
# uncertainty leaves 13.0 ps of slack (u_register_file/cfg_valid[6] into
# u_column5/lane_core_count[3], one leaf, 0.3 ps apart after reconvergence,
# trial of the clock tree stage with the tree of commit 13ca24a). At the
# flow's margin of 15 ps every such hop took a buffer. The top's stages
# before routing repair to 8 ps, which such hops meet; the ECO after routing
# repairs what routing takes from them.
set hold_margin 8
if {[info commands repair_timing_of_tool] == ""} {
  rename repair_timing repair_timing_of_tool
  proc repair_timing {args} {
    if {"-hold" in $args && "-max_buffer_percent" ni $args} {
      lappend args -max_buffer_percent $::hold_buffer_percent
    }
    repair_timing_of_tool {*}$args
  }
}
