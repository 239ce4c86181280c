EQUIV_LEVEL ?= qgroup
EQUIV_SYNTH ?= build/$(EQUIV_LEVEL)/synth
EQUIV_DIR ?= build/$(EQUIV_LEVEL)/equiv
EQUIV_NETLIST ?= $(EQUIV_SYNTH)/$(EQUIV_LEVEL).v
# the top's partitions stay boxes, compared at their pins as in its synthesis
EQUIV_CLOCKS ?= $(if $(filter evsched,$(EQUIV_LEVEL)),clk tck,clk)
EQUIV_BOXES ?= $(if $(filter evsched,$(EQUIV_LEVEL)),qgroup)

# The check reads no linked folder and no input beside its job, so it runs in the real folder with its inputs
# one level below. The scan outputs leave the reference, and become plain wires in a copy of the netlist.
drop_scan_out = python3 -c 'import re, sys; head, body = open(sys.argv[1]).read().split(");", 1); \
    head = re.sub(r",\s*scan_out\b", "", head); \
    body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out;", r"wire\1 scan_out;", body, count=1); \
    open(sys.argv[2], "w").write(head + ");" + body)' $(1) $(2)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/stages
	$(call drop_scan_out,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/$(EQUIV_LEVEL).v)
	gatesyn ref --top $(EQUIV_LEVEL) --threads 4 `sed 's/^/--lib /' $(EQUIV_SYNTH)/liberty.f` --remove-port scan_out \
	    $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v `cat $(EQUIV_SYNTH)/rtl.f`
	cat $(EQUIV_DIR)/in/findings.txt
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(EQUIV_LEVEL).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_LEVEL)'"; \
	  echo "verilog_design2_top: '$(EQUIV_LEVEL)'"; \
	  echo "liberty_files: [`sed "s/.*/'&'/" $(EQUIV_SYNTH)/liberty.f | paste -sd, -`]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [`echo $(EQUIV_CLOCKS) | sed 's/ /, /g'`]"; \
	  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd `realpath $(EQUIV_DIR)` && eqcheck --config job.yaml
