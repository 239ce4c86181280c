FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
include $(ROOT)/tools/pnr.mk

export FLOW_DIR
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= $(ROOT)/build
PYTHON ?= python3
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAGE = $(PYTHON) $(FLOW_DIR)/stage.py

LEVELS = qgroup evsched
STAGES = floorplan scan gpl stitch place report abstract check
# the top has no parent, so no abstract
LEVEL_TARGETS = $(filter-out evsched-abstract,$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))))

.PHONY: $(LEVEL_TARGETS) $(STAGES)

# level-stage: run the stage with that level's settings
$(LEVEL_TARGETS):
	$(MAKE) -f $(FLOW_DIR)/flow.mk LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

ifdef LEVEL
include $(FLOW_DIR)/$(LEVEL)/config.mk

RESULTS = $(BUILD)/$(LEVEL)
LOGS = $(RESULTS)/logs
KEYS = $(RESULTS)/keys
REPORTS = $(RESULTS)/reports
# NETLIST_<level> and SDC_<level> point a run at other inputs
export NETLIST = $(or $(NETLIST_$(LEVEL)),$(RESULTS)/synth/$(LEVEL).v)
export SDC = $(or $(SDC_$(LEVEL)),$(ROOT)/sdc/$(LEVEL)/flow.sdc)
VIEW_SDC = $(or $(VIEW_SDC_$(LEVEL)),$(ROOT)/sdc/$(LEVEL)/view.sdc)

SETTINGS = $(FLOW_DIR)/read_libraries.tcl $(FLOW_DIR)/$(LEVEL)/config.mk $(ROOT)/tools/pnr.mk \
  $(BLOCK_LEFS) $(BLOCK_LIBS)
# the constraints' own files and those that they source
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc $(ROOT)/sdc/common/*.sdc /opt/signoff/sdc.tcl))
OPEN = $(SETTINGS) $(FLOW_DIR)/open_stage.tcl $(SDC_FILES)
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)

# floorplan: die, macros, pins, taps, grid
floorplan: $(BLOCK_TARGETS)
	@mkdir -p $(LOGS) $(KEYS) $(REPORTS)
	$(STAGE) --key $(KEYS)/floorplan \
	  --inputs $(NETLIST) $(SDC_FILES) $(SETTINGS) $(FLOW_DIR)/$(LEVEL)/floorplan.tcl \
	  --outputs $(RESULTS)/floorplan.odb -- \
	  env OUT_DB=$(RESULTS)/floorplan.odb OUT_SOURCES=$(RESULTS)/power_sources.toml \
	  $(PNR) $(PNR_LOG) $(LOGS)/floorplan.log $(FLOW_DIR)/$(LEVEL)/floorplan.tcl

# scan: flops to scan flops
scan: floorplan
	$(STAGE) --key $(KEYS)/scan \
	  --inputs $(RESULTS)/floorplan.odb $(SETTINGS) $(FLOW_DIR)/scan_swap.tcl \
	  --outputs $(RESULTS)/scan.odb -- \
	  env IN_DB=$(RESULTS)/floorplan.odb OUT_DB=$(RESULTS)/scan.odb \
	  $(PNR) $(PNR_LOG) $(LOGS)/scan.log $(FLOW_DIR)/scan_swap.tcl

# gpl: first global placement, chains open
gpl: scan
	$(STAGE) --key $(KEYS)/gpl \
	  --inputs $(RESULTS)/scan.odb $(OPEN) $(FLOW_DIR)/global_place.tcl \
	  --outputs $(RESULTS)/gpl.odb -- \
	  env IN_DB=$(RESULTS)/scan.odb OUT_DB=$(RESULTS)/gpl.odb \
	  $(PNR) $(PNR_LOG) $(LOGS)/gpl.log $(FLOW_DIR)/global_place.tcl

# stitch: chains by place, lockup latches, scan_en tree
stitch: gpl
	$(STAGE) --key $(KEYS)/stitch \
	  --inputs $(RESULTS)/gpl.odb $(SETTINGS) $(BLOCK_SCAN_CHAINS) $(FLOW_DIR)/scan_stitch.tcl \
	  --outputs $(RESULTS)/stitch.odb $(RESULTS)/scan_chains.txt -- \
	  env IN_DB=$(RESULTS)/gpl.odb OUT_DB=$(RESULTS)/stitch.odb OUT_CHAINS=$(RESULTS)/scan_chains.txt \
	  $(PNR) $(PNR_LOG) $(LOGS)/stitch.log $(FLOW_DIR)/scan_stitch.tcl

# place: timing-driven placement, repair, legal placement
place: stitch
	$(STAGE) --key $(KEYS)/place \
	  --inputs $(RESULTS)/stitch.odb $(OPEN) $(FLOW_DIR)/place.tcl \
	  --outputs $(RESULTS)/place.odb -- \
	  env IN_DB=$(RESULTS)/stitch.odb OUT_DB=$(RESULTS)/place.odb \
	  $(PNR) $(PNR_LOG) $(LOGS)/place.log $(FLOW_DIR)/place.tcl

# report: DEF, placed timing at the slow corner, picture
report: place
	$(STAGE) --key $(KEYS)/report \
	  --inputs $(RESULTS)/place.odb $(OPEN) $(FLOW_DIR)/report_place.tcl \
	  --outputs $(RESULTS)/place.def $(REPORTS)/place_timing.rpt -- \
	  env IN_DB=$(RESULTS)/place.odb OUT_DEF=$(RESULTS)/place.def OUT_REPORT=$(REPORTS)/place_timing.rpt \
	  $(PNR) $(PNR_LOG) $(LOGS)/report.log $(FLOW_DIR)/report_place.tcl
	$(STAGE) --key $(KEYS)/image \
	  --inputs $(RESULTS)/place.def $(IMAGE_LEFS) $(FLOW_DIR)/save_image.py \
	  --outputs $(REPORTS)/place.png -- \
	  $(IMAGE_PYTHON) $(FLOW_DIR)/save_image.py --def $(RESULTS)/place.def \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --out $(REPORTS)/place.png

# abstract: the block's LEF and slow timing view for its parent, from the constraints without port drivers
abstract: place
	$(STAGE) --key $(KEYS)/abstract \
	  --inputs $(RESULTS)/place.odb $(OPEN) $(VIEW_SDC) $(FLOW_DIR)/abstract.tcl \
	  --outputs $(RESULTS)/$(DESIGN).lef $(RESULTS)/$(DESIGN)_slow.lib -- \
	  env IN_DB=$(RESULTS)/place.odb SDC=$(VIEW_SDC) \
	  OUT_LEF=$(RESULTS)/$(DESIGN).lef OUT_LIB=$(RESULTS)/$(DESIGN)_slow.lib \
	  $(PNR) $(PNR_LOG) $(LOGS)/abstract.log $(FLOW_DIR)/abstract.tcl

# check: the placed design against the floorplan and scan targets
check: report
	$(STAGE) --key $(KEYS)/check \
	  --inputs $(RESULTS)/place.def $(RESULTS)/scan_chains.txt $(FLOW_DIR)/$(LEVEL)/config.mk \
	    $(IMAGE_LEFS) $(FLOW_DIR)/check_floorplan.py \
	  --outputs $(REPORTS)/check_floorplan.txt -- \
	  $(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/place.def \
	  --config $(FLOW_DIR)/$(LEVEL)/config.mk --chains $(RESULTS)/scan_chains.txt \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --out $(REPORTS)/check_floorplan.txt
endif
