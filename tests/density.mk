DENSITY_DIR := $(BUILD)/density
DENSITY_RUN = python3 tests/density.py --top $(TOP) --threads 4

.PHONY: density density-bad

# the block's own layers within the kit's density rules, on the filled GDS
density: $(GDS) tests/density.py
	$(DENSITY_RUN) --gds $(GDS) --run-dir $(DENSITY_DIR)/filled

# the same check must reject the layout without fill
density-bad: $(UNFILLED_GDS) tests/density.py
	@if $(DENSITY_RUN) --gds $(UNFILLED_GDS) --run-dir $(DENSITY_DIR)/unfilled; then \
		echo "density-bad: the unfilled layout passed"; exit 1; \
	fi
	@echo "density-bad: the unfilled layout was rejected, as it must be"
