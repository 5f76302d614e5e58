# signal routing allowed up to M9, into the supply layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = 16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
