# Scan and four-state checks of each level's final results

CHECKS_OUT := $(BUILD)/checks

# The signed-off results, of the ECO variant where the flow has one. The chain reports come from
# the stitch in the base variant, which the ECO keeps.
CHAN_FINAL ?= $(or $(CHAN_ECO),$(CHAN_RESULTS))
TOP_FINAL ?= $(or $(TOP_ECO),$(TOP_RESULTS))
CHAN_CHAINS = $(CHAN_WORK)/reports/ihp-sg13g2/sfd_chan/base/scan_chains.json
TOP_CHAINS = $(TOP_WORK)/reports/ihp-sg13g2/sfd_top/base/scan_chains.json
CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_OPENROAD = openroad -python -exit -threads 1
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: chan-final-checks top-final-checks tm2-test

# $(call final_check,NAME,FOLDER,COMMAND) runs one check with its output in FOLDER/NAME.log and
# adds its verdict and run time to FOLDER/summary.txt. The recipe goes on after a failure, so that
# every check of the level is seen.
final_check = start=$$(date +%s); \
	{ $(3); } >$(2)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(1) ($$seconds s)" | tee -a $(2)/summary.txt; \
	tail -n 25 $(2)/$(1).log | sed 's/^/    /'

# Missing results fail here, since these targets never run the flow
require_files = for path in $(1); do \
	if [ ! -f $$path ]; then echo "FAIL $$path not found"; exit 1; fi; done

# The verdict is the summary's: every check must have passed
final_verdict = echo "Logs in $(1)"; ! grep -q -v '^PASS' $(1)/summary.txt

chan-final-checks:
	@rm -rf $(CHECKS_OUT)/sfd_chan
	@mkdir -p $(CHECKS_OUT)/sfd_chan
	@$(call require_files,$(CHAN_FINAL)/6_final.v $(CHAN_FINAL)/6_final.odb $(CHAN_CHAINS) $(CELL_LIBERTY))
	@$(call final_check,scan_shift,$(CHECKS_OUT)/sfd_chan,scripts/scan_shift_sim --top sfd_chan \
		--netlist $(CHAN_FINAL)/6_final.v --chains $(CHAN_CHAINS) --liberty $(CELL_LIBERTY) \
		--work $(CHECKS_OUT)/sfd_chan/scan_shift)
	@$(call final_check,chains,$(CHECKS_OUT)/sfd_chan,$(CHECK_OPENROAD) scripts/check_chains.py \
		--db $(CHAN_FINAL)/6_final.odb --report $(CHAN_CHAINS) --chains 4 --routed)
	@$(call final_check,four_state,$(CHECKS_OUT)/sfd_chan,scripts/four_state_sim --level sfd_chan \
		--netlist $(CHAN_FINAL)/6_final.v --work $(CHECKS_OUT)/sfd_chan/four_state)
	@$(call final_check,floorplan,$(CHECKS_OUT)/sfd_chan,$(CHECK_OPENROAD) scripts/check_floorplan.py \
		--level partition --db $(CHAN_FINAL)/6_final.odb --config flow/sfd_chan/config.mk)
	@$(call final_verdict,$(CHECKS_OUT)/sfd_chan)

# The partition is a black box in the top's netlist and database, so its final netlist, database
# and chain report come in too, and the top's chains are flushed through the partition's.
top-final-checks:
	@rm -rf $(CHECKS_OUT)/sfd_top
	@mkdir -p $(CHECKS_OUT)/sfd_top
	@$(call require_files,$(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds \
		$(TOP_CHAINS) $(CHAN_FINAL)/6_final.v $(CHAN_FINAL)/6_final.odb $(CHAN_CHAINS) $(CELL_LIBERTY))
	@$(call final_check,scan_shift,$(CHECKS_OUT)/sfd_top,scripts/scan_shift_sim --top sfd_top \
		--netlist $(TOP_FINAL)/6_final.v --netlist $(CHAN_FINAL)/6_final.v --chains $(TOP_CHAINS) \
		--liberty $(CELL_LIBERTY) --work $(CHECKS_OUT)/sfd_top/scan_shift)
	@$(call final_check,chains,$(CHECKS_OUT)/sfd_top,$(CHECK_OPENROAD) scripts/check_chains.py \
		--db $(TOP_FINAL)/6_final.odb --report $(TOP_CHAINS) --chains 20 --routed \
		--partition-db $(CHAN_FINAL)/6_final.odb --partition-report $(CHAN_CHAINS))
	@$(call final_check,four_state,$(CHECKS_OUT)/sfd_top,scripts/four_state_sim --level sfd_top \
		--netlist $(TOP_FINAL)/6_final.v --netlist $(CHAN_FINAL)/6_final.v \
		--work $(CHECKS_OUT)/sfd_top/four_state)
	@$(call final_check,floorplan,$(CHECKS_OUT)/sfd_top,$(CHECK_OPENROAD) scripts/check_floorplan.py \
		--level top --db $(TOP_FINAL)/6_final.odb --config flow/sfd_top/config.mk \
		--synth-db $(TOP_RESULTS)/1_synth.odb --liberty $(CELL_LIBERTY))
	@$(call final_check,tm2_spacing,$(CHECKS_OUT)/sfd_top,$(PYTHON_EXE) scripts/check_tm2_spacing.py \
		$(TOP_FINAL)/6_final.gds)
	@$(call final_verdict,$(CHECKS_OUT)/sfd_top)

# TM2.bR check on a failing and a passing layout of its own
tm2-test:
	PYTHON_EXE=$(PYTHON_EXE) tests/tm2/test_tm2_spacing.sh
