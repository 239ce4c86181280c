include tools/synth.mk
include tools/sim.mk
include tools/equiv.mk

# the flow's make file may have read it already
ifeq ($(filter tools/pnr.mk %/tools/pnr.mk,$(MAKEFILE_LIST)),)
include tools/pnr.mk
endif
-include tools/checks.mk
