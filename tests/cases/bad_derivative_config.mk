export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SCAN_CHAINS = clk_core=8,9,10,11,12,13 clk_axi=14 clk_sensor=15
