DENSITY_DIR := $(BUILD)/density
FILLED_GDS ?= $(GDS)
DENSITY_RUN = python3 tests/density.py --top $(TOP) --threads 4
DENSITY_BAD_LAYERS := Activ Metal1 Metal2 Metal3 Metal4

.PHONY: density density-bad

# one density deck at a time, also under make -j
.NOTPARALLEL: density density-bad

# the block's own layers within the kit's density rules, on the filled GDS
density: $(FILLED_GDS) tests/density.py
	@mkdir -p $(DENSITY_DIR)
	$(call run_logged,density,$(DENSITY_RUN) --gds $(FILLED_GDS) --run-dir $(DENSITY_DIR)/filled \
		--table $(DENSITY_DIR)/filled.rpt,$(DENSITY_DIR)/filled.log)
	@cat $(DENSITY_DIR)/filled.rpt

# the same check must reject the layout without fill, on each layer that the fill brings up
density-bad: $(UNFILLED_GDS) tests/density.py
	@mkdir -p $(DENSITY_DIR)
	@if $(DENSITY_RUN) --gds $(UNFILLED_GDS) --run-dir $(DENSITY_DIR)/unfilled --table $(DENSITY_DIR)/unfilled.rpt \
		> $(DENSITY_DIR)/unfilled.log 2>&1; then \
		cat $(DENSITY_DIR)/unfilled.rpt; echo "density-bad: the unfilled layout passed"; exit 1; \
	fi
	@for layer in $(DENSITY_BAD_LAYERS); do \
		if ! grep -q "^FAIL $$layer: global" $(DENSITY_DIR)/unfilled.log; then \
			tail -20 $(DENSITY_DIR)/unfilled.log; echo "density-bad: $$layer was not found under its minimum"; exit 1; \
		fi; \
		grep -m1 "^FAIL $$layer: global" $(DENSITY_DIR)/unfilled.log; \
	done
	@echo "density-bad: the unfilled layout was rejected, as it must be"
