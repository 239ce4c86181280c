-include flow/flow.mk
include tools/tools.mk

.PHONY: synth equiv place signoff sim clean
.DEFAULT_GOAL := synth

synth: synth-qgroup synth-evsched

# layout and sign-off run level by level in the flow's make file, the partition first
place: synth
	$(MAKE) qgroup-place evsched-place

# make signoff builds the layout of record and signs it off: eco-base lays out both levels of commit ECO_COMMIT
# in a work tree of that commit, each level's ECO script then takes its routed database to the checked-out RTL
# (eco-signoff), and the sign-off steps follow. signoff-new lays out every level again from the checked-out RTL
# instead. The sign-off steps (signoff-levels) run the sign-off command on each level and then the project's own
# checks; the partition goes first, since the top reads its views and its sign-off report, and the scan checks
# read the chain order that the hand-off stage traces. A failed floorplan check of a level is written to the
# status and the run goes on, so that the sign-off command still judges the layout; a layout stage that fails
# stops the run.
SIGNOFF_STATUS = build/signoff/status.txt
.PHONY: signoff-new
signoff: eco-base
	$(MAKE) eco-signoff

signoff-new: synth
	$(MAKE) signoff-levels

.PHONY: signoff-levels
signoff-levels:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_STATUS)
	$(MAKE) -f flow/flow.mk qgroup-final qgroup-abstract qgroup-handoff
	$(MAKE) -f flow/flow.mk qgroup-check || echo "qgroup floorplan check failed" >> $(SIGNOFF_STATUS)
	signoff run signoff/qgroup.toml -j 8 --record || echo "qgroup signoff exit $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) -f flow/flow.mk evsched-final evsched-sources evsched-handoff
	$(MAKE) -f flow/flow.mk evsched-check || echo "evsched floorplan check failed" >> $(SIGNOFF_STATUS)
	signoff run signoff/evsched.toml -j 8 --record || echo "evsched signoff exit $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) -k checks-qgroup checks-evsched sim-reset-check || echo "own checks failed" >> $(SIGNOFF_STATUS)
	@if [ -s $(SIGNOFF_STATUS) ]; then cat $(SIGNOFF_STATUS); exit 1; fi

# layout by ECO: the routed databases of commit ECO_COMMIT's build (ECO_BASE_BUILD, which eco-base builds in a work
# tree of that commit) take each level's ECO script; the scripts apply to that commit's layout only
ECO_COMMIT = 41f2a67
ECO_TREE = build/eco_base
ECO_BASE_BUILD ?= $(CURDIR)/$(ECO_TREE)/build
ECO_SCRIPTS = ECO_SCRIPT_qgroup=flow/qgroup/eco_hold_permits.tcl
.PHONY: eco-base eco-signoff
eco-base:
	@git cat-file -e $(ECO_COMMIT)^{commit} || (echo "eco-base: commit $(ECO_COMMIT) is not in this checkout's history"; exit 1)
	test -d $(ECO_TREE) || git worktree add --detach $(ECO_TREE) $(ECO_COMMIT)
	$(MAKE) -C $(ECO_TREE) synth
	$(MAKE) -C $(ECO_TREE) -f flow/flow.mk qgroup-report qgroup-route evsched-report evsched-route

eco-signoff: synth
	$(MAKE) -f flow/flow.mk qgroup-eco evsched-eco ECO_BASE=$(ECO_BASE_BUILD) $(ECO_SCRIPTS)
	$(MAKE) signoff-levels ECO_BASE=$(ECO_BASE_BUILD)

# hand-off views of each level, all from the database that the sign-off run reads: GDS, DEF, LEF, Liberty at
# each corner, netlist, parasitics at each corner, constraints by mode and the scan chain order, with a manifest;
# handoff collects the layout of record, as make signoff builds it, and handoff-new that of make signoff-new
HANDOFF = build/handoff
HANDOFF_STAGES = qgroup-final qgroup-abstract qgroup-handoff evsched-final evsched-abstract evsched-handoff
.PHONY: handoff handoff-new
handoff: eco-base synth
	$(MAKE) -f flow/flow.mk qgroup-eco evsched-eco ECO_BASE=$(ECO_BASE_BUILD) $(ECO_SCRIPTS)
	$(MAKE) -f flow/flow.mk $(HANDOFF_STAGES) ECO_BASE=$(ECO_BASE_BUILD)
	python3 scripts/manifest.py --out $(HANDOFF) --level qgroup --level evsched

handoff-new: synth
	$(MAKE) -f flow/flow.mk $(HANDOFF_STAGES)
	python3 scripts/manifest.py --out $(HANDOFF) --level qgroup --level evsched

# the simulator's make file names the benches
sim: sim-bench

# build is a link to the shared cache, so empty it and keep the link
clean:
	rm -rf build/*

# the checks of every landing; the README names this target
.PHONY: ci
ci:
	python3 scripts/ci.py
