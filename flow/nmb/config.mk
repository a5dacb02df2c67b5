# Top nmb on ASAP7

NMB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(NMB_ROOT)/flow/nmb
FLOW_LIB := $(NMB_ROOT)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = nmb
export DESIGN_NICKNAME = nmb

export VERILOG_FILES ?= $(sort $(wildcard $(NMB_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(NMB_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(NMB_ROOT)/constraints/nmb.func.sdc
export NMB_SDC = $(SDC_FILE)

# Partition and SRAM views
# The partition's views come from its own run in the same work area. Its RTL
# is not read here, so synthesis keeps nmb_port as a black box.
export PORT_VIEWS ?= $(WORK_HOME)/results/asap7/nmb_port/base
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PORT_LIBS ?= $(PORT_VIEWS)/nmb_port_slow.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_VIEWS)/nmb_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PORT_LIBS)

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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/nmb_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/nmb_port_fast.lib

# Outline
# Width: 2 x 10.032 um margins + 4 x 96.024 um partitions + 3 x 8.04 um
# channels = 428.28 um. The column pitch of 104.064 um is a whole number of
# M5 pitches, so every partition's pins land on the top's M5 tracks.
# Height: 2 x 74.52 um partitions + 56.16 um band (42 um macros and a
# 7.08 um strip on either side) = 205.20 um, a whole number of rows. The
# outline is 87,883 um2, inside the die-area goal of 86,700 to 88,000 um2.
# Run r26's outline of 87,420 um2 (6.54 um strips) left the placed top at
# 50.3%, under the 52% target's floor of 50.5%, so runs r27 to r29 had
# 6.0 um strips. Since then scan insertion, hold cells and the global
# route's repair have added cells, and routed run r29 filled 53.8% of that
# outline (cells, taps and SRAMs, 15,852 um2, over 29,481 um2 of core less
# the partitions), over the 53.5% ceiling. Two more rows in each strip give
# about 52.1% for the same cells. The core rows stop one row short of the
# north and south edges, where the partitions sit, so that no rail lies on
# the die edge.
export DIE_AREA = 0 0 428.28 205.20
export CORE_AREA = 0 0.27 428.28 204.93
export PORT_MARGIN = 10.032
export PORT_CHANNEL = 8.04
export SRAM_BAND_GAP = 7.08
export SRAM_CHANNEL = 12.0

# Pins, macros, regions and power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# The strips between the macros and the partition rows have rows, which
# stop two rows short of the macros and the partitions. In run r25 they had
# none, and the band's logic crowded the 12 um macro channels.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
# The flow clears its own variables outside their stages, so the band
# channels' script after global placement reads the halo under this name.
export NMB_CHANNEL_HALO = $(MACRO_ROWS_HALO_X)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl

# Scan
# The top's own three chains use scan_in[58:56] and scan_out[58:56]; the
# lower 56 pass through the partitions.
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_insert.tcl
export SCAN_CHAINS = 3
export SCAN_CHAIN_LIMIT = 1200
export SCAN_FIRST_PORT = 56
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_post.tcl
# Which cells band_channels.tcl deals onto the band channels after global
# placement: none, banks (each bank's own cells onto the channels of its
# macros, and each column's taps on the banks' buses onto the channels of
# its own column), or 'banks crossbar' (also each port's response cone onto
# its column's channels). With each bank's bus one eight-port AND-OR,
# dealing drew every port's words into the bank's channels (runs r17 and
# r19). With the column taps (run r20) the first global route of the placed
# top left 7,274 gcells over capacity with 'banks crossbar' and 568 with
# none, so global placement places the band.
export NMB_BAND_CHANNELS ?= none

# Placement
# Global placement pads each cell by one site a side, at a target density of
# 0.65. With no padding at 0.55 (run r24), the placement repair's buffers
# were legalized into the bottom of bank 2's first channel, whose rows were
# then 95% full (171.7 um2 of cells in x = 237.4 to 249.5 um, y = 79 to
# 100 um), and the detailed route did not converge there. Trials of the
# global placement alone on r24's floorplan (own probes of the legalized
# placement): one site at 0.65 converged and left 121.7 um2 there, with no
# band channel bin over 69%; one site at 0.70 and two at 0.80 converged with
# 123.5 and 122.0 um2; two sites at 0.70 and 0.75 diverged (GPL-0324, the
# placer went back to a snapshot with 25% overflow). The placement repair
# ended at +1.6 ps. Those trials freed the hold buffers, as the tree stage
# does; the flow's placement bars every xp cell, and in run r25 its repair
# buffered differently and left 162.1 um2 in the square.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY = 0.65
# Timing-driven global placement diverged (GPL-0305) with the partition's
# new timing views: the overflow stayed near 1.0 while the density penalty
# grew to 1e32, where run r05 had converged with the same settings. The
# cause was not found, so placement is not timing driven, and timing is
# repaired after it.
export GPL_TIMING_DRIVEN = 0
# The routability mode cannot help the band, whose congestion comes from
# the bank and crossbar buses (run r14), and it diverged (GPL-0305) in both
# runs of this version of the top that used it: inflation grew with the
# overflow, which stayed near 2,000. Placement is wirelength driven, and
# the band channels' script (band_channels.tcl) gives the band its
# structure after it.
export GPL_ROUTABILITY_DRIVEN = 0
# The pass-through wires cross the partition rows, and global placement
# leaves their repeaters over the partitions, up to 48 um across and 75 um
# along a partition from the nearest row. The limit is in microns. The flow
# clears DETAIL_PLACEMENT_ARGS outside placement, so the tree and global
# route hooks read the same limits from NMB_DISPLACEMENT_LIMITS (the tree
# hook of run r10 legalized with the default of 100 rows).
export NMB_DISPLACEMENT_LIMITS = -max_displacement {1000 250}
export DETAIL_PLACEMENT_ARGS = $(NMB_DISPLACEMENT_LIMITS)
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place_pre.tcl
export SKIP_REPORT_METRICS = 1
# The M6 regions of fastroute.tcl last only for the session that sets them,
# so the global route reads it again (global placement too, for its
# routability mode, which is off).
export PRE_GLOBAL_PLACE_TCL = $(FASTROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)
