# Hand-off views of each level, gathered from its routed run into
# build/handoff/<level>/: GDS, netlist, extracted SPEF and the func and shift
# SDC, and for the partition its abstract LEF and its Liberty view of each
# corner. The files are copied, so a hand-off folder stays as it was made.

HANDOFF := $(CURDIR)/build/handoff

.PHONY: nmb_port-handoff nmb-handoff handoff
handoff: nmb_port-handoff nmb-handoff

nmb_port-handoff: $(NMB_PORT_RESULTS)/6_final.gds $(NMB_PORT_RESULTS)/nmb_port.lef
	@mkdir -p $(HANDOFF)/nmb_port
	cp $(NMB_PORT_RESULTS)/6_final.gds $(HANDOFF)/nmb_port/nmb_port.gds
	cp $(NMB_PORT_RESULTS)/6_final.v $(HANDOFF)/nmb_port/nmb_port.v
	cp $(NMB_PORT_RESULTS)/6_final.spef $(HANDOFF)/nmb_port/nmb_port.spef
	cp $(NMB_PORT_RESULTS)/nmb_port.lef $(NMB_PORT_RESULTS)/nmb_port_slow.lib \
		$(NMB_PORT_RESULTS)/nmb_port_typ.lib $(NMB_PORT_RESULTS)/nmb_port_fast.lib $(HANDOFF)/nmb_port/
	cp constraints/nmb_port.func.sdc constraints/nmb_port.shift.sdc $(HANDOFF)/nmb_port/
	cd $(HANDOFF)/nmb_port && sha256sum * > SHA256SUMS && cat SHA256SUMS

nmb-handoff: $(NMB_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)/nmb
	cp $(NMB_RESULTS)/6_final.gds $(HANDOFF)/nmb/nmb.gds
	cp $(NMB_RESULTS)/6_final.v $(HANDOFF)/nmb/nmb.v
	cp $(NMB_RESULTS)/6_final.spef $(HANDOFF)/nmb/nmb.spef
	cp constraints/nmb.func.sdc constraints/nmb.shift.sdc $(HANDOFF)/nmb/
	cd $(HANDOFF)/nmb && sha256sum * > SHA256SUMS && cat SHA256SUMS
