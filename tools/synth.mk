STAGE := python3 flow/stage.py
SYNTH_NETLISTS := build/qgroup/synth/qgroup.v build/evsched/synth/evsched.v

# A level's RTL list comes from its design file when there is one, else from the rtl tree. Macro models stay
# out, since their Liberty stands for them.
design_file = $(if $(filter evsched,$(1)),design.json,designs/$(1).json)
rtl_tree = rtl/common/evsched_pkg.sv $(filter-out rtl/common/evsched_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
    $(sort $(wildcard rtl/qgroup/*.sv)) $(if $(filter evsched,$(1)),$(sort $(wildcard rtl/top/*.sv)))
rtl_from_design = python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(1)

$(SYNTH_NETLISTS): level = $(word 2,$(subst /, ,$@))
$(SYNTH_NETLISTS): FORCE
	@mkdir -p $(@D)
	$(if $(wildcard $(call design_file,$(level))),$(call rtl_from_design,$(call design_file,$(level))),printf '%s\n' $(call rtl_tree,$(level))) > $(@D)/rtl.f.new
	@cmp -s $(@D)/rtl.f.new $(@D)/rtl.f || mv $(@D)/rtl.f.new $(@D)/rtl.f
	@rm -f $(@D)/rtl.f.new
	$(STAGE) --key $(@D)/stage.key \
	    --inputs tools/synth.tcl $(@D)/rtl.f `cat $(@D)/rtl.f` sdc/common sdc/$(level) /opt/signoff/sdc.tcl \
	    --outputs $@ $(@D)/summary.txt \
	    -- bash -o pipefail -c 'gatesyn tools/synth.tcl $(level) $(@D)/rtl.f $(@D) 2>&1 | tee $(@D)/synth.log'

.PHONY: synth-qgroup synth-evsched FORCE
synth-qgroup: build/qgroup/synth/qgroup.v
synth-evsched: build/evsched/synth/evsched.v
FORCE:
