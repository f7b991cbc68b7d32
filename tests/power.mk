POWER_DIR := $(BUILD)/power
SIGNOFF_RUN ?= $(SIGNOFF_DIR)/whole
TECH_LEF := $(KIT_LEF)/sg13g2_tech.lef
DENSITY_BAD := tests/cases/current_density_bad

.PHONY: current-density current-density-bad

# The layout and sign-off's folder are read where they lie and are never prerequisites, so that
# these targets run on a release's build without remaking its stages.

# every strap, rail and via array of the three grids at 1.25 times the workload power, on
# sign-off's solution of the grid
current-density:
	@mkdir -p $(POWER_DIR)
	$(call run_logged,grid shapes,env DATABASE=$(ECO_DIR)/$(TOP).odb SHAPES=$(POWER_DIR)/shapes.tsv $(PNR_RUN) tests/grid_shapes.tcl,$(POWER_DIR)/shapes.log)
	python3 tests/current_density.py --ir $(SIGNOFF_RUN)/ir --shapes $(POWER_DIR)/shapes.tsv --lef $(TECH_LEF) \
		--report $(POWER_DIR)/current_density.tsv | tee $(POWER_DIR)/current_density.txt
	@grep -q '^current density: every shape within' $(POWER_DIR)/current_density.txt

# a 5 um metal5 strap that carries 9 mA at the workload must be refused
current-density-bad:
	@mkdir -p $(POWER_DIR)
	@if python3 tests/current_density.py --ir $(DENSITY_BAD)/ir --shapes $(DENSITY_BAD)/shapes.tsv \
		--lef $(TECH_LEF) --rails VDD_AO > $(POWER_DIR)/current_density_bad.txt 2>&1; then \
		cat $(POWER_DIR)/current_density_bad.txt; echo "current-density-bad: the overloaded strap passed"; exit 1; \
	fi
	@grep -m1 '^over the limit: VDD_AO Metal5' $(POWER_DIR)/current_density_bad.txt
	@echo "current-density-bad: the overloaded strap was refused, as it must be"
