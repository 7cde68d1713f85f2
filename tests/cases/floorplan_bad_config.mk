# Floorplan settings with two wrong targets: the SRAMs may not be mirrored, and chain_in belongs on the east edge
CORE_UTILIZATION   = 54
CORE_ASPECT        = 1.2
MACRO_HALO         = 2.0
MACRO_PIN_CHANNEL  = 15
MACRO_ORIENTATIONS = R0
PIN_SIDES          = east:chain_in_*,bcast_in_* east:chain_out_*,bcast_out_*,cov_*,clk south:ant_*,rec_* \
                     north:ring_*,rst_n,scan_*
SIGNAL_LAYERS      = M1 M2 M3 M4 M5 M6 M7
RAIL_LAYERS        = M1 M2
STRAP_LAYERS       = M5
POWER_LAYERS       = M8 M9
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M7
SCAN_CORE_CHAINS   = 8
SCAN_CORE_CLOCK    = clk
SCAN_RING_CLOCK    = ring_clk
