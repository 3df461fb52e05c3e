# Band partition, hardened once and placed eight times at the top
BAND_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(BAND_FLOW)/..)

export DESIGN_NAME = brc_band
export DESIGN_NICKNAME = brc_band
export PLATFORM = asap7

# Netlist and constraints, both overridden by the project's Makefile
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/brc_band/synth/brc_band.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/brc_band.flow.sdc

# Libraries
# LVT comes first, so that flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets this list after us, so it is overridden here.
# DFFHQx4 has no scan twin, and scan flops come only from the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
export PRE_FLOORPLAN_TCL = $(BAND_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(BAND_FLOW)/pins.tcl
export PDN_TCL = $(BAND_FLOW)/pdn.tcl
export STRAP_PITCH = 2.88
export STRAP_OFFSET = 1.44

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Core inputs, whose registers stand within 5 um of their pins
export PORT_REGISTER_INPUTS = algn_* cfg_* lo_* core_rst_n
export PORT_REGISTER_REACH = 5
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export SCAN_CHAINS = 8
# First stages of the synchronizers, which no lockup latch may follow
export SCAN_SYNC_FIRST_STAGES = u_elastic_buf.u_sync_*.stage1*
export SKIP_REPORT_METRICS = 1

# Spare cells, made after global placement and before the scan stitch
export SPARE_CLUSTERS = $(BAND_FLOW)/spares.tcl
# The constraints' fanout limit, which every spare tie net keeps to
export SPARE_TIE_FANOUT = 24
