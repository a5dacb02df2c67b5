# Make targets of the top

NMB_RESULTS := $(call orfs_results,nmb)
NMB_REPORTS := $(call orfs_reports,nmb)
NMB_STAMPS := $(call orfs_stamps,nmb)
NMB_FLAT := $(ORFS_WORK)/flat/nmb
NMB_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
NMB_SDC := constraints/nmb.func.sdc constraints/nmb.shift.sdc
NMB_CONFIG := flow/lib/orfs.mk flow/nmb/config.mk
# SLVT cells are kept out of synthesis, so that only timing repair uses them
# and the share stays under the 35% limit.
NMB_SYNTH_DONT_USE := $(ORFS_DONT_USE) *_ASAP7_75t_SL

NMB_PORT_VIEW_DIR = $(or $(PORT_VIEWS),$(call orfs_results,nmb_port))
NMB_PORT_VIEWS = $(addprefix $(NMB_PORT_VIEW_DIR)/,nmb_port.lef nmb_port_slow.lib nmb_port_fast.lib)

.PHONY: nmb-synth nmb-floorplan nmb-place nmb-grt nmb-cts nmb-route nmb-eco nmb-final nmb-gds nmb-flat nmb-ci nmb-clean

nmb-synth: $(NMB_RESULTS)/1_synth.odb
nmb-floorplan: $(NMB_RESULTS)/2_floorplan.odb $(NMB_REPORTS)/floorplan_check.rpt
nmb-place: $(NMB_REPORTS)/placed_timing.rpt $(NMB_REPORTS)/placement_check.rpt
nmb-grt: $(NMB_REPORTS)/m6_cut_load.rpt
nmb-cts: $(NMB_RESULTS)/4_cts.odb
nmb-route: $(NMB_RESULTS)/5_route.odb
nmb-eco: $(NMB_RESULTS)/6_1_fill.odb
nmb-final: $(NMB_RESULTS)/6_final.odb
nmb-gds: $(NMB_RESULTS)/6_final.gds

# Stamps
# Synthesis and placement follow the partition's abstract, and the stages
# from the tree on follow its timing views as well. A new timing view of the
# partition with the same abstract therefore re-runs the top from the tree,
# while placement keeps the repairs that it made against the views of its
# own run, which runs/ records.
$(NMB_STAMPS)/synth.sum: flow-always $(NMB_PORT_VIEW_DIR)/nmb_port.lef
	$(call content_stamp,$(NMB_RTL) $(NMB_SDC) $(NMB_CONFIG) $(NMB_PORT_VIEW_DIR)/nmb_port.lef,$(NMB_RTL) $(NMB_SYNTH_DONT_USE) $(FLOW_THREADS) $(FLOW_HOME))

$(NMB_STAMPS)/floorplan.sum: $(NMB_STAMPS)/synth.sum flow-always
	$(call content_stamp,$< flow/nmb/floorplan.tcl flow/nmb/pdn.tcl flow/nmb/fastroute.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_insert.tcl flow/nmb/scan_insert.tcl)

$(NMB_STAMPS)/gp.sum: $(NMB_STAMPS)/floorplan.sum flow-always
	$(call content_stamp,$< flow/nmb/global_place_post.tcl flow/nmb/band_channels.tcl flow/lib/scan_stitch.tcl)

$(NMB_STAMPS)/place.sum: $(NMB_STAMPS)/gp.sum flow-always
	$(call content_stamp,$< flow/lib/place_repair.tcl flow/nmb/detail_place_pre.tcl)

# Stages
$(NMB_RESULTS)/1_synth.odb: $(NMB_STAMPS)/synth.sum
	$(call orfs,nmb,do-yosys-canonicalize do-yosys do-1_synth DONT_USE_CELLS='$(NMB_SYNTH_DONT_USE)')

$(NMB_RESULTS)/2_floorplan.odb: $(NMB_RESULTS)/1_synth.odb $(NMB_STAMPS)/floorplan.sum
	$(call orfs,nmb,do-floorplan)

$(NMB_RESULTS)/3_3_place_gp.odb: $(NMB_RESULTS)/2_floorplan.odb $(NMB_STAMPS)/gp.sum
	$(call orfs,nmb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(NMB_RESULTS)/3_place.odb: $(NMB_RESULTS)/3_3_place_gp.odb $(NMB_STAMPS)/place.sum
	$(call orfs,nmb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Switches of run r35 (runs/r35_trial.rst), off by default, so that make
# builds the delivered run r34: NMB_SHIFT_SCAN_EN_FREE=1 leaves scan_en free
# in the tree stage's shift hold step (flow/nmb/clock.tcl), and
# NMB_GUIDE_UPPER_HALF=1 guides a clock net only if at least half its loads
# are buffers or clock gates (flow/nmb/trunk_guides.tcl). Each is in the
# stamp of the stage that reads it.
NMB_SHIFT_SCAN_EN_FREE ?= 0
NMB_GUIDE_UPPER_HALF ?= 0
export NMB_SHIFT_SCAN_EN_FREE NMB_GUIDE_UPPER_HALF

# Clock tree, routing and GDS
$(NMB_STAMPS)/cts.sum: $(NMB_STAMPS)/place.sum flow-always
	$(call content_stamp,$< flow/nmb/backend.mk flow/lib/backend.mk flow/nmb/clock_pre.tcl flow/nmb/detail_place_pre.tcl flow/nmb/clock.tcl flow/nmb/clock_latency.tcl flow/nmb/shift_port_hold.tcl \
		flow/lib/clock.tcl flow/lib/floorplan.tcl flow/nmb/final_rc.tcl \
		$(NMB_PORT_VIEWS) $(NMB_PORT_VIEW_DIR)/nmb_port_clock_slow.txt $(NMB_PORT_VIEW_DIR)/nmb_port_clock_fast.txt,$(BACKEND_THREADS) $(ORFS_BACKEND_DONT_USE) $(NMB_SHIFT_SCAN_EN_FREE))

$(NMB_RESULTS)/4_cts.odb: $(NMB_RESULTS)/3_place.odb $(NMB_STAMPS)/cts.sum
	$(call orfs_backend,nmb,do-4_1_cts do-4_cts)

$(NMB_RESULTS)/5_1_grt.odb: $(NMB_RESULTS)/4_cts.odb $(NMB_STAMPS)/route.sum
	$(call orfs_backend,nmb,do-5_1_grt)

$(NMB_STAMPS)/route.sum: $(NMB_STAMPS)/cts.sum flow-always
	$(call content_stamp,$< flow/nmb/route.mk flow/nmb/global_route_pre.tcl flow/nmb/detail_place_pre.tcl flow/nmb/fastroute.tcl flow/nmb/trunk_balance.tcl flow/nmb/clock_latency.tcl flow/lib/connect_supplies.tcl \
		flow/nmb/global_route_post.tcl flow/nmb/trunk_report.tcl)

# Detailed routing of the top takes most of its run (run r14: twelve passes
# in 2 h 24 min at eight threads, from 19,679 violations to 1,360; run r19:
# 54,872 violations at 60% of the first pass, after 18 minutes at fourteen
# threads). Its thread count and number of passes are stamped apart from
# the global route, so that they can follow what else the machine runs and
# the time left. The value is the router's last pass index, so 11 gives
# twelve passes, as many as r14 had run. Run r24 was given twenty, after
# r23's last passes had taken one to three minutes each, but with one
# crowded spot left its eighth to twelfth passes took 6 to 17 minutes and
# cut only 3 to 9% each, and it was stopped in its thirteenth with 2,307
# violations left, so the top went back to twelve passes. In run r33 the
# twelve ended with 18 violations, six of them shorts by the response
# crossbar, and the last three passes took 30 to 75 seconds each, with 33,
# 18 and 18 left, so the top now gets sixteen. Any violation left is
# reported by the stage and by sign-off's routing check.
NMB_ROUTE_THREADS := 14
NMB_ROUTE_PASSES := 15

$(NMB_STAMPS)/drt.sum: $(NMB_STAMPS)/route.sum flow-always
	$(call content_stamp,$< flow/nmb/detail_route_post.tcl flow/nmb/trunk_guides.tcl,$(NMB_ROUTE_THREADS) $(NMB_ROUTE_PASSES) $(NMB_GUIDE_UPPER_HALF))

# The clock trunks get guides of their own before the detailed route
# (flow/nmb/trunk_guides.tcl).
$(NMB_RESULTS)/5_route.odb: $(NMB_RESULTS)/5_1_grt.odb $(NMB_STAMPS)/drt.sum
	$(call orfs_backend,nmb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(NMB_ROUTE_THREADS) \
		DETAILED_ROUTE_END_ITERATION=$(NMB_ROUTE_PASSES) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/nmb/trunk_guides.tcl \
		POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/nmb/detail_route_post.tcl)

# Timing ECO on the routed top
# By default the routed top gets the partition's threshold-voltage ECO
# (flow/nmb_port/eco.tcl), in a session of its own on the routed database
# with its wires extracted: the data cells of each path within 4 ps of a
# setup miss go to SLVT, and one cell of a path short of hold goes one
# flavour slower where setup has room, over up to four rounds. Each swap
# keeps the cell's layout, so placement and routing stay as they are, and
# vt_eco_apply.tcl makes the swaps into the database that the final report
# reads. What a swap cannot reach (a long wire's slew, hold inside the
# partitions) is left to sign-off's report.
$(NMB_STAMPS)/vt_eco.sum: $(NMB_STAMPS)/drt.sum flow-always
	$(call content_stamp,$< flow/nmb_port/eco.tcl flow/nmb_port/eco_apply.tcl flow/nmb_port/eco_timing.tcl flow/nmb/vt_eco_apply.tcl)

$(NMB_RESULTS)/eco_swaps.tcl: $(NMB_RESULTS)/5_route.odb $(NMB_STAMPS)/vt_eco.sum
	$(call orfs_backend,nmb,run RUN_SCRIPT=$(CURDIR)/flow/nmb_port/eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco \
		NUM_CORES=$(NMB_ROUTE_THREADS) FLOW_ODB=5_route.odb ECO_SWAPS=$@.new ECO_CELL_SETUP_ROOM=1)
	mv $@.new $@

# The swaps go into the routed database as 5_5_vt_eco.odb
$(NMB_RESULTS)/5_5_vt_eco.odb: $(NMB_RESULTS)/5_route.odb $(NMB_RESULTS)/eco_swaps.tcl
	$(call orfs_backend,nmb,run RUN_SCRIPT=$(CURDIR)/flow/nmb/vt_eco_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_eco_apply \
		FLOW_ODB=5_route.odb ECO_SWAPS=$(NMB_RESULTS)/eco_swaps.tcl ECO_ODB=5_5_vt_eco.odb)

# The repair ECO (route_eco.tcl) then repairs slew, capacitance, setup and
# hold on the extracted wires of the swapped database, with bounded
# repairs, places and routes what it changed and fills the rows again.
# It is off by default (NMB_ECO=1 runs it). On run r31's swapped database
# it kept func hold met and took the slew misses at SS from 73 to 20 and
# shift hold at the ports from 135 endpoints to 4 (run r32), but setup came
# out 14.6 ps worse, the clock slew of the leaf that it upsized rose to
# 84.9 ps, and its detailed route left 3 shorts. With it off the final
# report reads the swapped database.
$(NMB_STAMPS)/eco.sum: $(NMB_STAMPS)/vt_eco.sum flow-always
	$(call content_stamp,$< flow/nmb/route_eco.tcl flow/nmb/shift_port_hold.tcl flow/nmb/route.mk flow/nmb/global_route_pre.tcl flow/nmb/fastroute.tcl flow/nmb/detail_place_pre.tcl,$(NMB_ROUTE_THREADS) $(NMB_ROUTE_PASSES) $(NMB_ECO))

NMB_ECO ?= 0
ifeq ($(NMB_ECO),1)
$(NMB_RESULTS)/6_1_fill.odb: $(NMB_RESULTS)/5_5_vt_eco.odb $(NMB_STAMPS)/eco.sum
	$(call orfs_backend,nmb,run RUN_SCRIPT=$(CURDIR)/flow/nmb/route_eco.tcl RUN_LOG_NAME_STEM=5_6_eco \
		NUM_CORES=$(NMB_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(NMB_ROUTE_PASSES) FLOW_ODB=5_5_vt_eco.odb ECO_ODB=6_1_fill.odb)
else
$(NMB_RESULTS)/6_1_fill.odb: $(NMB_RESULTS)/5_5_vt_eco.odb $(NMB_STAMPS)/eco.sum
	cp $< $@
endif

$(NMB_RESULTS)/6_final.odb: $(NMB_RESULTS)/6_1_fill.odb
	$(call orfs_backend,nmb,do-6_1_fill.sdc do-6_final.sdc do-6_report)

# The partition's GDS goes into the top's merge; the SRAMs are left empty,
# as the platform allows for fakeram cells. By default it is the GDS of the
# views that the top was built with; NMB_PORT_GDS names another routed
# partition of the same abstract, such as one that an ECO of one footprint
# changed after the top's tree (run r20).
NMB_PORT_GDS ?= $(NMB_PORT_VIEW_DIR)/6_final.gds
$(NMB_RESULTS)/6_final.gds: $(NMB_RESULTS)/6_final.odb
	$(call orfs_backend,nmb,do-gds ADDITIONAL_GDS=$(NMB_PORT_GDS))

# Reports and checks
$(NMB_REPORTS)/floorplan_check.rpt: $(NMB_RESULTS)/2_floorplan.odb scripts/top_floorplan_check.tcl
	$(call orfs,nmb,run RUN_SCRIPT=$(CURDIR)/scripts/top_floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		FLOW_ODB=2_floorplan.odb CHECK_REPORT=$@.new)
	mv $@.new $@

$(NMB_REPORTS)/placed_timing.rpt: $(NMB_RESULTS)/3_place.odb flow/lib/report_placed.tcl
	$(call orfs,nmb,run RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing \
		FLOW_ODB=3_place.odb TIMING_REPORT=$@)

$(NMB_REPORTS)/placement_check.rpt: $(NMB_RESULTS)/3_place.odb scripts/top_floorplan_check.tcl
	$(call orfs,nmb,run RUN_SCRIPT=$(CURDIR)/scripts/top_floorplan_check.tcl RUN_LOG_NAME_STEM=placement_check \
		FLOW_ODB=3_place.odb CHECK_REPORT=$@.new)
	mv $@.new $@

$(NMB_REPORTS)/m6_cut_load.rpt: $(NMB_RESULTS)/3_place.odb scripts/m6_cut_load.tcl
	$(call orfs,nmb,run RUN_SCRIPT=$(CURDIR)/scripts/m6_cut_load.tcl RUN_LOG_NAME_STEM=m6_cut_load \
		FLOW_ODB=3_place.odb CUT_REPORT=$@.new)
	mv $@.new $@

# Flat timing
# Each level gives a netlist and a SPEF, and sta links them flat. A level is
# read from a placed or clock-tree database, with parasitics estimated from
# placement, or from its routed netlist and extracted SPEF. FLAT_STAGE=final
# takes both levels routed, and NMB_FLAT_FROM and NMB_PORT_FLAT_FROM pick a
# stage per level (3_place, 4_cts or 6_final). Clocks are ideal in flat
# timing while either level is still placed only, and always propagated in
# the skew reports.
FLAT_STAGE ?= place
ifeq ($(FLAT_STAGE),final)
NMB_FLAT_FROM ?= 6_final
NMB_PORT_FLAT_FROM ?= 6_final
else
NMB_FLAT_FROM ?= 3_place
NMB_PORT_FLAT_FROM ?= 3_place
endif
FLAT_CLOCKS ?= $(if $(filter 3_%,$(NMB_FLAT_FROM) $(NMB_PORT_FLAT_FROM)),ideal,propagated)
NMB_FLAT_RUN := $(NMB_FLAT)/$(NMB_FLAT_FROM)-$(NMB_PORT_FLAT_FROM)
FLAT_INPUTS := $(addprefix $(NMB_FLAT_RUN)/,nmb.v nmb.spef nmb_port.v nmb_port.spef)
FLAT_CORNERS := slow fast typical
FLAT_MODES := func shift
# Each session times one corner with one thread, so make -j4 keeps to four.
FLAT_THREADS ?= 1

.PHONY: nmb-lane-skew nmb-clock-skew

nmb-flat: $(NMB_FLAT_RUN)/flat_timing.rpt
nmb-lane-skew: $(NMB_FLAT_RUN)/lane_skew.rpt
nmb-clock-skew: $(NMB_FLAT_RUN)/clock_skew.rpt

# $(call flat_level,LEVEL,STAGE): the level's netlist and SPEF in the run folder
define flat_level
ifeq ($(2),6_final)
$$(NMB_FLAT_RUN)/$(1).v: $$(call orfs_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	ln -sf $$< $$@

$$(NMB_FLAT_RUN)/$(1).spef: $$(call orfs_results,$(1))/6_final.spef
	@mkdir -p $$(@D)
	ln -sf $$< $$@
else
$$(NMB_FLAT_RUN)/$(1).v $$(NMB_FLAT_RUN)/$(1).spef &: $$(call orfs_results,$(1))/$(2).odb flow/nmb/placed_netlist.tcl
	$$(call orfs,$(1),run RUN_SCRIPT=$$(CURDIR)/flow/nmb/placed_netlist.tcl RUN_LOG_NAME_STEM=flat_netlist \
		NUM_CORES=$$(FLAT_THREADS) FLOW_ODB=$(2).odb NETLIST=$$(NMB_FLAT_RUN)/$(1).v SPEF=$$(NMB_FLAT_RUN)/$(1).spef)
endif
endef
$(eval $(call flat_level,nmb,$(NMB_FLAT_FROM)))
$(eval $(call flat_level,nmb_port,$(NMB_PORT_FLAT_FROM)))

# The routed top's nets joined by abutment, listed after its detailed route
NMB_FLAT_ABUTTED := $(if $(filter 6_final,$(NMB_FLAT_FROM)),$(NMB_REPORTS)/5_route_unrouted.rpt)

# The partition's wires on those nets, renamed to the top's nets
ifneq ($(NMB_FLAT_ABUTTED),)
FLAT_INPUTS += $(NMB_FLAT_RUN)/nmb_abutted.spef

$(NMB_FLAT_RUN)/nmb_abutted.spef: $(NMB_FLAT_ABUTTED) $(addprefix $(NMB_FLAT_RUN)/,nmb.v nmb_port.v nmb_port.spef) \
		scripts/flat_abutted_spef.py scripts/abutted_port_buffers.py
	python3 scripts/flat_abutted_spef.py $(wordlist 1,4,$^) $@.new
	mv $@.new $@
endif

# $(call flat_sta,SCRIPT,MODE,CORNER,VARIABLE=VALUE ...)
flat_sta = $(call orfs,nmb,run OPENROAD_CMD='sta -no_init -exit -threads $(FLAT_THREADS)' \
	RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2)_$(3) FLAT_ABUTTED=$(NMB_FLAT_ABUTTED) \
	FLAT_DIR=$(NMB_FLAT_RUN) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(CURDIR)/constraints/nmb.$(2).sdc \
	FLAT_LABEL='Top from $(NMB_FLAT_FROM) and partition from $(NMB_PORT_FLAT_FROM)' $(4))

# One report per mode and corner, each written beside the run and renamed
# only when its check passes, then one file for all of them.
$(NMB_FLAT_RUN)/flat_timing.%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(NMB_SDC)
	$(call flat_sta,flat_timing,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),FLAT_CLOCKS=$(FLAT_CLOCKS) TIMING_REPORT=$@.new)
	mv $@.new $@

$(NMB_FLAT_RUN)/lane_skew.%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/lane_skew.tcl constraints/nmb.func.sdc
	$(call flat_sta,lane_skew,func,$*,FLAT_CLOCKS=propagated LANE_REPORT=$@.new LANE_TABLE=$(@D)/lane_skew_bits.$*.rpt)
	mv $@.new $@

$(NMB_FLAT_RUN)/clock_skew.%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_skew.tcl constraints/nmb.func.sdc
	$(call flat_sta,clock_skew,func,$*,FLAT_CLOCKS=propagated CLOCK_REPORT=$@.new)
	mv $@.new $@

$(NMB_FLAT_RUN)/flat_timing.rpt: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(NMB_FLAT_RUN)/flat_timing.$(mode).$(corner).rpt))
	cat $^ > $@

$(NMB_FLAT_RUN)/lane_skew.rpt: $(foreach corner,$(FLAT_CORNERS),$(NMB_FLAT_RUN)/lane_skew.$(corner).rpt)
	cat $^ > $@
	cat $(foreach corner,$(FLAT_CORNERS),$(@D)/lane_skew_bits.$(corner).rpt) > $(@D)/lane_skew_bits.rpt

$(NMB_FLAT_RUN)/clock_skew.rpt: $(foreach corner,$(FLAT_CORNERS),$(NMB_FLAT_RUN)/clock_skew.$(corner).rpt)
	cat $^ > $@

# CI
# CI does not place the partition, so the top is synthesized with nmb_port as
# a black box taken from its RTL, and the early sign-off reads that netlist.
# The black box keeps ROB_DEPTH as an instance parameter, which the timer's
# Verilog reader refuses. The top uses the default, so the parameter is
# dropped from the netlist.
NMB_CI := $(ORFS_WORK)/results/asap7/nmb/ci

nmb-ci:
	$(call orfs,nmb,do-yosys-canonicalize do-yosys FLOW_VARIANT=ci PORT_LIBS= SYNTH_BLACKBOXES=nmb_port DONT_USE_CELLS='$(NMB_SYNTH_DONT_USE)' \
		VERILOG_FILES='$(abspath $(NMB_RTL) $(wildcard rtl/port/*.sv))')
	yosys -q -p 'read_verilog $(NMB_CI)/1_2_yosys.v; setparam -unset ROB_DEPTH t:nmb_port; write_verilog -noattr $(NMB_CI)/nmb.v'
	signoff run signoff/nmb.toml --early $(NMB_CI)/nmb.v

nmb-clean:
	rm -rf $(NMB_RESULTS) $(NMB_REPORTS) $(NMB_STAMPS) $(NMB_FLAT) \
		$(call orfs_logs,nmb) $(ORFS_WORK)/objects/asap7/nmb
