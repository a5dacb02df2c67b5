# Make targets of the port partition

NMB_PORT_RESULTS := $(call orfs_results,nmb_port)
NMB_PORT_REPORTS := $(call orfs_reports,nmb_port)
NMB_PORT_STAMPS := $(call orfs_stamps,nmb_port)
NMB_PORT_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)))
NMB_PORT_SDC := constraints/nmb_port.func.sdc constraints/nmb_port.shift.sdc
NMB_PORT_CONFIG := flow/lib/orfs.mk flow/nmb_port/config.mk

.PHONY: nmb_port-synth nmb_port-floorplan nmb_port-gp nmb_port-place nmb_port-cts nmb_port-grt nmb_port-detail nmb_port-route nmb_port-eco-hold \
	nmb_port-final nmb_port-gds nmb_port-views nmb_port-ci nmb_port-clean

nmb_port-synth: $(NMB_PORT_RESULTS)/1_synth.odb
nmb_port-floorplan: $(NMB_PORT_RESULTS)/2_floorplan.odb
nmb_port-gp: $(NMB_PORT_RESULTS)/3_3_place_gp.odb
nmb_port-place: $(NMB_PORT_REPORTS)/placed_timing.rpt
nmb_port-cts: $(NMB_PORT_RESULTS)/4_cts.odb
nmb_port-grt: $(NMB_PORT_RESULTS)/5_1_grt.odb
nmb_port-detail: $(NMB_PORT_RESULTS)/5_2_detail.odb
nmb_port-route: $(NMB_PORT_RESULTS)/5_route.odb
nmb_port-final: $(NMB_PORT_RESULTS)/6_final.odb
nmb_port-gds: $(NMB_PORT_RESULTS)/6_final.gds
nmb_port-views: $(NMB_PORT_RESULTS)/nmb_port.lef

# The partition's stages from the tree on take fourteen threads, since in a
# rebuild the top waits for the partition's views. The count is pinned and
# part of the tree stamp.
NMB_PORT_THREADS := 14
orfs_port_backend = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/nmb_port/backend.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NMB_PORT_THREADS) DONT_USE_CELLS='$(ORFS_BACKEND_DONT_USE)' $(1)

# Stamps
$(NMB_PORT_STAMPS)/synth.sum: flow-always
	$(call content_stamp,$(NMB_PORT_RTL) $(NMB_PORT_SDC) $(NMB_PORT_CONFIG),$(NMB_PORT_RTL) $(ORFS_DONT_USE) $(FLOW_THREADS) $(FLOW_HOME))

$(NMB_PORT_STAMPS)/floorplan.sum: $(NMB_PORT_STAMPS)/synth.sum flow-always
	$(call content_stamp,$< flow/nmb_port/floorplan.tcl flow/nmb_port/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_insert.tcl)

$(NMB_PORT_STAMPS)/gp.sum: $(NMB_PORT_STAMPS)/floorplan.sum flow-always
	$(call content_stamp,$< flow/lib/connect_supplies.tcl flow/lib/place_stitch.tcl flow/lib/scan_stitch.tcl)

$(NMB_PORT_STAMPS)/place.sum: $(NMB_PORT_STAMPS)/gp.sum flow-always
	$(call content_stamp,$< flow/lib/place_repair.tcl)

$(NMB_PORT_STAMPS)/report.sum: $(NMB_PORT_STAMPS)/place.sum flow-always
	$(call content_stamp,$< flow/lib/report_placed.tcl)

$(NMB_PORT_STAMPS)/cts.sum: $(NMB_PORT_STAMPS)/place.sum flow-always
	$(call content_stamp,$< flow/nmb_port/backend.mk flow/lib/backend.mk flow/lib/clock_wires.tcl flow/lib/clock.tcl \
		flow/nmb_port/clock.tcl flow/lib/floorplan.tcl,$(NMB_PORT_THREADS) $(ORFS_BACKEND_DONT_USE))

$(NMB_PORT_STAMPS)/views.sum: $(NMB_PORT_STAMPS)/cts.sum flow-always
	$(call content_stamp,$< flow/lib/views.tcl)

# Stages
$(NMB_PORT_RESULTS)/1_synth.odb: $(NMB_PORT_STAMPS)/synth.sum
	$(call orfs,nmb_port,do-yosys-canonicalize do-yosys do-1_synth)

$(NMB_PORT_RESULTS)/2_floorplan.odb: $(NMB_PORT_RESULTS)/1_synth.odb $(NMB_PORT_STAMPS)/floorplan.sum
	$(call orfs,nmb_port,do-floorplan)

$(NMB_PORT_RESULTS)/3_3_place_gp.odb: $(NMB_PORT_RESULTS)/2_floorplan.odb $(NMB_PORT_STAMPS)/gp.sum
	$(call orfs,nmb_port,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(NMB_PORT_RESULTS)/3_place.odb: $(NMB_PORT_RESULTS)/3_3_place_gp.odb $(NMB_PORT_STAMPS)/place.sum
	$(call orfs,nmb_port,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(NMB_PORT_REPORTS)/placed_timing.rpt: $(NMB_PORT_RESULTS)/3_place.odb $(NMB_PORT_STAMPS)/report.sum
	$(call orfs,nmb_port,run RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing \
		FLOW_ODB=3_place.odb TIMING_REPORT=$@)

# Clock tree, routing and GDS
$(NMB_PORT_RESULTS)/4_cts.odb: $(NMB_PORT_RESULTS)/3_place.odb $(NMB_PORT_STAMPS)/cts.sum
	$(call orfs_port_backend,do-4_1_cts do-4_cts)

$(NMB_PORT_RESULTS)/5_1_grt.odb: $(NMB_PORT_RESULTS)/4_cts.odb
	$(call orfs_port_backend,do-5_1_grt)

# Hold delay cells: eco_hold.tcl picks the endpoints that a flavour swap
# cannot mend from the detailed route, in a session of its own, and
# eco_hold_apply.tcl places and routes their cells into the same database
# before the fill.
$(NMB_PORT_STAMPS)/eco_hold.sum: $(NMB_PORT_STAMPS)/cts.sum flow-always
	$(call content_stamp,$< flow/nmb_port/eco_hold.tcl flow/nmb_port/eco_hold_apply.tcl flow/nmb_port/eco_timing.tcl)

# Receive lane ECO
# The first detailed route is kept as 5_2_detail.odb. lane_eco.tcl times it
# with its wires extracted at the three corners and plans each receive bit's
# matched delays. lane_eco_apply.tcl makes the changes in the global route,
# legalizes them and routes the block again into 5_2_lane.odb, since an
# incremental detailed route of this block stops on untouched pins
# (DRT-1231). The second route can still leave a bit late (run r33: one bit
# at 46.1 ps), so lane_trim.tcl picks flavour swaps on the chains of the
# bits nearest the limit, and lane_trim_apply.tcl makes them into
# 5_2_route.odb. lane_check.tcl then times every bit
# again and fails on any bit beyond the limit. Its failure is reported and
# the build goes on to the fill, so that a miss stays visible in
# 5_2_lane_after.rpt and in the flat lane-skew check while the rest of the
# partition can still be built and signed off.
$(NMB_PORT_STAMPS)/lane_eco.sum: $(NMB_PORT_STAMPS)/cts.sum flow-always
	$(call content_stamp,$< flow/nmb_port/lane_timing.tcl flow/nmb_port/lane_eco.tcl flow/nmb_port/lane_eco_apply.tcl \
		flow/nmb_port/lane_check.tcl flow/nmb_port/eco_timing.tcl)

$(NMB_PORT_RESULTS)/5_2_detail.odb: $(NMB_PORT_RESULTS)/5_1_grt.odb
	$(call orfs_port_backend,do-5_2_route)
	mv $(NMB_PORT_RESULTS)/5_2_route.odb $@

$(NMB_PORT_RESULTS)/lane_plan.txt: $(NMB_PORT_RESULTS)/5_2_detail.odb $(NMB_PORT_STAMPS)/lane_eco.sum
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/lane_eco.tcl RUN_LOG_NAME_STEM=lane_eco \
		FLOW_ODB=5_2_detail.odb ECO_SDC=5_1_grt.sdc LANE_PLAN=$@.new CORNERS='slow typ fast')
	mv $@.new $@

$(NMB_PORT_RESULTS)/5_2_lane.odb: $(NMB_PORT_RESULTS)/lane_plan.txt
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/lane_eco_apply.tcl RUN_LOG_NAME_STEM=lane_eco_apply \
		FLOW_ODB=5_1_grt.odb ECO_SDC=5_1_grt.sdc LANE_PLAN=$< LANE_OUTPUT=5_2_lane.odb)

# The lane trim swaps flavours on the chains of bits that the second route
# left near or beyond the limit (flow/nmb_port/lane_trim.tcl); its stamp is
# its own, so that a new trim does not route the block again.
$(NMB_PORT_STAMPS)/lane_trim.sum: $(NMB_PORT_STAMPS)/cts.sum flow-always
	$(call content_stamp,$< flow/nmb_port/lane_trim.tcl flow/nmb_port/lane_trim_apply.tcl flow/nmb_port/eco_apply.tcl \
		flow/nmb_port/lane_timing.tcl flow/nmb_port/eco_timing.tcl)

$(NMB_PORT_RESULTS)/5_route.odb: $(NMB_PORT_RESULTS)/5_2_lane.odb $(NMB_PORT_STAMPS)/lane_trim.sum
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/lane_trim.tcl RUN_LOG_NAME_STEM=lane_trim \
		FLOW_ODB=5_2_lane.odb ECO_SDC=5_1_grt.sdc LANE_SWAPS=$(NMB_PORT_RESULTS)/lane_swaps.tcl CORNERS='slow typ fast')
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/lane_trim_apply.tcl RUN_LOG_NAME_STEM=lane_trim_apply \
		FLOW_ODB=5_2_lane.odb LANE_SWAPS=$(NMB_PORT_RESULTS)/lane_swaps.tcl LANE_OUTPUT=5_2_route.odb)
	-$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/lane_check.tcl RUN_LOG_NAME_STEM=lane_check \
		FLOW_ODB=5_2_route.odb ECO_SDC=5_1_grt.sdc LANE_REPORT=$(NMB_PORT_REPORTS)/5_2_lane_after.rpt CORNERS='slow typ fast')
	$(call orfs_port_backend,do-5_3_fillcell do-5_route do-5_route.sdc)

# The hold cells on the present detailed route, then the fill. This stage
# is not part of the partition's build yet: its first run (r18) stopped in
# the detailed route with DRT-1231.
nmb_port-eco-hold: $(NMB_PORT_STAMPS)/eco_hold.sum
	$(call nmb_port_eco_hold)
	$(call orfs_port_backend,do-5_3_fillcell do-5_route do-5_route.sdc)

# The pin where the router of run r18 stopped; the dollar sign passes
# through this make and the flow's.
NMB_PORT_ECO_REROUTE_PINS := u_rx_fifo_vc1/g_entry\\[3\\].entry\\[100\\]$$$$_DFF_P_/D

define nmb_port_eco_hold
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
		FLOW_ODB=5_2_route.odb ECO_SDC=5_1_grt.sdc ECO_HOLD=$(NMB_PORT_RESULTS)/eco_hold.txt)
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/eco_hold_apply.tcl RUN_LOG_NAME_STEM=eco_hold_apply \
		FLOW_ODB=5_2_route.odb ECO_SDC=5_1_grt.sdc ECO_HOLD=$(NMB_PORT_RESULTS)/eco_hold.txt \
		ECO_REROUTE_PINS='$(NMB_PORT_ECO_REROUTE_PINS)')
endef

# Threshold-voltage ECO: flow/nmb_port/eco.tcl times the routed database with
# extracted parasitics in a session of its own and lists swaps between
# flavours of one layout, which the final report makes first
# (flow/nmb_port/eco_apply.tcl), so the routing stays as it is. It has a
# stamp of its own, apart from the tree's.
$(NMB_PORT_STAMPS)/eco.sum: $(NMB_PORT_STAMPS)/cts.sum flow-always
	$(call content_stamp,$< flow/nmb_port/eco.tcl flow/nmb_port/eco_apply.tcl flow/nmb_port/eco_timing.tcl)

$(NMB_PORT_RESULTS)/eco_swaps.tcl: $(NMB_PORT_RESULTS)/5_route.odb $(NMB_PORT_STAMPS)/eco.sum
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/eco.tcl RUN_LOG_NAME_STEM=eco \
		FLOW_ODB=5_route.odb ECO_SWAPS=$@.new)
	mv $@.new $@

$(NMB_PORT_RESULTS)/6_final.odb: $(NMB_PORT_RESULTS)/5_route.odb $(NMB_PORT_RESULTS)/eco_swaps.tcl
	$(call orfs_port_backend,do-finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/nmb_port/eco_apply.tcl ECO_SWAPS=$(NMB_PORT_RESULTS)/eco_swaps.tcl)

$(NMB_PORT_RESULTS)/6_final.gds: $(NMB_PORT_RESULTS)/6_final.odb
	$(call orfs_port_backend,do-gds)

# Views for the top from the routed block, each corner in its own session
$(NMB_PORT_RESULTS)/nmb_port.lef: $(NMB_PORT_RESULTS)/6_final.odb $(NMB_PORT_STAMPS)/views.sum
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow FLOW_ODB=6_final.odb VIEW_CORNER=slow)
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typ FLOW_ODB=6_final.odb VIEW_CORNER=typ)
	$(call orfs_port_backend,run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast FLOW_ODB=6_final.odb VIEW_CORNER=fast)

# CI: through global placement, then the flow checks and the early sign-off
nmb_port-ci: $(NMB_PORT_RESULTS)/3_3_place_gp.odb
	$(call orfs,nmb_port,run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func \
		FLOW_ODB=3_3_place_gp.odb FLOW_SDC=$(CURDIR)/constraints/nmb_port.func.sdc)
	$(call orfs,nmb_port,run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift \
		FLOW_ODB=3_3_place_gp.odb FLOW_SDC=$(CURDIR)/constraints/nmb_port.shift.sdc)
	$(call orfs,nmb_port,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		FLOW_ODB=3_3_place_gp.odb LIMITS_FILE=$(CURDIR)/signoff/nmb_port.limits.toml)
	signoff run signoff/nmb_port.toml --early $(NMB_PORT_RESULTS:$(CURDIR)/%=%)/3_3_place_gp.odb

ci-flow: nmb_port-ci

nmb_port-clean:
	rm -rf $(NMB_PORT_RESULTS) $(NMB_PORT_REPORTS) $(NMB_PORT_STAMPS) \
		$(call orfs_logs,nmb_port) $(ORFS_WORK)/objects/asap7/nmb_port
