# Scan shift (flush) simulation of the final netlists

SCAN_FLUSH_SAVED_GOAL := $(.DEFAULT_GOAL)

NMB_PORT_SCAN_NETLIST ?= build/orfs/results/asap7/nmb_port/base/6_final.v
NMB_SCAN_NETLIST ?= build/orfs/results/asap7/nmb/base/6_final.v
SCAN_FLUSH_OUT ?= build/scan_flush

.PHONY: nmb_port-scan-flush nmb-scan-flush
nmb_port-scan-flush:
	scripts/scan_flush.sh --level nmb_port --netlist $(NMB_PORT_SCAN_NETLIST) --out $(SCAN_FLUSH_OUT)/nmb_port

nmb-scan-flush:
	scripts/scan_flush.sh --level nmb --netlist $(NMB_SCAN_NETLIST) --port-netlist $(NMB_PORT_SCAN_NETLIST) \
		--out $(SCAN_FLUSH_OUT)/nmb

.DEFAULT_GOAL := $(SCAN_FLUSH_SAVED_GOAL)
