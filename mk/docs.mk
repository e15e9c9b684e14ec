# Pin table of the integration notes, from the top's final layout

PIN_TABLE = doc/generated/pins.rst
PIN_TABLE_DEF ?= $(TOP_FINAL)/6_final.def
PIN_TABLE_RUN ?= signoff-11

.PHONY: pin-table pin-table-check

pin-table:
	@mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --run $(PIN_TABLE_RUN) --output $(PIN_TABLE)

# The committed table must be exactly what the final DEF gives
pin-table-check:
	@fresh=$$(mktemp); trap 'rm -f $$fresh' EXIT; \
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --run $(PIN_TABLE_RUN) --output $$fresh && \
	if diff -u $(PIN_TABLE) $$fresh; then \
	  echo "PASS $(PIN_TABLE) matches $(PIN_TABLE_DEF)"; \
	else \
	  echo "FAIL $(PIN_TABLE) differs from $(PIN_TABLE_DEF): run make pin-table and review the notes"; exit 1; \
	fi

# Pictures of both levels' final layouts for the README and the run records
PICTURES = runs/pictures
PICTURE_LYP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

.PHONY: pictures

pictures:
	$(PYTHON_EXE) flow/common/layout_picture.py $(CHAN_FINAL)/6_final.gds $(PICTURES)/sfd_chan_routed.png --lyp $(PICTURE_LYP) --width 1600
	$(PYTHON_EXE) flow/common/layout_picture.py $(CHAN_FINAL)/6_final.gds $(PICTURES)/sfd_chan_routed_small.png --lyp $(PICTURE_LYP) --width 480
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_FINAL)/6_final.gds $(PICTURES)/sfd_top_routed.png --lyp $(PICTURE_LYP) --width 1600
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_FINAL)/6_final.gds $(PICTURES)/sfd_top_routed_small.png --lyp $(PICTURE_LYP) --width 480
