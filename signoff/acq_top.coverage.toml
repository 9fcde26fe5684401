[[coverage.exclude]]
module = "acq_lane_config"
text = ["default: ;"]
reason = "the top forwards only configuration addresses 0 to 11, one for each writable lane setting, WINDOW, DUMP_SHIFT and the run bit, so the ignored addresses 12 to 15 never reach a lane"
