# Running OpenROAD-flow-scripts from the clock tree on

# $(call orfs_backend,BLOCK,TARGETS [VARIABLE=VALUE ...]) reads the block's
# backend.mk, which takes its config.mk and adds the settings of the clock
# tree and routing. They are kept out of config.mk so that changing them
# does not touch the stamps of synthesis and placement.
orfs_backend = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/backend.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(2)
