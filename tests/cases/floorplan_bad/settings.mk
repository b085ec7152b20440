# Bad floorplan settings

export START_UTILIZATION = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = 8
