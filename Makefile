# Csardas-SFD

FLOW_HOME ?= /opt/orfs/flow
# Thread counts are pinned, since a run repeats exactly only at a fixed count. The partition's
# flow runs alone; the top's flow runs beside the partition's sign-off run (make signoff).
CHAN_CORES ?= 12
TOP_CORES ?= 12
BUILD := $(CURDIR)/build

.PHONY: help
help:
	@echo "Physical design: chan-synth chan-floorplan chan-place chan-cts chan-grt chan-route chan-finish chan-eco chan-abstract chan-clean"
	@echo "                 top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-eco top-clean"
	@echo "Sign-off:        signoff (both levels from a clean checkout), handoff, flat-timing, clock-report"


# Physical design
# ---------------------------------------------------------------------------
# ECO stage: the sign-off command extracts the routed database of the base variant, and
# flow/common/eco.tcl repairs on those parasitics into the eco variant, which is signed off.
# Arguments: base results, eco results, sign-off configuration, level, flow command, and for a
# level whose hold is repaired in a session of its own, that session's flow command.
# The stage ends in eco.done, so a stopped make signoff resumes after it and a new routed
# database or ECO script runs it again.
ECO_SCRIPTS = flow/common/eco.tcl flow/common/antenna_repair.tcl
define eco_stage
	rm -f $(2)/eco.done
	mkdir -p $(2)
	cp $(1)/6_final.odb $(2)/6_0_eco_in.odb
	cp $(1)/6_final.sdc $(2)/6_0_eco_in.sdc
	cp $(1)/5_route.sdc $(2)/5_route.sdc
	$(SIGNOFF) run $(3) -D variant=base -j $(SIGNOFF_CORES) --only parasitics --out $(BUILD)/eco_parasitics/$(4)
	$(if $(6),$(6) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_hold ECO_PHASE=hold ECO_SPEF_DIR=$(BUILD)/eco_parasitics/$(4)/parasitics)
	$(5) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(if $(6),ECO_PHASE=after_hold) ECO_SPEF_DIR=$(BUILD)/eco_parasitics/$(4)/parasitics
	$(5) do-6_final.sdc do-6_report do-gds
	touch $(2)/eco.done
endef

# OpenROAD-flow-scripts runs each level with its config.mk and keeps its work in build/LEVEL.
# The floorplan generators write the DEF that the flow's floorplan step starts from.

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory
PLATFORM_COPY = $(BUILD)/flow/platform/setup.done
FLOORPLAN_SOURCES = flow/floorplan/floorplan_db.py

$(PLATFORM_COPY): flow/common/setup_platform.sh
	FLOW_HOME=$(FLOW_HOME) flow/common/setup_platform.sh $(dir $@)
	touch $@

# sfd_chan
CHAN_CONFIG ?= $(CURDIR)/flow/sfd_chan/config.mk
CHAN_WORK ?= $(BUILD)/sfd_chan
CHAN_ORFS = $(ORFS) NUM_CORES=$(CHAN_CORES) DESIGN_CONFIG=$(CHAN_CONFIG) WORK_HOME=$(CHAN_WORK)
CHAN_RESULTS = $(CHAN_WORK)/results/ihp-sg13g2/sfd_chan/base
CHAN_DEF = $(CHAN_WORK)/floorplan/sfd_chan.def

.PHONY: chan-synth chan-floorplan chan-place chan-cts chan-grt chan-route chan-finish chan-eco chan-abstract chan-clean

chan-synth: $(PLATFORM_COPY)
	$(CHAN_ORFS) synth

$(CHAN_DEF): $(CHAN_RESULTS)/1_synth.odb flow/floorplan/chan_floorplan.py $(FLOORPLAN_SOURCES) $(CHAN_CONFIG)
	rm -f $@
	$(CHAN_ORFS) clean_floorplan
	$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan/chan_floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan_generator
	test -f $@

chan-floorplan: chan-synth
	$(MAKE) --no-print-directory $(CHAN_DEF)
	$(CHAN_ORFS) floorplan

chan-place: chan-floorplan
	$(CHAN_ORFS) place

chan-cts: chan-place
	$(CHAN_ORFS) cts

chan-grt: chan-cts
	$(CHAN_ORFS) grt

chan-route: chan-cts
	$(CHAN_ORFS) route

chan-finish: chan-route
	$(CHAN_ORFS) finish

# The flow tracks its inputs, not the hook scripts: after changing one, start again from synthesis
chan-clean:
	$(CHAN_ORFS) clean_all
	rm -rf $(dir $(CHAN_DEF))

# ECO on the routed partition, on the sign-off parasitics of the routed database
CHAN_ECO = $(CHAN_WORK)/results/ihp-sg13g2/sfd_chan/eco
CHAN_ECO_ORFS = $(CHAN_ORFS) FLOW_VARIANT=eco

chan-eco: chan-finish
	$(MAKE) --no-print-directory $(CHAN_ECO)/eco.done

$(CHAN_ECO)/eco.done: $(CHAN_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call eco_stage,$(CHAN_RESULTS),$(CHAN_ECO),signoff/sfd_chan.toml,sfd_chan,$(CHAN_ECO_ORFS))

# Each corner's timing view in a session of its own, so that the fast view keeps the fast clock-to-output
CHAN_VIEW_PARASITICS = $(BUILD)/view_parasitics/sfd_chan

chan-abstract: chan-eco
	$(MAKE) --no-print-directory $(CHAN_ECO)/views.done

VIEW_SCRIPTS = flow/common/write_views.tcl scripts/sta_load.tcl scripts/output_tables.tcl

$(CHAN_ECO)/views.done: $(CHAN_ECO)/eco.done $(VIEW_SCRIPTS)
	rm -f $@
	$(SIGNOFF) run signoff/sfd_chan.toml -j $(SIGNOFF_CORES) --only parasitics --out $(CHAN_VIEW_PARASITICS)
	for corner in fast typ slow; do \
	  $(CHAN_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=generate_views_$$corner \
	    CORNERS=$$corner VIEW_SPEF_DIR=$(CHAN_VIEW_PARASITICS)/parasitics SFD_SCRIPTS=$(CURDIR)/scripts || exit 1; \
	done
	touch $@

# sfd_top
TOP_CONFIG ?= $(CURDIR)/flow/sfd_top/config.mk
TOP_WORK ?= $(BUILD)/sfd_top
CHAN_VIEWS ?= $(CHAN_ECO)
# The detailed route's hook is given here, not in config.mk, whose change would start the top
# again from its floorplan. It reads the global route's last congestion report, which counts
# overflow on the router's two-dimensional grid and lists a few tracks over even where every
# layer is within capacity (25 after the repairs, 34 after the first route alone). Overflow on
# a layer stops the global route itself after a first route with none, so the limit stops
# only a global route that failed (1,775 tracks in top-route-1). In run signoff-7 the report
# listed 591 tracks over at two cells of 7.2 um beside the clock pins of u_ifft/u_sram0, where
# only 8 nets have guides, with every layer within capacity, so the limit is 1,000.
TOP_ORFS = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) CHAN_RESULTS=$(CHAN_VIEWS) \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/sfd_top/pre_detail_route.tcl GRT_OVERFLOW_LIMIT=1000
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sfd_top/base
TOP_DEF = $(TOP_WORK)/floorplan/sfd_top.def

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-eco top-clean

top-synth: $(PLATFORM_COPY)
	$(TOP_ORFS) synth

$(TOP_DEF): $(TOP_RESULTS)/1_synth.odb flow/floorplan/top_floorplan.py $(FLOORPLAN_SOURCES) $(TOP_CONFIG)
	rm -f $@
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan/top_floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan_generator
	test -f $@

top-floorplan: top-synth
	$(MAKE) --no-print-directory $(TOP_DEF)
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-cts
	$(TOP_ORFS) route

top-finish: top-route
	$(TOP_ORFS) finish

TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/sfd_top/eco

# The top's ECO routes every net again, globally and in detail, with the flow's own global
# route and its hooks: its incremental route stops at an SRAM pin off the routing grid (DRT-1231,
# runs signoff-5 and top-eco-1), and a detailed route of every net from the base route's guides
# did not converge (run signoff-7). See route_all_global in flow/common/eco.tcl.
# The ECO repairs on the base route's extraction and then routes every net again, which moved
# the SRAM inputs' hold by up to 0.1 ns: sign-off read -0.070 ns at u_sram3's address in run
# signoff-8 after a repair to 0.03 ns, so the top's ECO repairs hold to 0.12 ns.
TOP_ECO_HOLD_MARGIN = 0.12
# The top's hold is repaired in a session with the fast corner alone: with slow and fast loaded,
# the generated clock axil_clk takes the slow latency at the fast corner too, and the repair
# stalled on paths that sign-off does not see (run signoff-9, finding P35)
TOP_ECO_FLOW = $(TOP_ORFS) FLOW_VARIANT=eco ECO_ROUTE_ALL=1 ECO_WRITTEN_SDC_ONLY=1 HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN)
TOP_ROUTE_HOOKS = flow/sfd_top/global_route_settings.tcl flow/sfd_top/post_global_route.tcl \
  flow/sfd_top/pre_detail_route.tcl

top-eco: top-finish
	$(MAKE) --no-print-directory $(TOP_ECO)/hold.done

$(TOP_ECO)/eco.done: $(TOP_RESULTS)/6_final.odb $(ECO_SCRIPTS) $(TOP_ROUTE_HOOKS) flow/sfd_top/unique_names.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sfd_top/unique_names.tcl RUN_LOG_NAME_STEM=6_0_unique_names
	$(call eco_stage,$(TOP_RESULTS),$(TOP_ECO),signoff/sfd_top.toml,sfd_top,$(TOP_ECO_FLOW),$(TOP_ECO_FLOW) CORNERS=fast)
	rm -f $(TOP_ECO)/slew.done
	cp $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_2_slew_in.odb
	cp $(TOP_ECO)/6_final.sdc $(TOP_ECO)/6_2_slew_in.sdc
	$(SIGNOFF) run signoff/sfd_top.toml -D variant=eco -j $(SIGNOFF_CORES) --only parasitics --out $(TOP_SLEW_PARASITICS)

# A buffer at the driver of each net that the ECO's result has over its slew or load limit on its
# own sign-off extraction. In run signoff-11 the ECO's route of one net went about 1 mm round an
# obstacle for 234 um between its pins, and repair_design, which plans on the placement's
# estimate, left its o21ai_1 driver 0.24 ns over the slew limit at slow. The ECO's result and its
# extraction are kept (6_2_slew_in), so that this stage starts from them however often it runs.
# Only the nets that it changes are routed again.
TOP_SLEW_PARASITICS = $(BUILD)/slew_parasitics/sfd_top
TOP_SLEW_FLOW = $(TOP_ORFS) FLOW_VARIANT=eco ECO_ROUTE_ALL=0 ECO_WRITTEN_SDC_ONLY=1 ECO_PHASE=slew \
  ECO_LIMIT_BUFFER=sg13g2_buf_4

$(TOP_ECO)/slew.done: $(TOP_ECO)/eco.done
	rm -f $@
	$(TOP_SLEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_2_slew ECO_SPEF_DIR=$(TOP_SLEW_PARASITICS)/parasitics
	$(TOP_SLEW_FLOW) do-6_final.sdc do-6_report do-gds
	rm -f $(TOP_ECO)/hold.done
	cp $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_3_hold_in.odb
	cp $(TOP_ECO)/6_final.sdc $(TOP_ECO)/6_3_hold_in.sdc
	$(SIGNOFF) run signoff/sfd_top.toml -D variant=eco -j $(SIGNOFF_CORES) --only parasitics --out $(TOP_HOLD_PARASITICS)
	touch $@

# The same again on the limit stage's result and its own sign-off extraction, with a hold repair
# at the slow corner alone. The limit stage of run signoff-12 routed 13 nets again, and sign-off
# then read hold at -0.014 ns at slow on scan_in[7] to u_regs/s_axil_rdata[7] (SCD), where run
# signoff-11 had +0.021 ns. The slow corner is loaded alone, since with slow and fast in one
# session the generated clock axil_clk takes the slow latency at the fast corner too (finding
# P35); a delay added for slow only grows hold at fast. The session times the inputs that the
# SDC gives against the mean arrival of clk from the reference pin that the flow's written SDC
# froze (u_ifft/u_sram2/rdata[11] at 2.427 ns at slow), while sign-off picks its own on the final
# layout (2.336 ns in run signoff-12), so the session reads those inputs' hold 0.091 ns higher:
# +0.077 ns for the path above. The margin is sign-off's 0.05 ns above that offset.
TOP_HOLD_PARASITICS = $(BUILD)/hold_parasitics/sfd_top
TOP_SLOW_HOLD_MARGIN = 0.15
TOP_HOLD_FLOW = $(TOP_ORFS) FLOW_VARIANT=eco ECO_ROUTE_ALL=0 ECO_WRITTEN_SDC_ONLY=1 ECO_PHASE=slew_hold \
  ECO_LIMIT_BUFFER=sg13g2_buf_4 CORNERS=slow HOLD_SLACK_MARGIN=$(TOP_SLOW_HOLD_MARGIN)

$(TOP_ECO)/hold.done: $(TOP_ECO)/slew.done
	rm -f $@
	$(TOP_HOLD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_3_hold ECO_SPEF_DIR=$(TOP_HOLD_PARASITICS)/parasitics
	$(TOP_HOLD_FLOW) do-6_final.sdc do-6_report do-gds
	touch $@

top-clean:
	$(TOP_ORFS) clean_all
	rm -rf $(dir $(TOP_DEF))


# Verification, CI and sign-off
include mk/verify.mk
include mk/sta.mk
include mk/checks.mk

# Documents
include mk/docs.mk

# Hand-off views of both levels
include mk/handoff.mk
