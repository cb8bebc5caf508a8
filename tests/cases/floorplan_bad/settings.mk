# Flow settings that break the floorplan targets

export OUTLINE_UTILIZATION = 0.70
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SUPPLY_LAYERS = M9
export SCAN_CHAINS = 8
