# Flow settings that break the floorplan targets, for check_floorplan.py
export DIE_AREA = 0 0 175.0 175.0
export CORE_AREA = 2.052 2.160 173.0 173.0
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = 8
export SCAN_CROSSING_PORT = 6
