# Top settings for the bad routed top

export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = core_clk core_clk core_clk core_clk ring_clk
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
