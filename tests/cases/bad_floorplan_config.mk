# Flow settings that break the floorplan targets, for check_floorplan.py
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1.0
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = 8
