export DESIGN = qgroup
export MACROS = fakeregfile_128x64
export BLOCK =
export BLOCK_LEFS =
export BLOCK_LIBS =
export BLOCK_SCAN_CHAINS =
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT = 1.514
export CORE_MARGIN = 0.54
export MACRO_HALO = 1.0
export MACRO_CHANNEL = 8.0
export PIN_LAYER = M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export M6_BANDS = 3
export M6_BAND_SHARE = 0.333

# scan
export SCAN_CHAIN_MAX = 1000
export SCAN_BALANCE = 0.05
export SCAN_STRIP = 6
export SCAN_FANOUT = 24

# placement
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0

# abstract
export ABSTRACT_PIN_REACH = 0.5
