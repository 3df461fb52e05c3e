# Top level: eight placed partitions, four SRAMs and the center logic
TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(TOP_FLOW)/..)

export DESIGN_NAME = brc_top
export DESIGN_NICKNAME = brc_top
export PLATFORM = asap7

# Netlist and constraints, both overridden by the project's Makefile
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/brc_top/synth/brc_top.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/brc_top.flow.sdc

# Partition views and SRAMs
# The SRAM has one typical view, which stands in at both corners.
export PARTITION_VIEWS ?= $(FLOW_DIR)/../build/brc_band/final
export PARTITION_MASTER = brc_band
export SRAM_MASTER = fakeregfile_64x64
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/brc_band.lef $(SRAM_LEF)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Libraries
# LVT comes first, so that flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/brc_band_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/brc_band_fast.lib $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/brc_band_typical.lib $(SRAM_LIB)

# The platform sets this list after us, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export STRAP_PITCH = 2.88
export STRAP_OFFSET = 1.44

# Rows reach the partitions' sides, so that the channels keep their rows,
# and stop one row short of their north and south edges, where the
# partitions' own rails lie.
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 0.27

# Routing layers: M6 east-west over the partitions, M7 north-south drops
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export SCAN_CHAINS = 8
# First stages of the synchronizers, which no lockup latch may follow
export SCAN_SYNC_FIRST_STAGES = u_out_fifo.u_*_sync.stage1*
export SKIP_REPORT_METRICS = 1

# Spare cells, made after global placement and before the scan stitch
export SPARE_CLUSTERS = $(TOP_FLOW)/spares.tcl
# The constraints' fanout limit, which every spare tie net keeps to
export SPARE_TIE_FANOUT = 24
