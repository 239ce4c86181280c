# constraint, placement and supply check of a placed level, and the netlist for the equivalence check
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

.PHONY: stage-check
stage-check:
	@mkdir -p $(REPORTS) $(LOGS)
	env IN_DB=$(RESULTS)/place.odb OUT_REPORT=$(REPORTS)/stage_check.txt OUT_NETLIST=$(RESULTS)/place.v \
	  $(PNR) $(PNR_LOG) $(LOGS)/stage_check.log $(FLOW_DIR)/check_stage.tcl
	cat $(REPORTS)/stage_check.txt
