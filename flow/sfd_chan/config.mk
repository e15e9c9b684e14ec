# Channel partition sfd_chan, hardened once and placed four times in sfd_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
CHAN_SCRIPTS := $(FLOW_SCRIPTS)/sfd_chan

export DESIGN_NAME = sfd_chan
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfd_chan/sfd_chan.sdc
export SFD_SDC = $(SDC_FILE)

# Floorplan
# The outline, SRAM placement, halos and pins come from flow/floorplan/chan_floorplan.py.
export FLOORPLAN_DEF = $(WORK_HOME)/floorplan/sfd_chan.def
export FLOORPLAN_UTILIZATION = 0.54
# Scan, tie, repair, clock-tree and hold cells; the growth measured on the routed layouts is derived
# in the specification (Cell growth and the utilization band)
export FLOORPLAN_CELL_GROWTH = 1.35
export FLOORPLAN_SRAM_HALO = 10
export FLOORPLAN_SRAM_CHANNEL = 80
export FLOORPLAN_SRAM_ORIENT = R90
# The logic east of the SRAMs is 0.8 times as deep as the logic south of them. The taller
# partition makes the 3:2 die tall enough for a spine that holds the top's cells at 54%.
export FLOORPLAN_EAST_TO_SOUTH = 0.8
# Ports stand in the south 330 um of the spine edge. In the top, that part of the edge faces the
# hub between the FFT SRAM pairs, whose R90 macros reach 798 um (with halo) into the 1,141 um
# from the die edge to the partitions' inner edges.
export FLOORPLAN_PIN_SPAN = 330
# Outline frozen at the one the top was floorplanned for (run chan-place-1): a later synthesis
# came out one site narrower (run chan-route-3)
export FLOORPLAN_CORE_SIZE = 1215.84 1122.66
export POST_FLOORPLAN_TCL = $(CHAN_SCRIPTS)/post_floorplan.tcl

# Scan chains, stitched in placement order, then buffers at the SRAM inputs
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/post_global_place.tcl

# Power grid
export PDN_TCL = $(CHAN_SCRIPTS)/pdn.tcl

# Clock tree
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl

# Routing
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CHAN_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHAN_SCRIPTS)/post_global_route.tcl
