export DESIGN = evsched
export MACROS = fakeregfile_64x64
export BLOCK = qgroup
export BLOCK_LEFS = $(BUILD)/qgroup/qgroup.lef
export BLOCK_LIBS = $(foreach corner,slow fast typical,$(BUILD)/qgroup/qgroup_$(corner).lib)
export BLOCK_SCAN_CHAINS = $(BUILD)/qgroup/scan_chains.txt
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
BLOCK_TARGETS = qgroup-abstract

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

# placement
export PLACE_DENSITY = 0.60
export SETUP_MARGIN = 0
