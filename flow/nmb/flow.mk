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

.PHONY: nmb-synth nmb-floorplan nmb-place nmb-grt nmb-flat nmb-ci nmb-clean

nmb-synth: $(NMB_RESULTS)/1_synth.odb
nmb-floorplan: $(NMB_RESULTS)/2_floorplan.odb $(NMB_REPORTS)/floorplan_check.rpt
nmb-place: $(NMB_REPORTS)/placed_timing.rpt $(NMB_REPORTS)/placement_check.rpt
nmb-grt: $(NMB_REPORTS)/m6_cut_load.rpt
nmb-flat: $(NMB_REPORTS)/flat_timing.rpt

# Stamps
$(NMB_STAMPS)/synth.sum: flow-always $(NMB_PORT_VIEW_DIR)/nmb_port.lef
	$(call content_stamp,$(NMB_RTL) $(NMB_SDC) $(NMB_CONFIG) $(NMB_PORT_VIEWS),$(NMB_RTL) $(NMB_SYNTH_DONT_USE) $(FLOW_THREADS) $(FLOW_HOME))

$(NMB_STAMPS)/floorplan.sum: $(NMB_STAMPS)/synth.sum flow-always
	$(call content_stamp,$< flow/nmb/floorplan.tcl flow/nmb/pdn.tcl flow/nmb/fastroute.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_insert.tcl)

$(NMB_STAMPS)/gp.sum: $(NMB_STAMPS)/floorplan.sum flow-always
	$(call content_stamp,$<)

$(NMB_STAMPS)/place.sum: $(NMB_STAMPS)/gp.sum flow-always
	$(call content_stamp,$< flow/lib/place_repair.tcl)

# Stages
$(NMB_RESULTS)/1_synth.odb: $(NMB_STAMPS)/synth.sum
	$(call orfs,nmb,do-yosys-canonicalize do-yosys do-1_synth DONT_USE_CELLS='$(NMB_SYNTH_DONT_USE)')

$(NMB_RESULTS)/2_floorplan.odb: $(NMB_RESULTS)/1_synth.odb $(NMB_STAMPS)/floorplan.sum
	$(call orfs,nmb,do-floorplan)

$(NMB_RESULTS)/3_3_place_gp.odb: $(NMB_RESULTS)/2_floorplan.odb $(NMB_STAMPS)/gp.sum
	$(call orfs,nmb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(NMB_RESULTS)/3_place.odb: $(NMB_RESULTS)/3_3_place_gp.odb $(NMB_STAMPS)/place.sum
	$(call orfs,nmb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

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
# Each level writes its placed netlist and estimated parasitics in its own
# session, one SPEF per corner (nmb_slow.spef and so on). The flat run reads
# them in sta, which links Verilog without a technology.
$(NMB_FLAT)/nmb.v: $(NMB_RESULTS)/3_place.odb flow/nmb/placed_netlist.tcl
	$(call orfs,nmb,run RUN_SCRIPT=$(CURDIR)/flow/nmb/placed_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
		FLOW_ODB=3_place.odb NETLIST=$@ SPEF=$(NMB_FLAT)/nmb.spef)

$(NMB_FLAT)/nmb_port.v: $(call orfs_results,nmb_port)/3_place.odb flow/nmb/placed_netlist.tcl
	$(call orfs,nmb_port,run RUN_SCRIPT=$(CURDIR)/flow/nmb/placed_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
		FLOW_ODB=3_place.odb NETLIST=$@ SPEF=$(NMB_FLAT)/nmb_port.spef)

$(NMB_REPORTS)/flat_timing.rpt: $(NMB_FLAT)/nmb.v $(NMB_FLAT)/nmb_port.v scripts/flat_timing.tcl $(NMB_SDC)
	$(call orfs,nmb,run OPENROAD_CMD='sta -no_init -exit' RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing \
		FLAT_DIR=$(NMB_FLAT) TIMING_REPORT=$@.new)
	mv $@.new $@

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
