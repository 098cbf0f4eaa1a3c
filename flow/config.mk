export DESIGN_NAME     = cbe
export DESIGN_NICKNAME = cbe
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# The netlist comes from the synthesis step and is only copied into the flow
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)../build/synth/cbe.v
export SDC_FILE            ?= $(FLOW_DIR)../constraints/cbe_flow.sdc

export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Setup at SS and hold at FF as well. The SRAM has a typical view only, which serves both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit gives M8 and M9 no resistance. This file adds sign-off's, so that the flow's drop analysis agrees.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)rc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)outline.tcl
# Outline frozen at RTL freeze. outline.tcl sizes the core from the synthesized cells (5,034.0 um2), the scan swap
# (592.5 um2), taps (85.7 um2) and SRAMs (7,022.4 um2) at 53%, which gave a core of 24,008 um2, but port buffering and
# the placer's own sizing then took global placement to 54.1%. The core is therefore sized from the area measured
# after global placement with scan flops (12,996 um2) at 53%. The supply feed points of the sign-off configuration
# follow this outline.
export DIE_AREA  = 0 0 324.000 81.000
export CORE_AREA = 2.160 2.160 321.840 78.840
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)scan_swap.tcl

# PLACEMENT
# The lanes and the free cells fill about 30% of their area and the control region 60%. A target of 0.5
# leaves the lane logic room for the hold buffers to come without spreading it thin.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)post_global_place.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)release_regions.tcl

# Every port gets a buffer at the resizer stage, after the region guides are released, so the buffers stay by
# their pins. Sign-off wants one wherever a port meets logic, and 38 ports do (the input tracking and the
# reset-gated handshake outputs).
export DONT_BUFFER_PORTS = 0

# ROUTING
# Signals and clocks on M2 to M7, with M8 and M9 left to the supply mesh
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
# The trunk and taps come from cts.tcl and the leaf trees from the builder, with skew bounded at the 30 ps that
# sign-off allows at port registers (the tree builder's arguments are set with the tools). Timing is repaired once
# the constraints have been read again over the built tree, at both corners.
export PRE_CTS_TCL            = $(FLOW_DIR)cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC              ?= $(SDC_FILE)
export MBIST_SDC             ?= $(FLOW_DIR)../constraints/cbe_mbist.sdc
# Hold is padded to 20 ps on estimated wires, because the routed wires take about 10 ps of it back at the port
# registers and SRAM inputs.
export HOLD_SLACK_MARGIN      = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_grt.tcl

# FINISH
# The SRAM model has no layout, so the merge keeps its abstract empty
export GDS_ALLOW_EMPTY = fakeram.*
