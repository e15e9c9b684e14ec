# OpenROAD-flow-scripts settings shared by sfd_chan and sfd_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/flow

export PLATFORM = ihp-sg13g2

# Libraries and corners
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
# The SRAM's Liberty comes from the run-time copy, which states its load limit in pF.
export ADDITIONAL_SLOW_LIBS = $(FLOW_BUILD)/platform/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FLOW_BUILD)/platform/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(FLOW_BUILD)/platform/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds

# Synthesis
# Yosys maps at the slow corner, where timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Yosys's generic ABC pass ran over ten minutes on a multiplier datapath without finishing, so it
# is skipped. The flow's own ABC run still maps every cell.
export SYNTH_ARGS = -noabc
# The SDC computes its period per mode, so synthesis is given the functional one
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
# Brent-Kung adders and Booth-coded multipliers at both levels, in place of the flow's default
# Kogge-Stone adders. Release 1.0's synthesis took 61,442 logic cells at the top and 21,866 in the
# partition with Kogge-Stone, against 56,101 and 19,006 with this recipe (run area-study-1).
export SYNTH_OPERATIONS_ARGS = -booth
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = $(FLOW_BUILD)/platform/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/common/fastroute.tcl
export MACRO_PLACE_HALO = 10 10

# Placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/common/post_detail_place.tcl

# Clock tree
# The Liberty fanout limit of 8 holds on the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100

# Repair margins
# Extracted wiring after detailed routing loaded the SRAM read outputs up to twice the 64 fF
# of the macro's Liberty, which the repair had met on global-route estimates (run chan-route-1).
export CAP_MARGIN = 50
export SLEW_MARGIN = 40

# Routing and fill
export MIN_ROUTING_LAYER = Metal2
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
