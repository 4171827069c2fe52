# Supply lanes of the top over a partition

# The top repeats its TopMetal2 lanes a whole number of times over a partition and its 40 um row channel,
# so their place in the partition follows from its height
export TOP_ROW_CHANNEL = 40.0
export TOP_LANE_PITCH = 75.6
export TOP_LANE_OFFSET = 13.6
export TOP_LANE_WIDTH = 10.0
export TOP_LANE_CLEARANCE = 6.0
