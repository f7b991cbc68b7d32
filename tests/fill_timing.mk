FILL_TIMING_DIR := $(BUILD)/fill_timing
FILL_TIMING_SIGNOFF ?= $(SIGNOFF_DIR)/whole
FILL_TIMING_RUN = python3 tests/fill_timing.py --top $(TOP) --eco $(ECO_DIR)
FILL_SWAPPED_DIR := $(FILL_TIMING_DIR)/bad/swapped

.PHONY: fill-timing fill-timing-bad

# sign-off's timing with the metal fill extracted as grounded metal, against the same extraction without it
fill-timing: $(GDS) $(ECO_DIR)/$(TOP).def
	$(FILL_TIMING_RUN) --signoff $(FILL_TIMING_SIGNOFF) --gds $(GDS) --build $(FILL_TIMING_DIR)

# A layout without fill and a sign-off folder without timing must be refused, and so must a run whose
# paths with fill are really those without it.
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
	@test -f $(FILL_TIMING_DIR)/margin/unfilled/paths_setup.rpt || \
		{ echo "fill-timing-bad: the swapped path report needs a run of make fill-timing first"; exit 1; }
	@rm -rf $(FILL_SWAPPED_DIR) && mkdir -p $(FILL_SWAPPED_DIR)/margin/filled
	@for item in fill_def.log extract timing clocks limits margin/unfilled margin/through; do \
		ln -s $(abspath $(FILL_TIMING_DIR))/$$item $(FILL_SWAPPED_DIR)/$$item; \
	done
	@cp $(FILL_TIMING_DIR)/margin/unfilled/paths_setup.rpt $(FILL_SWAPPED_DIR)/margin/filled/
	@if $(FILL_TIMING_RUN) --signoff $(FILL_TIMING_SIGNOFF) --gds $(GDS) --build $(FILL_SWAPPED_DIR) --report \
		> $(FILL_TIMING_DIR)/bad/swapped.log 2>&1; then \
		cat $(FILL_TIMING_DIR)/bad/swapped.log; echo "fill-timing-bad: the unfilled paths passed as the filled ones"; exit 1; \
	fi
	@grep -m1 'FAIL the filled path to' $(FILL_TIMING_DIR)/bad/swapped.log
	@echo "fill-timing-bad: all three bad inputs were refused, as they must be"
