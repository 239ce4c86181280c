export DESIGN = qgroup
export MACROS = fakeregfile_128x64
export BLOCK =
export BLOCK_LEFS =
export BLOCK_LIBS =
export BLOCK_SCAN_CHAINS =
export BLOCK_GDS =
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
export HOLD_CELLS =
export BUMP_PITCH =

# floorplan
export CORE_UTILIZATION = 0.52
export CELL_GROWTH = 1.13
export CORE_ASPECT = 1.514
export CORE_MARGIN = 0.54
# The core of R21, 93.528 x 141.210 um with the margin, on whose pin places the top routes; a partition that
# grew by 1.0 x 1.35 um moved every pin, and the top's route ended with 3,047 violations in place of 91 (R22).
export CORE_SIZE = 92.448 140.130
export MACRO_HALO = 1.0
export MACRO_CHANNEL = 8.0
export PIN_LAYER = M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export M6_BANDS = 6
export M6_BAND_SHARE = 0.5

# scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 1000
export SCAN_BALANCE = 0.05
export SCAN_STRIP = 6
export SCAN_FANOUT = 24

# placement
export PORT_BUFFER = BUFx3_ASAP7_75t_L
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 10

# clock tree and repair behind it
# LVT buffers take the tree from 269 to 201 ps at the slow corner; the top's registers balance against it, and
# every top input pays that latency again as scan-mode hold.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export CTS_CLUSTER_SIZE = 24
export CTS_ARGS =
export CTS_MACRO_LEAD = 60
export CTS_MACRO_REACH = 80
export CTS_MACRO_WIRE_COST = 0.5
export CTS_MACRO_TRIES = 8
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_R
# the clock gates in front of the register files' clock pins (25 fF each): the wrapper's ICGx1 gave them
# 290 ps of slew and 190 ps of delay at the slow corner, this one 35 ps and 37 ps
export CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_L
export HOLD_MARGIN = 10

# routing
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64
export ROUTE_TIME_LIMIT = 1800
export GDS_EMPTY = $(MACROS)
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# abstract
export ABSTRACT_PIN_REACH = 0.5
