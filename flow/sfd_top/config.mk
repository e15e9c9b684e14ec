# Top level sfd_top with four hardened sfd_chan partitions

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
TOP_SCRIPTS := $(FLOW_SCRIPTS)/sfd_top

export DESIGN_NAME = sfd_top
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfd_top/sfd_top.sdc
export SFD_SDC = $(SDC_FILE)

# Hardened partition views
# Each timing view is written in a session of its own (make chan-abstract), from the ECO variant.
CHAN_RESULTS ?= $(PROJECT_ROOT)/build/sfd_chan/results/ihp-sg13g2/sfd_chan/eco
export ADDITIONAL_LEFS += $(CHAN_RESULTS)/sfd_chan.lef
export ADDITIONAL_SLOW_LIBS += $(CHAN_RESULTS)/sfd_chan_slow.lib
export ADDITIONAL_FAST_LIBS += $(CHAN_RESULTS)/sfd_chan_fast.lib
export ADDITIONAL_TYP_LIBS += $(CHAN_RESULTS)/sfd_chan_typ.lib
export ADDITIONAL_LIBS += $(CHAN_RESULTS)/sfd_chan_slow.lib
export ADDITIONAL_GDS += $(CHAN_RESULTS)/6_final.gds
export SYNTH_BLACKBOXES = sfd_chan
# The sine and twiddle tables are read-only and map to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
export FLOORPLAN_DEF = $(WORK_HOME)/floorplan/sfd_top.def
export FLOORPLAN_PARTITION_MASTER = sfd_chan
export FLOORPLAN_UTILIZATION = 0.54
# Growth by class, as in the partition: 14.1 um2 of scan flop and 10.0 um2 of clock tree a
# flip-flop, and 16.7% on the synthesized area (specification, Cell growth and the utilization band)
export FLOORPLAN_FLOP_AREA = 24.1
export FLOORPLAN_CELL_GROWTH = 1.167
export FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT = 10.0
export FLOORPLAN_PLACED_GROWTH = 1.032
# The generator builds the FFT SRAMs as R90 or as R0 pairs, whichever gives the lower outline with
# every partition port facing the hub
export FLOORPLAN_SRAM_HALO = 10
export FLOORPLAN_SRAM_CHANNEL = 80
export FLOORPLAN_EDGE_CHANNEL = 15
# The least arm height; the generator makes the outline taller until every unit of the top has
# its region at the target utilization
export FLOORPLAN_ARM_HEIGHT = 60
export FLOORPLAN_PARTITION_HALO = 10

# Scan: flops swapped before the grid, chains stitched after global placement, with segment
# lengths from the partition's chain report, then buffers at the SRAM inputs
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dft/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/post_global_place.tcl
export DFT_PARTITION_CHAINS = $(PROJECT_ROOT)/build/sfd_chan/reports/ihp-sg13g2/sfd_chan/base/scan_chains.json
# The FFT SRAMs' constant inputs get their tie cells beside the pins (sram_input_buffers.tcl)
export SRAM_TIES_AT_PINS = 1

# Power grid
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/supply_taps.tcl

# Clock tree
# Each arm's registers get a clock net of their own before the tree is built.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts.tcl
# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the fanout limit of 8 is repeated.
# Buffers every 200 um: at 100 um the register tree was 20 to 21 buffers deep, most of them
# single repeaters (2.3 ns at slow), and 300 or 400 um left it less even.
# Branch points may fall over the partitions: kept out of them, they moved to the spine edges
# and unbalanced the spine's tree (0.44 ns against 0.27). Detailed placement moves those buffers
# out, 122 um at most.
# Macro sinks (partition pins, gates) are grouped within 100 um only. The default of 4 within
# 2,491 um drove partition pins 560 to 780 um apart from one buffer, and put four window byte
# gates on each leaf.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -no_obstruction_aware \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl
# Early feeds, one buffer under the gates, long wires, register trees balanced to the gated ones
export CLOCK_TREE_TCL = $(TOP_SCRIPTS)/clock_tree.tcl
# The window read path (u_fetch window_index through the 128-entry mux in u_regs to weight) met
# at global route and missed by 0.135 ns on the extracted parasitics after the ECO stage (run
# top-route-5), so the top's setup repairs keep a margin of 0.2 ns
export SETUP_SLACK_MARGIN = 0.2

# Routing
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/pre_global_route.tcl
export ECO_ROUTE_SETTINGS = $(TOP_SCRIPTS)/global_route_settings.tcl
# Global route overflowed by 85 tracks on Metal5 above the east FFT SRAMs in the first outline
# (run top-route-3) and by none in the outline solved from the unit plan (run top-route-5).
# Overflow stays allowed and is read from the congestion report.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antennas are repaired at global route with a margin on the ratio (post_global_route.tcl), and
# the ECO stage repairs what the detailed route leaves. The flow's own repairs stay off: its
# repair at global route takes no margin, and its repair after detailed routing routes the whole
# top again (over an hour in run top-route-3).
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
