-include flow/flow.mk
include tools/tools.mk

.PHONY: synth equiv place signoff sim clean
.DEFAULT_GOAL := synth

synth: synth-qgroup synth-evsched

# layout and sign-off run level by level in the flow's make file, the partition first
place: synth
	$(MAKE) qgroup-place evsched-place

signoff: place
	$(MAKE) qgroup-signoff evsched-signoff

# the simulator's make file names the benches
sim: sim-bench

# build is a link to the shared cache, so empty it and keep the link
clean:
	rm -rf build/*

# the checks of every landing; the README names this target
.PHONY: ci
ci:
	python3 scripts/ci.py
