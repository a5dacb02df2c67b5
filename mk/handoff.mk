# Hand-off views of each level, gathered from its routed run into
# build/handoff/<level>/ with their checksums: GDS, abstract LEF, a Liberty
# model and a SPEF file for each corner, the netlist and the func and shift
# SDC. The files are copied, so a hand-off folder stays as it was made.
# ASAP7 has one set of extraction rules, so the three SPEF files of a level
# are the same extraction under the names of the corners.

HANDOFF := $(CURDIR)/build/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 2

.PHONY: nmb_port-handoff nmb-handoff nmb-views nmb-lef-check nmb-model-check handoff-check handoff
handoff: nmb_port-handoff nmb-handoff handoff-check

nmb_port-handoff: $(HANDOFF)/nmb_port/SHA256SUMS
$(HANDOFF)/nmb_port/SHA256SUMS: $(NMB_PORT_RESULTS)/6_final.gds $(NMB_PORT_RESULTS)/nmb_port.lef $(NMB_PORT_SDC)
	rm -rf $(HANDOFF)/nmb_port
	mkdir -p $(HANDOFF)/nmb_port
	cp $(NMB_PORT_RESULTS)/6_final.gds $(HANDOFF)/nmb_port/nmb_port.gds
	cp $(NMB_PORT_RESULTS)/6_final.v $(HANDOFF)/nmb_port/nmb_port.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(NMB_PORT_RESULTS)/6_final.spef $(HANDOFF)/nmb_port/nmb_port_$(corner).spef &&) true
	cp $(NMB_PORT_RESULTS)/nmb_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(NMB_PORT_RESULTS)/nmb_port_$(corner).lib) $(HANDOFF)/nmb_port/
	cp constraints/nmb_port.func.sdc constraints/nmb_port.shift.sdc $(HANDOFF)/nmb_port/
	cd $(HANDOFF)/nmb_port && sha256sum * > SHA256SUMS && cat SHA256SUMS

# Views of the top
# The abstract and the Liberty models are written from the routed top, each
# model in a session of its own corner (flow/nmb/views.tcl). They follow the
# top's stamps through its routing, their own scripts, and the partition's
# views, which its abstract's rule writes together.
NMB_VIEWS := $(NMB_RESULTS)/nmb.lef $(foreach corner,$(HANDOFF_CORNERS),$(NMB_RESULTS)/nmb_$(corner).lib)
nmb-views: $(NMB_VIEWS)

$(NMB_STAMPS)/views.sum: $(NMB_STAMPS)/eco.sum flow-always
	$(call content_stamp,$< flow/nmb/views.tcl flow/nmb/abstract.tcl)

$(NMB_RESULTS)/nmb.lef: $(NMB_RESULTS)/6_final.odb $(NMB_STAMPS)/views.sum
	$(call orfs_backend,nmb,run RUN_SCRIPT=$(CURDIR)/flow/nmb/abstract.tcl RUN_LOG_NAME_STEM=abstract NUM_CORES=$(HANDOFF_THREADS))

$(NMB_RESULTS)/nmb_%.lib: $(NMB_RESULTS)/6_final.odb $(NMB_RESULTS)/6_final.spef $(NMB_STAMPS)/views.sum $(NMB_PORT_VIEW_DIR)/nmb_port.lef
	$(call orfs_backend,nmb,run RUN_SCRIPT=$(CURDIR)/flow/nmb/views.tcl RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* \
		NUM_CORES=$(HANDOFF_THREADS))

nmb-handoff: $(HANDOFF)/nmb/SHA256SUMS
$(HANDOFF)/nmb/SHA256SUMS: $(NMB_RESULTS)/6_final.gds $(NMB_VIEWS) $(NMB_SDC)
	rm -rf $(HANDOFF)/nmb
	mkdir -p $(HANDOFF)/nmb
	cp $(NMB_RESULTS)/6_final.gds $(HANDOFF)/nmb/nmb.gds
	cp $(NMB_RESULTS)/6_final.v $(HANDOFF)/nmb/nmb.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(NMB_RESULTS)/6_final.spef $(HANDOFF)/nmb/nmb_$(corner).spef &&) true
	cp $(NMB_VIEWS) $(HANDOFF)/nmb/
	cp constraints/nmb.func.sdc constraints/nmb.shift.sdc $(HANDOFF)/nmb/
	cd $(HANDOFF)/nmb && sha256sum * > SHA256SUMS && cat SHA256SUMS

# Checks of the top's views
# The LEF check holds the abstract to the GDS. The model check times the
# hand-off netlists and SPEF files of both levels flat at each corner and
# compares every arc of that corner's model with them.
handoff-check: nmb-lef-check nmb-model-check
nmb-lef-check: $(HANDOFF_CHECKS)/nmb_lef.rpt
nmb-model-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/nmb_model_$(corner).rpt)

$(HANDOFF_CHECKS)/nmb_lef.rpt: $(HANDOFF)/nmb/SHA256SUMS scripts/lef_check.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/lef_check.py $(HANDOFF)/nmb/nmb.lef $(HANDOFF)/nmb/nmb.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ]
	mv $@.new $@

# The flat timer names the typical corner in full.
$(HANDOFF_CHECKS)/nmb_model_%.rpt: $(HANDOFF)/nmb/SHA256SUMS $(HANDOFF)/nmb_port/SHA256SUMS \
		scripts/model_check.tcl scripts/flat_timing.tcl constraints/nmb.func.sdc
	@mkdir -p $(HANDOFF_CHECKS)/flat_$*
	ln -sf $(HANDOFF)/nmb/nmb.v $(HANDOFF_CHECKS)/flat_$*/nmb.v
	ln -sf $(HANDOFF)/nmb/nmb_$*.spef $(HANDOFF_CHECKS)/flat_$*/nmb.spef
	ln -sf $(HANDOFF)/nmb_port/nmb_port.v $(HANDOFF_CHECKS)/flat_$*/nmb_port.v
	ln -sf $(HANDOFF)/nmb_port/nmb_port_$*.spef $(HANDOFF_CHECKS)/flat_$*/nmb_port.spef
	python3 scripts/flat_abutted_spef.py $(NMB_REPORTS)/5_route_unrouted.rpt $(HANDOFF_CHECKS)/flat_$*/nmb.v \
		$(HANDOFF_CHECKS)/flat_$*/nmb_port.v $(HANDOFF_CHECKS)/flat_$*/nmb_port.spef $(HANDOFF_CHECKS)/flat_$*/nmb_abutted.spef
	$(call orfs,nmb,run OPENROAD_CMD='sta -no_init -exit -threads $(HANDOFF_THREADS)' \
		RUN_SCRIPT=$(CURDIR)/scripts/model_check.tcl RUN_LOG_NAME_STEM=model_check_$* \
		FLAT_DIR=$(HANDOFF_CHECKS)/flat_$* FLAT_MODE=func FLAT_CORNER=$(if $(filter typ,$*),typical,$*) \
		FLAT_SDC=$(CURDIR)/constraints/nmb.func.sdc FLAT_CLOCKS=propagated FLAT_ABUTTED=$(NMB_REPORTS)/5_route_unrouted.rpt \
		FLAT_LABEL='Hand-off netlists and SPEF files of both levels' MODEL=$(HANDOFF)/nmb/nmb_$*.lib MODEL_REPORT=$@.new)
	mv $@.new $@
