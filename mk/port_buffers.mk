# Port buffers of the top behind abutment: every top port that is a partition
# pin must reach the partition's own buffer and nothing else

PORT_BUFFERS_REPORT := $(NMB_REPORTS)/abutted_port_buffers.rpt

# Exempted ports
# The clocks, the test controls that func mode holds at 0, and the AHB inputs
# that the register map never reads (unread_input in signoff/nmb.toml).
PORT_BUFFERS_CLOCKS := core_clk fab_clk noc_clk test_clk $(foreach port,0 1 2 3 4 5 6 7,rx_fclk$(port))
PORT_BUFFERS_CONSTANTS := test_mode scan_en
PORT_BUFFERS_UNREAD := ahb_haddr[0] ahb_haddr[1] ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_htrans[0] \
	$(foreach bit,11 12 13 14 15 27 28 29 30 31,ahb_hwdata[$(bit)])
PORT_BUFFERS_EXEMPT := $(PORT_BUFFERS_CLOCKS) $(PORT_BUFFERS_CONSTANTS) $(PORT_BUFFERS_UNREAD)

# The netlists are read as they stand and are not prerequisites, so that the
# check never starts a layout run. A missing netlist fails the check.
.PHONY: abutted-port-buffers
abutted-port-buffers: scripts/abutted_port_buffers.py
	@mkdir -p $(dir $(PORT_BUFFERS_REPORT))
	python3 scripts/abutted_port_buffers.py $(NMB_RESULTS)/6_final.v $(NMB_PORT_RESULTS)/6_final.v \
		--exempt $(foreach port,$(PORT_BUFFERS_EXEMPT),'$(port)') > $(PORT_BUFFERS_REPORT).new; \
		status=$$?; cat $(PORT_BUFFERS_REPORT).new; mv $(PORT_BUFFERS_REPORT).new $(PORT_BUFFERS_REPORT); exit $$status
