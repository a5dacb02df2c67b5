# Settings of the port partition from the clock tree on, over those of placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The platform's clock wire estimate is about 2.7 times the resistance of
# M5, where the tree is routed, so the tree hook sets M5's values.
export PRE_CTS_TCL = $(FLOW_LIB)/clock_wires.tcl
# The tree is built of SLVT buffers: core_clk has 590 ps from the top's pin
# to every register of both levels, and with LVT buffers the partition's own
# insertion was 216 to 274 ps at the slow corner (views of its first global
# route), which left the top's H-tree too little. The few hundred tree
# buffers count little towards the SLVT share.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl

# Repair margins
# The block is timed alone here, and flat timing was 4 to 6 ps worse on hold
# inside a block. With 5 ps to spare in the flow, sign-off still found hold
# misses of 4.0 to 6.8 ps after routing (commit 27b08b2), so hold is
# repaired with 10 ps to spare.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
# Repair at global route adds buffers without supply connections, which the
# grid check found on 704 pins of the partition's first global route.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The step after detailed routing found no violation and no diode cell in
# the kit, and took about 35 minutes (run r11).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
