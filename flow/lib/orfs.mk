# Shared rules for running OpenROAD-flow-scripts on a block

ORFS_WORK := $(CURDIR)/build/orfs
FLOW_THREADS ?= 4

# DFFHQx4 has no scan twin, so synthesis must never map to it. The platform
# assigns DONT_USE_CELLS outright, so the whole list goes on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs,BLOCK,TARGETS [VARIABLE=VALUE ...])
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(2)

orfs_results = $(ORFS_WORK)/results/asap7/$(1)/base
orfs_reports = $(ORFS_WORK)/reports/asap7/$(1)/base
orfs_logs = $(ORFS_WORK)/logs/asap7/$(1)/base
orfs_stamps = $(ORFS_WORK)/stamps/$(1)

# A stage reruns only when the content of its inputs changes. Each stage has a
# stamp holding the hash of its input files and settings, and the stamp is
# rewritten only when that hash differs, so make sees a new time only then.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: flow-always
flow-always:
