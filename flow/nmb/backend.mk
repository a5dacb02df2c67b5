# Settings of the top from the clock tree on, over those of placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The partitions and SRAMs come off core_clk before the tree and go back on
# after it, by the H-tree and onto the register tree.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_pre.tcl
# SLVT tree buffers, as in the partition, for the 590 ps insertion limit
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl

# Repair margins
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# Routing
# The stage's legalization after its repairs takes the top's displacement
# limits (global_route_pre.tcl, which also sets the M6 capacity).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_pre.tcl
# Repair at global route adds buffers without supply connections, which the
# grid check found on 704 pins of the partition's first global route.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report on the top's mesh.
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_rc.tcl

# Global route
# Thirty congestion iterations took 1 h 37 min on this top and still left
# 5 gcells over capacity, against 14 min and 421 gcells with ten, so the
# top routes with ten and leaves the rest to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The ASAP7 technology LEF has no antenna rules, and check_antennas found
# nothing on the routed partition, while the repair step took 10 minutes
# there.
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing settings, stamped apart from the tree's
include $(BLOCK_DIR)/route.mk
