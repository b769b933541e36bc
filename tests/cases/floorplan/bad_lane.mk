# Lane settings that miss the floorplan targets

export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = rx_clk core_clk
