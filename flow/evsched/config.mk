export DESIGN = evsched
export MACROS = fakeregfile_64x64
export BLOCK = qgroup
export BLOCK_LEFS = $(BUILD)/qgroup/qgroup.lef
export BLOCK_LIBS = $(foreach corner,slow fast typical,$(BUILD)/qgroup/qgroup_$(corner).lib)
export BLOCK_SCAN_CHAINS = $(BUILD)/qgroup/scan_chains.txt
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
# Every input needs hold padding of the whole tree's latency in the scan modes, which time ports at the pin,
# and the same path must meet the functional budget at the slow corner. SLVT hold cells slow down least from
# the fast to the slow corner (1.65 to 1.69 times, against 1.8 to 2.0 for LVT and RVT).
export HOLD_CELLS = HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
export BLOCK_GDS = $(BUILD)/qgroup/final/qgroup.gds
# the top runs on eight threads, its detailed route above all
PNR_THREADS = 8
BLOCK_TARGETS = qgroup-abstract qgroup-final

# floorplan
export CHANNEL = 12
export CORE_MARGIN = 0.27
export MACRO_HALO = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export BUMP_PITCH = 50
export BUMP_PAD = 16

# scan
export SCAN_CHAINS = 40
export BLOCK_SCAN_CHAINS_EACH = 8
export SCAN_CHAIN_MAX = 1000
export SCAN_BALANCE = 0.05
export SCAN_STRIP = 6
export SCAN_FANOUT = 24
# Length of the bins in which the flops behind one clock gate keep together in a chain, in um; 0 keeps the
# order by place. Bins of 4 and 8 um and whole gates cut the hold work but routed worse (runs/r13). A make
# variable, not exported, so that the partition's run below this level keeps its own default.
SCAN_GATE_BIN = 0
# the scan_en tree's upper nets cross the die: repair puts repeaters on them (slew was 1.35 ns at the slow corner)
export SCAN_EN_REPEATERS = 1

# placement
export PORT_BUFFER = BUFx3_ASAP7_75t_L
export PLACE_DENSITY = 0.60
# the channels' partial blockages, in percent (floorplan)
export CHANNEL_DENSITY = 42
export WEST_CHANNEL_DENSITY = 39
export CENTRE_CHANNEL_DENSITY = 40
export CROSS_CHANNEL_DENSITY = 44
# share of the east edge's height that the consumer pins take, centred
export CONSUMER_PIN_SPAN = 0.5
export PLACE_MAX_DENSITY = 0.85
# each ingress port's read loop in a region of its own during the first global placement (port_regions.tcl)
export PORT_REGION_REGISTERS = pool pool_read pool_wdata_q pool_write_q slot_credit free_new_q free_forward_q \
  partition_clear count_kept_q room_kept_q room_landed_q read_slot write_slot u_read_arbiter read_stage1 \
  read_stage2 read_vq_stage1 read_vq_stage2 vq_open_q u_sram.macro_raddr u_sram.macro_waddr u_sram.macro_wen \
  u_sram.macro_ren
export PORT_REGION_AREA = 340
export PORT_REGION_LIMIT = 4
export SETUP_MARGIN = 0

# clock tree and repair behind it
# LVT clock buffers take about 100 ps off the top's tree, which every input pays again as hold padding.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_CLUSTER_SIZE = 24
# Without the wide rule on the tree's upper levels, the channels keep about 400 more gcell edges in capacity.
export CTS_ARGS = -apply_ndr none
export CTS_MACRO_LEAD = 60
export CTS_MACRO_REACH = 80
export CTS_MACRO_WIRE_COST = 0.5
export CTS_MACRO_TRIES = 8
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# the clock gates in front of the register files' clock pins (25 fF each): the wrapper's ICGx1 gave them
# 290 ps of slew and 190 ps of delay at the slow corner, this one 35 ps and 37 ps
export CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export HOLD_MARGIN = 15
# The global route's clock reached the gated bus rows up to 185 ps later than placement parasitics had it, which left
# scan_en 63 ps short of hold on 574 flops at the fast corner (runs/r21).
export SCAN_EN_HOLD_MARGIN = 130

# routing
# With a quarter of every layer held back, the channels overflowed on 62,000 gcell edges after the clock tree;
# with none held back, on 600, at 47% of the tracks in use.
export ROUTING_ADJUSTMENT = 0
# The top's global route still overflows in the central channel; the detailed router takes it on, so that
# the pass reaches GDS with its violations counted, and the repair on global-route wires is skipped.
export ROUTE_ALLOW_CONGESTION = 1
export ROUTE_ITERATIONS = 64
# The routed repair's slew and load targets on the top count edges sharpened for coupling on nets over the
# partitions (15,900 pins), far beyond the sign-off's slew limit (11 pins in R20); a round that met them kept
# setup at -303 ps where it had been -166 ps (runs/r21).
export ECO_TIMING_ONLY = 1
export ROUTE_TIME_LIMIT = 2400
export GDS_EMPTY = fakeregfile_64x64 fakeregfile_128x64
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
