# Routing of the top, stamped apart from the tree (flow/nmb/flow.mk)

# Global route hooks
# The stage's legalization after its repairs takes the top's displacement
# limits (global_route_pre.tcl, which also sets the M6 capacity).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_pre.tcl
# Repair at global route adds buffers without supply connections, which the
# grid check found on 704 pins of the partition's first global route.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Global route
# The stage's own repairs after the first pass are left out. With the views
# of the routed partition, its hold repair met 1,871 endpoints (the worst
# -90.6 ps at SRAM write-data pins, against -10.0 ps after the tree with
# placement parasitics) and fixed about one an iteration, 152 buffers in 18
# minutes; its setup repair had taken WNS from the tree's -34.5 ps to
# -40.5 ps at xbar_req_grant. The top is routed from the tree's repairs,
# and what sign-off finds is left to an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# Thirty congestion iterations took 1 h 37 min on this top and still left
# 5 gcells over capacity, against 14 min and 421 gcells with ten, so the
# top routes with ten and leaves the rest to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The ASAP7 technology LEF has no antenna rules, and check_antennas found
# nothing on the routed partition, while the repair step took 10 minutes
# there.
export SKIP_ANTENNA_REPAIR = 1
# The step after detailed routing checks again and repairs with diodes that
# the kit does not have; on the partition it found nothing and took about 35
# minutes (run r11).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

