# Rumoi-NMB build: flow stages per block, models, CI and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash

.PHONY: all ci model signoff grant-check
all: nmb_port-place nmb-place

include flow/lib/orfs.mk
include flow/lib/backend.mk
include flow/nmb_port/flow.mk
include flow/nmb/flow.mk
include model/model.mk
include mk/xcheck.mk

# CI: the README's test command
ci:
	scripts/ci.sh

# One grant per bank and cycle, on every bench run
grant-check:
	scripts/grant_check.sh
include mk/cell_share.mk
include mk/signoff.mk
include mk/scan_flush.mk
include mk/handoff.mk
include mk/lane_skew.mk
include mk/port_buffers.mk
