# Port partition nmb_port on ASAP7

NMB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(NMB_ROOT)/flow/nmb_port
FLOW_LIB := $(NMB_ROOT)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = nmb_port
export DESIGN_NICKNAME = nmb_port

export VERILOG_FILES ?= $(sort $(wildcard $(NMB_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(NMB_ROOT)/rtl/port/*.sv))
export SDC_FILE = $(NMB_ROOT)/constraints/nmb_port.func.sdc
export NMB_SDC = $(SDC_FILE)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair and timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Outline
# The width is the top's column pitch, (428 - 2 x 10 - 3 x 8) / 4 = 96 um,
# widened by 24 nm so that the middle of the inner edge, where core_clk
# enters, falls on an M5 track (0.012 + k x 0.048 um).
# The height comes from the first synthesis at 58% cells over core:
#   synthesized cells           3,404.7 um2 (20,265 cells, 7,332 flops)
#   scan twins for the flops    + 7,332 x 0.0729 = 534.5 um2 (SDFHx1 against DFFHQNx1)
#   cells after scan            3,939.2 um2
#   core at 58%                 6,791.7 um2
#   core width                  1,738 sites of 0.054 = 93.852 um (1.08 um margins)
#   core height                 6,791.7 / 93.852 = 72.37 um, so 268 rows of 0.27 = 72.36 um
#   die height                  72.36 + 2 x 1.08 = 74.52 um
export DIE_AREA = 0 0 96.024 74.52
export CORE_AREA = 1.08 1.08 94.944 73.44

# Pins and power grid
# The M5 straps are set here because the pin placement keeps the pins off them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 0.3

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_insert.tcl
export SCAN_CHAINS = 7
export SCAN_CHAIN_LIMIT = 1200

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/place_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_repair.tcl
# The detailed placement optimizer ignores regions and moved capture flops out
# of their band (DPL-0008), so it stays off.
export ENABLE_DPO = 0
export SKIP_REPORT_METRICS = 1
