FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
include $(ROOT)/tools/pnr.mk

export FLOW_DIR
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= $(ROOT)/build
PYTHON ?= python3
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAGE = $(PYTHON) $(FLOW_DIR)/stage.py
# procs of the layout scripts that go beyond OpenROAD's commands
PNR_HOOKS = $(ROOT)/tools/pnr_hooks.tcl

LEVELS = qgroup evsched
STAGES = floorplan scan gpl stitch place report cts grt route_raw route eco final sources timing abstract handoff check
LEVEL_TARGETS = $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

.PHONY: $(LEVEL_TARGETS) $(STAGES)

# level-stage: run the stage with that level's settings
# A run of one level starts another (a top its partition) with the settings that this level exported taken
# out of its environment, so that a setting of the top never reaches the partition's run.
LEVEL_EXPORTS = $(if $(LEVEL),$(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(FLOW_DIR)/$(LEVEL)/config.mk))
$(LEVEL_TARGETS):
	env $(addprefix -u ,$(LEVEL_EXPORTS)) \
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
OPEN = $(SETTINGS) $(FLOW_DIR)/open_stage.tcl $(FLOW_DIR)/block_views.tcl $(SDC_FILES)
ROUTE_CORNERS = slow fast
VIEW_CORNERS = slow fast typical
GDS_FILES = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(BLOCK_GDS)
GDS_EMPTY ?= $(MACROS)
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
TIMED = /usr/bin/time -a -o $(REPORTS)/run_times.txt -f "$@ %e s wall %M kB"
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)

# the level's netlist comes from synthesis when it is missing; synthesis writes under the repository's build
# folder, so a build elsewhere takes a copy
$(RESULTS)/synth/$(LEVEL).v:
	$(MAKE) -C $(ROOT) synth-$(LEVEL)
	$(if $(filter $(ROOT)/build,$(BUILD)),,mkdir -p $(@D) && cp $(ROOT)/build/$(LEVEL)/synth/$(LEVEL).v $@)

# A layout made by an ECO on the routed database of another build (ECO_BASE) starts the stages after routing,
# and the floorplan check, from the files in place.
ROUTED = $(if $(ECO_BASE),,route)
PLACED = $(if $(ECO_BASE),,report)

# floorplan: die, macros, pins, taps, grid
floorplan: $(BLOCK_TARGETS) $(NETLIST)
	@mkdir -p $(LOGS) $(KEYS) $(REPORTS)
	$(STAGE) --key $(KEYS)/floorplan \
	  --inputs $(NETLIST) $(SDC_FILES) $(SETTINGS) $(FLOW_DIR)/$(LEVEL)/floorplan.tcl \
	  --outputs $(RESULTS)/floorplan.odb -- \
	  env OUT_DB=$(RESULTS)/floorplan.odb \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/floorplan.log $(FLOW_DIR)/$(LEVEL)/floorplan.tcl

# scan: flops to scan flops
scan: floorplan
	$(STAGE) --key $(KEYS)/scan \
	  --inputs $(RESULTS)/floorplan.odb $(SETTINGS) $(FLOW_DIR)/scan_swap.tcl \
	  --outputs $(RESULTS)/scan.odb -- \
	  env IN_DB=$(RESULTS)/floorplan.odb OUT_DB=$(RESULTS)/scan.odb \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/scan.log $(FLOW_DIR)/scan_swap.tcl

# gpl: first global placement, chains open
gpl: scan
	$(STAGE) --key $(KEYS)/gpl \
	  --inputs $(RESULTS)/scan.odb $(OPEN) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/port_regions.tcl \
	  --outputs $(RESULTS)/gpl.odb -- \
	  env IN_DB=$(RESULTS)/scan.odb OUT_DB=$(RESULTS)/gpl.odb \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/gpl.log $(FLOW_DIR)/global_place.tcl

# stitch: chains by place, lockup latches, scan_en tree
stitch: gpl
	$(STAGE) --key $(KEYS)/stitch \
	  --inputs $(RESULTS)/gpl.odb $(SETTINGS) $(BLOCK_SCAN_CHAINS) $(FLOW_DIR)/scan_stitch.tcl \
	  --outputs $(RESULTS)/stitch.odb $(RESULTS)/scan_chains.txt -- \
	  env IN_DB=$(RESULTS)/gpl.odb OUT_DB=$(RESULTS)/stitch.odb OUT_CHAINS=$(RESULTS)/scan_chains.txt \
	  SCAN_GATE_BIN=$(or $(SCAN_GATE_BIN),0) \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/stitch.log $(FLOW_DIR)/scan_stitch.tcl

# place: timing-driven placement, repair, legal placement
place: stitch
	$(STAGE) --key $(KEYS)/place \
	  --inputs $(RESULTS)/stitch.odb $(OPEN) $(FLOW_DIR)/place.tcl \
	  --outputs $(RESULTS)/place.odb -- \
	  env IN_DB=$(RESULTS)/stitch.odb OUT_DB=$(RESULTS)/place.odb \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/place.log $(FLOW_DIR)/place.tcl

# report: DEF, placed timing at the slow corner, picture
report: place
	$(STAGE) --key $(KEYS)/report \
	  --inputs $(RESULTS)/place.odb $(OPEN) $(FLOW_DIR)/report_place.tcl \
	  --outputs $(RESULTS)/place.def $(REPORTS)/place_timing.rpt $(REPORTS)/congestion_place.rpt -- \
	  env IN_DB=$(RESULTS)/place.odb OUT_DEF=$(RESULTS)/place.def OUT_REPORT=$(REPORTS)/place_timing.rpt \
	  OUT_CONGESTION=$(REPORTS)/congestion_place.rpt \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/report.log $(FLOW_DIR)/report_place.tcl
	$(STAGE) --key $(KEYS)/image \
	  --inputs $(RESULTS)/place.def $(REPORTS)/congestion_place.rpt $(IMAGE_LEFS) $(FLOW_DIR)/save_image.py \
	  --outputs $(REPORTS)/place.png -- \
	  $(IMAGE_PYTHON) $(FLOW_DIR)/save_image.py --def $(RESULTS)/place.def --markers $(REPORTS)/congestion_place.rpt \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --out $(REPORTS)/place.png

# cts: clock tree, setup and hold repair behind it at both corners
cts: place
	$(STAGE) --key $(KEYS)/cts \
	  --inputs $(RESULTS)/place.odb $(OPEN) $(FLOW_DIR)/cts.tcl \
	  --outputs $(RESULTS)/cts.odb -- \
	  env IN_DB=$(RESULTS)/place.odb OUT_DB=$(RESULTS)/cts.odb CORNERS="$(ROUTE_CORNERS)" \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/cts.log $(FLOW_DIR)/cts.tcl

# grt: global route, repair on its wires
grt: cts
	$(STAGE) --key $(KEYS)/grt \
	  --inputs $(RESULTS)/cts.odb $(OPEN) $(FLOW_DIR)/global_route.tcl \
	  --outputs $(RESULTS)/grt.odb $(REPORTS)/congestion.rpt -- \
	  env IN_DB=$(RESULTS)/cts.odb OUT_DB=$(RESULTS)/grt.odb OUT_CONGESTION=$(REPORTS)/congestion.rpt \
	  CORNERS="$(ROUTE_CORNERS)" \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/grt.log $(FLOW_DIR)/global_route.tcl

# route: detailed route
route_raw: grt
	$(STAGE) --key $(KEYS)/route_raw \
	  --inputs $(RESULTS)/grt.odb $(OPEN) $(FLOW_DIR)/detail_route.tcl \
	  --outputs $(RESULTS)/droute.odb -- \
	  env IN_DB=$(RESULTS)/grt.odb OUT_DB=$(RESULTS)/droute.odb \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/droute.log $(FLOW_DIR)/detail_route.tcl

# route: the ECO stage on the routed layout (repair on extracted wires), antenna check, fillers
route: route_raw
	$(STAGE) --key $(KEYS)/route \
	  --inputs $(RESULTS)/droute.odb $(OPEN) $(PNR_HOOKS) $(FLOW_DIR)/eco.tcl \
	  --outputs $(RESULTS)/route.odb $(REPORTS)/route_drc.rpt -- \
	  env IN_DB=$(RESULTS)/droute.odb OUT_DB=$(RESULTS)/route.odb OUT_DRC=$(REPORTS)/route_drc.rpt \
	  CORNERS="$(ROUTE_CORNERS)" PNR_HOOKS=$(PNR_HOOKS) \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/route.log $(FLOW_DIR)/eco.tcl

# eco: the routed database of ECO_BASE with the level's ECO script (ECO_SCRIPT_<level>) applied, or as it stands
# for a level without one, and the placement and chain files that the later stages read
ECO_SCRIPT = $(ECO_SCRIPT_$(LEVEL))
ECO_FILES = place.def scan_chains.txt
eco:
	@test -n "$(ECO_BASE)" || (echo "eco: ECO_BASE names no build"; exit 1)
	@mkdir -p $(LOGS) $(KEYS) $(REPORTS)
	cp $(addprefix $(ECO_BASE)/$(LEVEL)/,$(ECO_FILES)) $(RESULTS)/
	$(if $(ECO_SCRIPT),$(STAGE) --key $(KEYS)/eco \
	  --inputs $(ECO_BASE)/$(LEVEL)/route.odb $(OPEN) $(ROOT)/$(ECO_SCRIPT) \
	  --outputs $(RESULTS)/route.odb $(REPORTS)/route_drc.rpt -- \
	  env IN_DB=$(ECO_BASE)/$(LEVEL)/route.odb OUT_DB=$(RESULTS)/route.odb OUT_DRC=$(REPORTS)/route_drc.rpt \
	  CORNERS="$(ROUTE_CORNERS)" $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/eco.log $(ROOT)/$(ECO_SCRIPT),\
	  cp $(ECO_BASE)/$(LEVEL)/route.odb $(RESULTS)/route.odb && \
	  cp $(ECO_BASE)/$(LEVEL)/reports/route_drc.rpt $(REPORTS)/route_drc.rpt)

# final: DEF and GDS for sign-off, routed picture, and the supply sources of a level with bumps
final: $(ROUTED)
	@mkdir -p $(RESULTS)/final
	$(STAGE) --key $(KEYS)/final \
	  --inputs $(RESULTS)/route.odb $(SETTINGS) $(GDS_FILES) $(GDS_TECH) $(PNR_HOOKS) $(FLOW_DIR)/final.tcl \
	  --outputs $(RESULTS)/final/$(DESIGN).def $(RESULTS)/final/$(DESIGN).gds -- \
	  env IN_DB=$(RESULTS)/route.odb OUT_DEF=$(RESULTS)/final/$(DESIGN).def \
	  OUT_GDS=$(RESULTS)/final/$(DESIGN).gds GDS_FILES="$(GDS_FILES)" GDS_EMPTY="$(GDS_EMPTY)" GDS_TECH=$(GDS_TECH) \
	  PNR_HOOKS=$(PNR_HOOKS) \
	  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/final.log $(FLOW_DIR)/final.tcl
	$(STAGE) --key $(KEYS)/route_image \
	  --inputs $(RESULTS)/final/$(DESIGN).def $(IMAGE_LEFS) $(FLOW_DIR)/save_image.py \
	  --outputs $(REPORTS)/route.png -- \
	  $(IMAGE_PYTHON) $(FLOW_DIR)/save_image.py --def $(RESULTS)/final/$(DESIGN).def --routed \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --out $(REPORTS)/route.png
	$(if $(BUMP_PITCH),$(STAGE) --key $(KEYS)/power_sources \
	  --inputs $(RESULTS)/final/$(DESIGN).def $(FLOW_DIR)/$(LEVEL)/power_sources.py \
	  --outputs $(RESULTS)/final/$(DESIGN).power.toml -- \
	  $(PYTHON) $(FLOW_DIR)/$(LEVEL)/power_sources.py --def $(RESULTS)/final/$(DESIGN).def \
	  --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --out $(RESULTS)/final/$(DESIGN).power.toml)

# sources: the supply sources that sign-off reads, written from the final DEF into signoff/ and held to the
# bump grid of the DEF's outline
sources: final
	cp $(RESULTS)/final/$(DESIGN).power.toml $(ROOT)/signoff/$(DESIGN).power.toml
	$(PYTHON) $(FLOW_DIR)/$(LEVEL)/power_sources.py --def $(RESULTS)/final/$(DESIGN).def \
	  --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --check $(ROOT)/signoff/$(DESIGN).power.toml

# timing: extracted timing at both corners, clock skew and latency, routing figures
timing: $(ROUTED)
	$(STAGE) --key $(KEYS)/timing \
	  --inputs $(RESULTS)/route.odb $(OPEN) $(REPORTS)/route_drc.rpt $(FLOW_DIR)/report_route.tcl \
	  --outputs $(REPORTS)/route_timing.rpt -- \
	  env IN_DB=$(RESULTS)/route.odb OUT_REPORT=$(REPORTS)/route_timing.rpt IN_DRC=$(REPORTS)/route_drc.rpt \
	  IN_TIMES=$(REPORTS)/run_times.txt CORNERS="$(ROUTE_CORNERS)" \
	  $(PNR) $(PNR_LOG) $(LOGS)/timing.log $(FLOW_DIR)/report_route.tcl

# abstract: the routed block's LEF, and a timing view for each corner, each written in a session of that
# corner alone from the constraints without port drivers
VIEW_RUN = env IN_DB=$(RESULTS)/route.odb SDC=$(VIEW_SDC) CORNERS=$(1) \
  OUT_LEF=$(if $(filter slow,$(1)),$(RESULTS)/$(DESIGN).lef) OUT_LIB=$(RESULTS)/$(DESIGN)_$(1).lib \
  $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/abstract_$(1).log $(FLOW_DIR)/abstract.tcl
abstract: $(ROUTED)
	$(STAGE) --key $(KEYS)/abstract \
	  --inputs $(RESULTS)/route.odb $(OPEN) $(VIEW_SDC) $(FLOW_DIR)/abstract.tcl \
	  --outputs $(RESULTS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN)_$(corner).lib) -- \
	  sh -ec '$(foreach corner,$(VIEW_CORNERS),$(call VIEW_RUN,$(corner));)'

# handoff: the final netlist, its parasitics at each corner, the chain order traced from scan_in to scan_out,
# and the constraints of each mode as the layout resolves them, each mode in a session of its own
HANDOFF_MODES = func shift capture mbist
HANDOFF_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/final/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(RESULTS)/final/sdc/$(mode).sdc)
CHAIN_ORDER = $(RESULTS)/final/$(DESIGN)_chains.txt
BLOCK_CHAIN_ORDER = $(if $(BLOCK),$(BUILD)/$(BLOCK)/final/$(BLOCK)_chains.txt)
MODE_SDC_RUN = env IN_DB=$(RESULTS)/route.odb MODE_SDC=$(ROOT)/sdc/$(LEVEL)/$(1).sdc \
  OUT_SDC=$(RESULTS)/final/sdc/$(1).sdc $(PNR) $(PNR_LOG) $(LOGS)/handoff_$(1).log $(FLOW_DIR)/mode_sdc.tcl
handoff: $(ROUTED) $(if $(BLOCK),$(BLOCK)-handoff)
	@mkdir -p $(RESULTS)/final/sdc
	$(STAGE) --key $(KEYS)/handoff \
	  --inputs $(RESULTS)/route.odb $(SETTINGS) $(SDC_FILES) $(BLOCK_CHAIN_ORDER) $(FLOW_DIR)/handoff.tcl \
	    $(FLOW_DIR)/chain_order.tcl $(FLOW_DIR)/mode_sdc.tcl $(PNR_HOOKS) \
	  --outputs $(RESULTS)/final/$(DESIGN).v $(HANDOFF_SPEFS) $(CHAIN_ORDER) $(HANDOFF_SDCS) -- \
	  sh -ec 'env IN_DB=$(RESULTS)/route.odb OUT_NETLIST=$(RESULTS)/final/$(DESIGN).v OUT_SPEFS="$(HANDOFF_SPEFS)" \
	    PNR_HOOKS=$(PNR_HOOKS) \
	    $(TIMED) $(PNR) $(PNR_LOG) $(LOGS)/handoff.log $(FLOW_DIR)/handoff.tcl; \
	    env IN_DB=$(RESULTS)/route.odb OUT_CHAINS=$(CHAIN_ORDER) BLOCK_CHAIN_ORDER=$(BLOCK_CHAIN_ORDER) \
	    $(PNR) $(PNR_LOG) $(LOGS)/chain_order.log $(FLOW_DIR)/chain_order.tcl; \
	    $(foreach mode,$(HANDOFF_MODES),$(call MODE_SDC_RUN,$(mode));)'

# check: the placed design against the floorplan and scan targets
check: $(PLACED)
	$(STAGE) --key $(KEYS)/check \
	  --inputs $(RESULTS)/place.def $(RESULTS)/scan_chains.txt $(FLOW_DIR)/$(LEVEL)/config.mk \
	    $(IMAGE_LEFS) $(FLOW_DIR)/check_floorplan.py \
	  --outputs $(REPORTS)/check_floorplan.txt -- \
	  $(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/place.def \
	  --config $(FLOW_DIR)/$(LEVEL)/config.mk --chains $(RESULTS)/scan_chains.txt \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --out $(REPORTS)/check_floorplan.txt
endif
