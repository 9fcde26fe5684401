# hold repair
# The tree builder leaves the back ends' gated trees about 600 ps behind the
# top's ungated registers, and the chains and functional paths between them
# then miss hold by up to 730 ps at more than 21,000 endpoints. Buffering
# those would bury the skew instead of mending it, so hold repair waits for a
# balanced tree and the misses stand in the sign-off run.
set hold_repair 0
