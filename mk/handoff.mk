# Hand-off views of both levels from their final databases, with their checks

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_MODES = func scan_shift scan_capture mbist
HANDOFF_RUN_LOG ?= $(LOGS)/wall.txt

# A model's arc may differ from the netlist's timing by the table interpolation at the
# output load, a few picoseconds
HANDOFF_LIBERTY_TOLERANCE_PS ?= 10

# Sessions side by side, one thread each
HANDOFF_JOBS ?= 6

# $(call handoff_level,LEVEL,FINAL RESULTS,PARTITION VIEWS,WRITE VIEWS)
handoff_level = LEVEL=$(1) FINAL=$(2) PARTITION_VIEWS=$(3) WRITE_VIEWS=$(4) \
	SIGNOFF_DIR=$(SIGNOFF_OUT)/$(1) OUT=$(HANDOFF_OUT)/$(1) MODES="$(HANDOFF_MODES)" \
	FLOW_HOME=$(FLOW_HOME) SRAM_LIB_DIR=$(SRAM_LIB_DIR) LIBERTY_TOLERANCE_PS=$(HANDOFF_LIBERTY_TOLERANCE_PS) \
	JOBS=$(HANDOFF_JOBS) \
	scripts/handoff_level.sh

.PHONY: handoff chan-handoff top-handoff handoff-manifest handoff-test

# Every part runs, so that one failure hides no other. The flat timing reads the top's
# hand-off SDC, so it runs last.
handoff:
	@failed=""; \
	for target in chan-handoff top-handoff handoff-manifest flat-timing; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff:$$failed"; exit 1; fi

chan-handoff: $(SRAM_LIB_DIR)/setup.done
	@$(call handoff_level,sfd_chan,$(CHAN_ECO),,no)

# The top is timed with the partition's views from its ECO results, as at its sign-off
top-handoff: $(SRAM_LIB_DIR)/setup.done
	@$(call handoff_level,sfd_top,$(TOP_ECO),$(CHAN_ECO),yes)

HANDOFF_LEVELS ?= sfd_chan sfd_top

handoff-manifest:
	python3 scripts/handoff_manifest.py --root $(HANDOFF_OUT) --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) \
	  --project $(CURDIR) --run-log $(HANDOFF_RUN_LOG) --out $(HANDOFF_OUT)/manifest.rst

# Each check on a bad input of a small case of its own, with no build results
handoff-test:
	tests/handoff/test_handoff.sh
