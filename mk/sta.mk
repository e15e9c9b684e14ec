# Flat timing and clock reports on the final layouts

STA_THREADS ?= 3
STA_MODE ?= func
STA_CORNERS ?= slow fast
STA_MAX_UNANNOTATED ?= 0
STA_OUT := $(BUILD)/sta
STA = sta -no_init -no_splash -threads $(STA_THREADS) -exit
# The SRAM's Liberty as the flow mends it (flow/common/setup_platform.sh)
SRAM_LIB_DIR ?= $(BUILD)/flow/platform
STA_LIBS = FLOW_HOME=$(FLOW_HOME) SRAM_LIB_DIR=$(SRAM_LIB_DIR)

# Each level's netlist and parasitics as signoff exported and extracted them from the
# final database. The flow's own 6_final.v leaves out the antenna diodes, through whose
# pins the extracted RC trees run.
SIGNOFF_OUT ?= $(BUILD)/signoff
CHAN_SIGNOFF_NETLIST = $(SIGNOFF_OUT)/sfd_chan/layout/final.v
TOP_SIGNOFF_NETLIST = $(SIGNOFF_OUT)/sfd_top/layout/final.v
sta_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
chan_spef = $(SIGNOFF_OUT)/sfd_chan/parasitics/$(call sta_corner_name,$(1)).spef
top_spef = $(SIGNOFF_OUT)/sfd_top/parasitics/$(call sta_corner_name,$(1)).spef

# The signed-off databases and the partition's timing views, of the ECO variant where the
# flow has one
STA_CHAN_FINAL = $(or $(CHAN_ECO),$(CHAN_RESULTS))
STA_TOP_FINAL = $(or $(TOP_ECO),$(TOP_RESULTS))
STA_CHAN_VIEWS = $(or $(CHAN_VIEWS),$(CHAN_RESULTS))

# Parasitics extracted before the final database was last written describe an older layout
sta_fresh = test ! -e $(1) || test $(1) -nt $(2) || { echo "$(1) is older than $(2): run signoff on the final layout first" >&2; exit 1; }

.PHONY: flat-timing clock-report

# The top's port budgets come from its hand-off SDC of the same mode and corner (HANDOFF_OUT,
# mk/handoff.mk), resolved against the top's own clock arrival. The project SDC would take
# the mean arrival of the flat design, whose partition registers sit behind their own trees,
# and move every port budget later by the difference.
top_handoff_sdc = $(HANDOFF_OUT)/sfd_top/sfd_top_$(STA_MODE)_$(1).sdc

flat-timing: $(foreach corner,$(STA_CORNERS),flat-timing-$(corner))
	@for corner in $(STA_CORNERS); do cat $(STA_OUT)/flat_timing_$${corner}_$(STA_MODE).tsv; done
	@! grep -q -P '\t(VIOLATED|no paths)\t' $(foreach corner,$(STA_CORNERS),$(STA_OUT)/flat_timing_$(corner)_$(STA_MODE).tsv) || \
	  { echo "flat_timing: violated, see $(STA_OUT)/flat_timing_*_$(STA_MODE).log" >&2; exit 1; }

# The top's SPEF is required here: SKIP_TOP_SPEF is for test runs on a placed top only
flat-timing-%: $(PLATFORM_COPY)
	@mkdir -p $(STA_OUT)
	@$(call sta_fresh,$(call chan_spef,$*),$(STA_CHAN_FINAL)/6_final.odb)
	@$(call sta_fresh,$(call top_spef,$*),$(STA_TOP_FINAL)/6_final.odb)
	@test $(call top_handoff_sdc,$*) -nt $(STA_TOP_FINAL)/6_final.odb || \
	  { echo "$(call top_handoff_sdc,$*) is missing or older than the top's final database: run make top-handoff first" >&2; exit 1; }
	@log=$(STA_OUT)/flat_timing_$*_$(STA_MODE).log; \
	$(STA_LIBS) CORNER=$* MODE=$(STA_MODE) SKIP_TOP_SPEF= MAX_UNANNOTATED=$(STA_MAX_UNANNOTATED) \
	  TOP_NETLIST=$(TOP_SIGNOFF_NETLIST) TOP_SPEF=$(call top_spef,$*) TOP_SDC=$(call top_handoff_sdc,$*) \
	  PARTITION_NETLIST=$(CHAN_SIGNOFF_NETLIST) PARTITION_SPEF=$(call chan_spef,$*) PARTITION_INSTANCES= \
	  SUMMARY=$(STA_OUT)/flat_timing_$*_$(STA_MODE).tsv \
	  $(STA) scripts/flat_timing.tcl > $$log 2>&1 || { tail -n 20 $$log; echo "flat_timing: failed, see $$log" >&2; exit 1; }

clock-report: $(foreach corner,$(STA_CORNERS),clock-report-$(corner))
	@for corner in $(STA_CORNERS); do cat $(STA_OUT)/clock_report_chan_$$corner.tsv $(STA_OUT)/clock_report_top_$$corner.tsv $(STA_OUT)/clock_report_flat_$$corner.tsv; done

# Each level alone, the top seeing the partitions through their timing views, then the
# top with the partitions' netlists linked in
clock-report-%: $(PLATFORM_COPY)
	@mkdir -p $(STA_OUT)
	@$(call sta_fresh,$(call chan_spef,$*),$(STA_CHAN_FINAL)/6_final.odb)
	@$(call sta_fresh,$(call top_spef,$*),$(STA_TOP_FINAL)/6_final.odb)
	@log=$(STA_OUT)/clock_report_chan_$*.log; \
	$(STA_LIBS) CORNER=$* MODE=$(STA_MODE) MAX_UNANNOTATED=$(STA_MAX_UNANNOTATED) \
	  DESIGN=sfd_chan NETLIST=$(CHAN_SIGNOFF_NETLIST) SPEF=$(call chan_spef,$*) SDC=constraints/sfd_chan/sfd_chan.sdc \
	  PARTITION_NETLIST= SUMMARY=$(STA_OUT)/clock_report_chan_$*.tsv \
	  $(STA) scripts/clock_report.tcl > $$log 2>&1 || { tail -n 20 $$log; echo "clock_report: failed, see $$log" >&2; exit 1; }
	@log=$(STA_OUT)/clock_report_top_$*.log; \
	$(STA_LIBS) CORNER=$* MODE=$(STA_MODE) MAX_UNANNOTATED=$(STA_MAX_UNANNOTATED) \
	  DESIGN=sfd_top NETLIST=$(TOP_SIGNOFF_NETLIST) SPEF=$(call top_spef,$*) SDC=constraints/sfd_top/sfd_top.sdc \
	  PARTITION_NETLIST= PARTITION_LIB=$(STA_CHAN_VIEWS)/sfd_chan_$*.lib PARTITION_INSTANCES= \
	  SUMMARY=$(STA_OUT)/clock_report_top_$*.tsv \
	  $(STA) scripts/clock_report.tcl > $$log 2>&1 || { tail -n 20 $$log; echo "clock_report: failed, see $$log" >&2; exit 1; }
	@log=$(STA_OUT)/clock_report_flat_$*.log; \
	$(STA_LIBS) CORNER=$* MODE=$(STA_MODE) MAX_UNANNOTATED=$(STA_MAX_UNANNOTATED) \
	  DESIGN=sfd_top NETLIST=$(TOP_SIGNOFF_NETLIST) SPEF=$(call top_spef,$*) SDC=constraints/sfd_top/sfd_top.sdc \
	  PARTITION_NETLIST=$(CHAN_SIGNOFF_NETLIST) PARTITION_SPEF=$(call chan_spef,$*) PARTITION_INSTANCES= \
	  SUMMARY=$(STA_OUT)/clock_report_flat_$*.tsv \
	  $(STA) scripts/clock_report.tcl > $$log 2>&1 || { tail -n 20 $$log; echo "clock_report: failed, see $$log" >&2; exit 1; }
