# Per-port lane-skew table of the hand-off, from the lane-skew reports of one routed run

LANE_SKEW_SAVED_GOAL := $(.DEFAULT_GOAL)

LANE_SKEW_RUN ?= r34
LANE_SKEW_COMMIT ?= 1072e55
LANE_SKEW_DIR ?= runs/lane_skew_$(LANE_SKEW_RUN)
LANE_SKEW_PARTITION ?= the routed partition of run r34 (RTL of commit 1072e55, partition flow of commit e117f10; receive lane ECO and lane trim)
LANE_SKEW_TABLE ?= doc/lane_skew.rst

.PHONY: lane-skew-table
lane-skew-table: scripts/lane_skew_table.py
	python3 scripts/lane_skew_table.py --run '$(LANE_SKEW_RUN)' --commit '$(LANE_SKEW_COMMIT)' \
		--folder '$(LANE_SKEW_DIR)' --partition '$(LANE_SKEW_PARTITION)' --out '$(LANE_SKEW_TABLE)'

.DEFAULT_GOAL := $(LANE_SKEW_SAVED_GOAL)
