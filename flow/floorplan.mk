# Main sizes of the floorplan, in um

# Top core: 7,690 sites by 867 rows, a 3:2 rectangle
export TOP_CORE_WIDTH = 3537.40
export TOP_CORE_HEIGHT = 2358.24
export TOP_MARGIN_X = 10.12
export TOP_MARGIN_Y = 10.88

# Bands from south to north
export PORT_BAND = 201.28
export CHANNEL_1 = 174.08
export CHANNEL_2 = 250.24
export MACRO_GAP = 130.18

# Partition beside the code store at the north edge
export PARTITION_GAP = 60.26
export PARTITION_HEIGHT = 435.20
export PARTITION_WIDTH = 2997.36
export PARTITION_MARGIN_X = 2.76
export PARTITION_MARGIN_Y = 2.72
