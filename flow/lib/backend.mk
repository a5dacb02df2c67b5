# Running OpenROAD-flow-scripts from the clock tree on

# $(call orfs_backend,BLOCK,TARGETS [VARIABLE=VALUE ...]) reads the block's
# backend.mk, which takes its config.mk and adds the settings of the clock
# tree and routing. They are kept out of config.mk so that changing them
# does not touch the stamps of synthesis and placement.
#
# From the tree on, the hold buffers HB1xp67 to HB4xp67 are free to use,
# while the other xp cells stay barred as the platform has them. Scan chains,
# whose links are bare wires from one flop's output to the next one's scan
# input, need a hold buffer on many links, and a delay cell does that with
# one cell where BUFx2 takes several.
ORFS_BACKEND_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stages from the tree on run with their own thread count, pinned so that
# a rebuild repeats a run exactly; it is part of each level's tree stamp.
BACKEND_THREADS ?= 8

orfs_backend = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/backend.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(BACKEND_THREADS) DONT_USE_CELLS='$(ORFS_BACKEND_DONT_USE)' $(2)
