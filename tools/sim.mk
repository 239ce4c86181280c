SIM_TOP ?= evsched_tb
SIM_BUILD ?= build/sim
SIM_PERIOD_NS ?= 1.1198
SIM_THREADS ?= 4

SIM_PACKAGE := rtl/common/evsched_pkg.sv
SIM_RTL := $(SIM_PACKAGE) \
  $(filter-out $(SIM_PACKAGE),$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/macros/*.v)) \
  $(sort $(wildcard rtl/qgroup/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
SIM_BENCH := tb/tap_driver.sv tb/evsched_tb.sv
# the clock gate and reset synchronizer wrappers instantiate kit cells, whose models come from the kit
SIM_CELLS ?= $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
SIM_CASES := $(sort $(wildcard tests/cases/*.hex))

# one entry per run; plusargs beyond +test go in SIM_ARGS_<run>
SIM_RUNS ?= capacity workload latency mbist resets deadlock limits atomic bypass egress config random
SIM_ARGS_random ?= +seed=1

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) --top-module $(SIM_TOP)
VERILATOR_DIR := $(SIM_BUILD)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/V$(SIM_TOP)

POPPY ?= poppy
POPPY_FLAGS ?= sim --timescale 1ns/1ps --threads $(SIM_THREADS) -top $(SIM_TOP) --cache $(SIM_BUILD)/poppy/cache
POPPY_DIR := $(SIM_BUILD)/poppy

.PHONY: sim-bench sim-cases sim-verilator sim-verilator-build sim-poppy sim-verilator-% sim-poppy-% sim-reset-check

# every run in the four-state simulator, then in the sign-off build
sim-bench: sim-poppy sim-verilator

sim-cases:
	python3 model/generate.py

$(VERILATOR_BIN): $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(VERILATOR_DIR) $(addprefix -v ,$(SIM_CELLS)) $(SIM_RTL) $(SIM_BENCH) \
	  > $(VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -40 $(VERILATOR_DIR)/build.log; exit 1)

sim-verilator-build: $(VERILATOR_BIN)

# a run passes when its last bench line is BENCH PASS; the simulator's own closing lines start with "- "
define sim_judge
	@last=$$(grep -v '^- ' $(1) | tail -1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "run $(2): PASS ($$(cat $(1).seconds) s)"; \
	else echo "run $(2): FAIL ($$(cat $(1).seconds) s): $$(grep -m1 ERROR $(1))"; exit 1; fi
endef

sim-verilator-%: $(VERILATOR_BIN) $(SIM_CASES)
	@start=$$(date +%s.%N); \
	$(VERILATOR_BIN) +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(VERILATOR_DIR)/$*.log 2>&1; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }' > $(VERILATOR_DIR)/$*.log.seconds
	$(call sim_judge,$(VERILATOR_DIR)/$*.log,$*)

sim-verilator: $(VERILATOR_BIN)
	@status=0; total=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) -s -f tools/sim.mk sim-verilator-$$run || status=1; \
	  total=$$(awk -v a=$$total -v b=$$(cat $(VERILATOR_DIR)/$$run.log.seconds) 'BEGIN { print a + b }'); \
	done; \
	echo "all runs: $$total s"; \
	exit $$status

sim-poppy-%: $(SIM_CASES)
	@mkdir -p $(POPPY_DIR)/cache
	@start=$$(date +%s.%N); \
	$(POPPY) $(POPPY_FLAGS) $(addprefix -v ,$(SIM_CELLS)) $(SIM_RTL) $(SIM_BENCH) +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) \
	  > $(POPPY_DIR)/$*.log 2>&1; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }' > $(POPPY_DIR)/$*.log.seconds
	$(call sim_judge,$(POPPY_DIR)/$*.log,$*)

sim-poppy:
	@status=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) -s -f tools/sim.mk sim-poppy-$$run || status=1; \
	done; \
	exit $$status

# four-state power-up: the core reset with tck stopped, then a TAP reset; not one of the bench's runs
# RESET_CHECK_SUBSTITUTE=FILE=COPY runs it with a copy in place of one RTL file.
RESET_CHECK_TOP := reset_check_tb
RESET_CHECK_BENCH := tb/reset_check_tb.sv
RESET_CHECK_DIR ?= $(POPPY_DIR)
RESET_CHECK_SUBSTITUTE ?=
RESET_CHECK_RTL = $(foreach file,$(SIM_RTL),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(RESET_CHECK_SUBSTITUTE))),$(file)))
RESET_CHECK_FLAGS ?= sim --timescale 1ns/1ps --threads $(SIM_THREADS) -top $(RESET_CHECK_TOP) --cache $(RESET_CHECK_DIR)/reset_cache

sim-reset-check:
	@mkdir -p $(RESET_CHECK_DIR)/reset_cache
	@start=$$(date +%s.%N); \
	$(POPPY) $(RESET_CHECK_FLAGS) $(addprefix -v ,$(SIM_CELLS)) $(RESET_CHECK_RTL) $(RESET_CHECK_BENCH) +period_ns=$(SIM_PERIOD_NS) \
	  > $(RESET_CHECK_DIR)/reset_check.log 2>&1; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }' > $(RESET_CHECK_DIR)/reset_check.log.seconds
	$(call sim_judge,$(RESET_CHECK_DIR)/reset_check.log,reset_check)
