CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(CHECKS_MK)))))
CHECKS_WORK ?= /var/cache/evsched/checks
CHECKS_THREADS ?= 4
PYTHON ?= python3
# no byte-code beside the scripts in the work tree
export PYTHONDONTWRITEBYTECODE = 1
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= $(CHECKS_ROOT)/build

# sign-off runs that hold each level's final netlist and parasitics
QGROUP_SIGNOFF ?= $(BUILD)/signoff/qgroup
EVSCHED_SIGNOFF ?= $(BUILD)/signoff/evsched
QGROUP_NETLIST ?= $(QGROUP_SIGNOFF)/layout/final.v
EVSCHED_NETLIST ?= $(EVSCHED_SIGNOFF)/layout/final.v
QGROUP_PARASITICS ?= $(QGROUP_SIGNOFF)/parasitics
EVSCHED_PARASITICS ?= $(EVSCHED_SIGNOFF)/parasitics
QGROUP_SDC ?= $(CHECKS_ROOT)/sdc/qgroup
EVSCHED_SDC ?= $(CHECKS_ROOT)/sdc/evsched
# chain order traced in each level's routed database
QGROUP_CHAINS ?= $(BUILD)/qgroup/final/qgroup_chains.txt
EVSCHED_CHAINS ?= $(BUILD)/evsched/final/evsched_chains.txt

upper = $(subst qgroup,QGROUP,$(subst evsched,EVSCHED,$(1)))

# gate-level simulation
# poppy elaborates the assembled top in about a second, where Verilator's flat build of it had not finished
# after an hour
POPPY ?= poppy
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v
MACRO_MODELS ?= $(CHECKS_ROOT)/rtl/macros/*.v
# flops and latches power up random and memories unknown; left empty, the flops start unknown too
GATE_SIM_START ?= -initreg random:1
GATE_SIM_FLAGS ?=
GATE_SIM_OPTIONS = --timescale 1ns/1ps -nospecify --build-threads $(CHECKS_THREADS) $(GATE_SIM_FLAGS) --top $(1)
GATE_SIM_BUILD = $(POPPY) elab $(GATE_SIM_OPTIONS)
GATE_SIM_RUN = $(POPPY) sim $(GATE_SIM_OPTIONS) --threads $(CHECKS_THREADS) $(GATE_SIM_START) \
  -f $(2)/sources.f
GATE_SIM_TIMEOUT ?= 1800

SCAN_SHIFT = $(PYTHON) $(CHECKS_ROOT)/checks/scan_shift.py --bench $(CHECKS_ROOT)/tb/scan_shift_tb.sv \
  --cell-models '$(CELL_MODELS)' --macro-models '$(MACRO_MODELS)' \
  --compile '$(call GATE_SIM_BUILD,scan_shift_tb,$(CHECKS_WORK)/$(1)/scan)' \
  --execute '$(call GATE_SIM_RUN,scan_shift_tb,$(CHECKS_WORK)/$(1)/scan)' --work $(CHECKS_WORK)/$(1)/scan \
  --timeout $(GATE_SIM_TIMEOUT)
SCAN_SHIFT_QGROUP = $(call SCAN_SHIFT,$(1)) --level qgroup --top qgroup --chains $(QGROUP_CHAINS)
SCAN_SHIFT_EVSCHED = $(call SCAN_SHIFT,$(1)) --level evsched --top evsched --define SCAN_TOP \
  --chains $(EVSCHED_CHAINS) --block-chains $(QGROUP_CHAINS)

.PHONY: checks-qgroup checks-evsched check-scan-qgroup check-scan-evsched

check-scan-qgroup:
	$(call SCAN_SHIFT_QGROUP,qgroup) --netlist $(QGROUP_NETLIST)

# the top's chains continue through the partitions' chains, so the partition's netlist comes along
check-scan-evsched:
	$(call SCAN_SHIFT_EVSCHED,evsched) --netlist $(EVSCHED_NETLIST) --netlist $(QGROUP_NETLIST)

# flat timing: both levels' final netlists and parasitics, every mode at both corners
TIMER ?= laypnr -exit -no_splash -threads $(CHECKS_THREADS)
FLAT_TIMING = env PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(CHECKS_ROOT)/checks/flat_timing.py \
  --script $(CHECKS_ROOT)/checks/flat_timing.tcl --timer '$(TIMER)' --work $(CHECKS_WORK)/$(1)/timing \
  --sdc-dir $($(call upper,$(1))_SDC)

.PHONY: check-timing-qgroup check-timing-evsched

check-timing-qgroup:
	$(call FLAT_TIMING,qgroup) --level qgroup --top qgroup --macros fakeregfile_128x64 \
	  --netlist $(QGROUP_NETLIST) --parasitics $(QGROUP_PARASITICS)

check-timing-evsched:
	$(call FLAT_TIMING,evsched) --level evsched --top evsched --macros 'fakeregfile_64x64 fakeregfile_128x64' \
	  --netlist $(EVSCHED_NETLIST) --netlist $(QGROUP_NETLIST) --parasitics $(EVSCHED_PARASITICS) \
	  --block qgroup --block-count 4 --block-parasitics $(QGROUP_PARASITICS)

# small targets of the final layout: SLVT share, partition utilization, top channels, clock trees
SLVT_MAX ?= 28
# the partition's core utilization, within a point either way
UTILIZATION ?= 52
UTILIZATION_TOLERANCE ?= 1
CHANNEL_MAX ?= 12
SMALL_TARGETS = env PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(CHECKS_ROOT)/checks/small_targets.py \
  --scripts $(CHECKS_ROOT)/checks --timer '$(TIMER)' --work $(CHECKS_WORK)/$(1)/targets \
  --sdc $($(call upper,$(1))_SDC)/func.sdc --slvt-max $(SLVT_MAX) --utilization $(UTILIZATION) \
  --utilization-tolerance $(UTILIZATION_TOLERANCE) --channel-max $(CHANNEL_MAX) $(addprefix --lef ,$(LAYOUT_VIEWS))
# the layouts that the sign-off runs read, so that netlists, parasitics and layouts agree
QGROUP_DATABASE ?= $(QGROUP_SIGNOFF)/layout/final.def
EVSCHED_DATABASE ?= $(EVSCHED_SIGNOFF)/layout/final.def
LAYOUT_VIEWS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
QGROUP_VIEW ?= $(BUILD)/qgroup/qgroup.lef

.PHONY: check-targets-qgroup check-targets-evsched

check-targets-qgroup:
	$(call SMALL_TARGETS,qgroup) --level qgroup --top qgroup --database $(QGROUP_DATABASE) \
	  --macros fakeregfile_128x64 --netlist $(QGROUP_NETLIST) --parasitics $(QGROUP_PARASITICS)

check-targets-evsched:
	$(call SMALL_TARGETS,evsched) --level evsched --top evsched --database $(EVSCHED_DATABASE) --lef $(QGROUP_VIEW) \
	  --macros 'fakeregfile_64x64 fakeregfile_128x64' --netlist $(EVSCHED_NETLIST) --netlist $(QGROUP_NETLIST) \
	  --parasitics $(EVSCHED_PARASITICS) --block qgroup --block-count 4 \
	  --block-database $(QGROUP_DATABASE) --block-parasitics $(QGROUP_PARASITICS)

# memory test through the TAP on the top's and the partitions' final netlists, and of the partition alone
# through its own start, done and fail pins
MBIST_CYCLE_LIMIT ?= 50000
MBIST_MACROS ?= 28
QGROUP_MBIST_MACROS ?= 5
MBIST_EVSCHED = $(PYTHON) $(CHECKS_ROOT)/checks/mbist_gate.py --level evsched --top evsched \
  --bench $(CHECKS_ROOT)/tb/tap_driver.sv --bench $(CHECKS_ROOT)/tb/mbist_gate_tb.sv \
  --cell-models '$(CELL_MODELS)' --compile '$(call GATE_SIM_BUILD,mbist_gate_tb,$(CHECKS_WORK)/$(1)/mbist)' \
  --execute '$(call GATE_SIM_RUN,mbist_gate_tb,$(CHECKS_WORK)/$(1)/mbist)' --work $(CHECKS_WORK)/$(1)/mbist \
  --macro-count $(MBIST_MACROS) --cycle-limit $(MBIST_CYCLE_LIMIT) --timeout $(GATE_SIM_TIMEOUT)
MBIST_QGROUP = $(PYTHON) $(CHECKS_ROOT)/checks/mbist_gate.py --level qgroup --top qgroup \
  --bench $(CHECKS_ROOT)/tb/mbist_partition_tb.sv \
  --cell-models '$(CELL_MODELS)' --compile '$(call GATE_SIM_BUILD,mbist_partition_tb,$(CHECKS_WORK)/$(1)/mbist)' \
  --execute '$(call GATE_SIM_RUN,mbist_partition_tb,$(CHECKS_WORK)/$(1)/mbist)' --work $(CHECKS_WORK)/$(1)/mbist \
  --macro-count $(QGROUP_MBIST_MACROS) --cycle-limit $(MBIST_CYCLE_LIMIT) --timeout $(GATE_SIM_TIMEOUT)

.PHONY: check-mbist-evsched check-mbist-qgroup

check-mbist-evsched:
	$(call MBIST_EVSCHED,evsched) --macro-models '$(MACRO_MODELS)' --netlist $(EVSCHED_NETLIST) --netlist $(QGROUP_NETLIST)

check-mbist-qgroup:
	$(call MBIST_QGROUP,qgroup) --macro-models '$(MACRO_MODELS)' --netlist $(QGROUP_NETLIST)

# partition views against flat timing: the top with each partition by its Liberty view, and flat, at every
# corner and mode, from the hand-off netlists and parasitics
VIEW_MARGIN ?= 10
VIEW_TIMING = env PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(CHECKS_ROOT)/checks/view_timing.py \
  --script $(CHECKS_ROOT)/checks/boundary_timing.tcl --timer '$(TIMER)' --margin $(VIEW_MARGIN) \
  --level evsched --top evsched --macros 'fakeregfile_64x64 fakeregfile_128x64' \
  --netlist $(BUILD)/evsched/final/evsched.v --block-netlist $(BUILD)/qgroup/final/qgroup.v \
  --parasitics '$(BUILD)/evsched/final/evsched_{corner}.spef' \
  --block-parasitics '$(BUILD)/qgroup/final/qgroup_{corner}.spef' --block qgroup --block-count 4 \
  --sdc-dir $(EVSCHED_SDC) --work $(CHECKS_WORK)/$(1)/views

.PHONY: check-views-evsched

check-views-evsched:
	$(call VIEW_TIMING,evsched) --block-lib '$(BUILD)/qgroup/qgroup_{corner}.lib' \
	  --report $(BUILD)/evsched/reports/view_timing.rpt

# bad inputs
# Each check runs once on a copy that holds one fault, made from the committed files, and must fail. The
# design and its build stay as they are.
FAULTS = $(CHECKS_WORK)/faults
INJECT = $(PYTHON) $(CHECKS_ROOT)/checks/inject.py
FAULT_CHAIN ?= 1
# memory faults: a bit stuck at 1, and a rising write of a word that sets the same bit of the next word; at
# the top, in one register file of one partition or of the top
FAULT_stuck = --kind stuck --word 37 --bit 21 --value 1
FAULT_coupling = --kind coupling --word 12 --bit 5 --victim 13
FAULT_PARTITION ?= u_qgroup2
PLACE_partition = --within $(FAULT_PARTITION) --module fakeregfile_128x64
PLACE_top = --module fakeregfile_64x64

.PHONY: fault-scan-qgroup fault-chain-order-qgroup fault-scan-evsched fault-reset-check fault-views-evsched

# the fast corner's view timed at the slow corner
fault-views-evsched:
	$(call VIEW_TIMING,faults/evsched) --block-lib $(BUILD)/qgroup/qgroup_fast.lib --corners slow \
	  --report $(FAULTS)/evsched/view_timing.rpt

fault-scan-qgroup:
	@mkdir -p $(FAULTS)/qgroup
	$(INJECT) break-chain --netlist $(QGROUP_NETLIST) --chains $(QGROUP_CHAINS) --chain $(FAULT_CHAIN) \
	  --out $(FAULTS)/qgroup/broken_chain.v
	$(call SCAN_SHIFT_QGROUP,faults/qgroup) --netlist $(FAULTS)/qgroup/broken_chain.v

# the chain file with two flops of one chain swapped, against the unchanged netlist
fault-chain-order-qgroup:
	@mkdir -p $(FAULTS)/qgroup
	$(INJECT) swap-members --chains $(QGROUP_CHAINS) --chain $(FAULT_CHAIN) --out $(FAULTS)/qgroup/swapped_chains.txt
	$(call SCAN_SHIFT,faults/qgroup) --level qgroup --top qgroup --chains $(FAULTS)/qgroup/swapped_chains.txt \
	  --netlist $(QGROUP_NETLIST)

fault-scan-evsched:
	@mkdir -p $(FAULTS)/evsched
	$(INJECT) break-chain --netlist $(EVSCHED_NETLIST) --chains $(EVSCHED_CHAINS) --block-chains $(QGROUP_CHAINS) \
	  --chain $(FAULT_CHAIN) --out $(FAULTS)/evsched/broken_chain.v
	$(call SCAN_SHIFT_EVSCHED,faults/evsched) --netlist $(FAULTS)/evsched/broken_chain.v --netlist $(QGROUP_NETLIST)

# fault-mbist-qgroup-KIND and fault-mbist-evsched-KIND-PLACE, KIND stuck or coupling, PLACE partition or top
fault-mbist-qgroup-%:
	$(INJECT) memory-fault --netlist $(QGROUP_NETLIST) --top qgroup --models '$(MACRO_MODELS)' \
	  --module fakeregfile_128x64 $(FAULT_$*) --out $(FAULTS)/qgroup/$*
	$(call MBIST_QGROUP,faults/qgroup/$*) --macro-models '$(FAULTS)/qgroup/$*/models/*.v' \
	  --netlist $(FAULTS)/qgroup/$*/netlist_0.v

fault-mbist-evsched-%:
	$(INJECT) memory-fault --netlist $(EVSCHED_NETLIST) --netlist $(QGROUP_NETLIST) --top evsched \
	  --models '$(MACRO_MODELS)' $(PLACE_$(word 2,$(subst -, ,$*))) $(FAULT_$(word 1,$(subst -, ,$*))) \
	  --out $(FAULTS)/evsched/$*
	$(call MBIST_EVSCHED,faults/evsched/$*) --macro-models '$(FAULTS)/evsched/$*/models/*.v' \
	  --netlist $(FAULTS)/evsched/$*/netlist_0.v --netlist $(FAULTS)/evsched/$*/netlist_1.v

# the four-state reset check on a copy of the RTL in which one register keeps no reset value
FAULT_RESET_FILE ?= rtl/qgroup/qgroup_flow_table.sv
FAULT_RESET_REGISTER ?= clear_address

fault-reset-check:
	$(INJECT) remove-reset --file $(CHECKS_ROOT)/$(FAULT_RESET_FILE) --register $(FAULT_RESET_REGISTER) \
	  --out $(FAULTS)/rtl/$(FAULT_RESET_FILE)
	$(MAKE) -C $(CHECKS_ROOT) -f tools/sim.mk sim-reset-check RESET_CHECK_DIR=$(FAULTS)/rtl \
	  RESET_CHECK_SUBSTITUTE=$(FAULT_RESET_FILE)=$(FAULTS)/rtl/$(FAULT_RESET_FILE)

# every check of a level runs; the target fails when any of them does
QGROUP_CHECKS = check-scan-qgroup check-mbist-qgroup check-timing-qgroup check-targets-qgroup
EVSCHED_CHECKS = check-scan-evsched check-mbist-evsched check-timing-evsched check-targets-evsched

checks-qgroup checks-evsched:
	@status=0; \
	for check in $(if $(filter checks-qgroup,$@),$(QGROUP_CHECKS),$(EVSCHED_CHECKS)); do \
	  $(MAKE) -s -f $(CHECKS_MK) $$check || status=1; \
	done; \
	exit $$status
