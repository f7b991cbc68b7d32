FILL_TIMING_DIR := $(BUILD)/fill_timing
FILL_TIMING_SIGNOFF ?= $(SIGNOFF_DIR)/whole
FILL_TIMING_RUN = python3 tests/fill_timing.py --top $(TOP) --eco $(ECO_DIR)

.PHONY: fill-timing fill-timing-bad

# sign-off's timing with the metal fill extracted as grounded metal, against the same extraction without it
fill-timing: $(GDS) $(ECO_DIR)/$(TOP).def
	$(FILL_TIMING_RUN) --signoff $(FILL_TIMING_SIGNOFF) --gds $(GDS) --build $(FILL_TIMING_DIR)

# a layout without fill and a sign-off folder without timing must both be refused
fill-timing-bad: $(UNFILLED_GDS) $(ECO_DIR)/$(TOP).def
	@mkdir -p $(FILL_TIMING_DIR)/bad
	@if $(FILL_TIMING_RUN) --signoff $(FILL_TIMING_SIGNOFF) --gds $(UNFILLED_GDS) --build $(FILL_TIMING_DIR)/bad \
		> $(FILL_TIMING_DIR)/bad/unfilled.log 2>&1; then \
		cat $(FILL_TIMING_DIR)/bad/unfilled.log; echo "fill-timing-bad: the unfilled layout passed"; exit 1; \
	fi
	@grep -m1 'holds no fill' $(FILL_TIMING_DIR)/bad/fill_def.log
	@if $(FILL_TIMING_RUN) --signoff $(FILL_TIMING_DIR)/bad/missing --gds $(GDS) --build $(FILL_TIMING_DIR)/bad \
		> $(FILL_TIMING_DIR)/bad/missing.log 2>&1; then \
		cat $(FILL_TIMING_DIR)/bad/missing.log; echo "fill-timing-bad: a missing sign-off folder passed"; exit 1; \
	fi
	@grep -m1 'is missing' $(FILL_TIMING_DIR)/bad/missing.log
	@echo "fill-timing-bad: both bad inputs were refused, as they must be"
