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

# leakage and power by rail at three corners, the always-on rail with the switched domain off,
# and the charge that the switched rail takes at power-up
TIMER_RUN = $(VIEWER) -threads $(THREADS) -no_splash -exit
OFF_DIR := $(POWER_DIR)/domain_off
OFF_CYCLES := 2048
PERIOD_NS := 7.843

POWER_CORNERS := typ:typ_1p20V_25C:typ_1p20V_25C slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C

# $(1): output stem, $(2): activity environment, with the corner's name in $$1
define rail_power
	@for entry in $(POWER_CORNERS); do \
		set -- $$(echo $$entry | tr : ' '); \
		echo "rail power $$1 $(1)"; \
		env DEF=$(ECO_DIR)/$(TOP).def CORNER=$$1 CELL_CORNER=$$2 SRAM_CORNER=$$3 \
			SPEF=$(SIGNOFF_RUN)/parasitics/$$2.spef PORTS_SDC=$(SIGNOFF_RUN)/power/ports.sdc \
			OUT=$(POWER_DIR)/$(1)_$$1.tsv $(2) $(TIMER_RUN) tests/rail_power.tcl > $(POWER_DIR)/$(1)_$$1.log 2>&1 || \
			{ tail -30 $(POWER_DIR)/$(1)_$$1.log; echo "rail power failed, see $(POWER_DIR)/$(1)_$$1.log"; exit 1; }; \
	done
endef

.PHONY: power-figures

power-figures:
	@mkdir -p $(OFF_DIR)
	$(call run_logged,grid shapes,env DATABASE=$(ECO_DIR)/$(TOP).odb SHAPES=$(POWER_DIR)/shapes.tsv \
		MASTERS=$(POWER_DIR)/masters.tsv $(PNR_RUN) tests/grid_shapes.tcl,$(POWER_DIR)/shapes.log)
	$(call rail_power,on,ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl NET_CAPACITANCE=$(POWER_DIR)/nets_$$1.tsv)
	python3 tests/power_figures/lane_toggles.py --activity $(SIGNOFF_RUN)/activity/activity.tcl \
		--period-ns $(PERIOD_NS) --out $(OFF_DIR)/toggles.txt
	python3 $(GATE_TESTS)/prepare_netlist.py --netlist $(ECO_DIR)/$(TOP).v --out $(OFF_DIR)
	@printf '%s\n' $(GATE_MODELS) $(OFF_DIR)/netlist.v tests/power_figures/domain_off_tb.sv > $(OFF_DIR)/files.f
	$(call run_logged,domain off,$(call GATE_SIM_RUN,$(OFF_DIR)/files.f,,domain_off_tb,1) +toggles=$(OFF_DIR)/toggles.txt \
		+cycles=$(OFF_CYCLES) +dump=$(OFF_DIR)/domain_off.vcd,$(OFF_DIR)/sim.log)
	@grep '^domain-off:' $(OFF_DIR)/sim.log
	@grep -q '^domain-off: PASS' $(OFF_DIR)/sim.log
	python3 tests/power_figures/vcd_activity.py --vcd $(OFF_DIR)/domain_off.vcd --scope domain_off_tb.dut \
		--out $(OFF_DIR)/activity.tsv
	$(call rail_power,off,NET_ACTIVITY=$(OFF_DIR)/activity.tsv)
	@for entry in $(POWER_CORNERS); do \
		corner=$${entry%%:*}; \
		python3 tests/power_up_charge.py --masters $(POWER_DIR)/masters.tsv --shapes $(POWER_DIR)/shapes.tsv \
			--nets $(POWER_DIR)/nets_$$corner.tsv --corner $$corner --work $(POWER_DIR)/charge_$$corner \
			> $(POWER_DIR)/charge_$$corner.txt || { cat $(POWER_DIR)/charge_$$corner.txt; exit 1; }; \
		cat $(POWER_DIR)/charge_$$corner.txt; \
	done
	python3 tests/power_figures/summary.py --folder $(POWER_DIR) --report $(SIGNOFF_RUN)/report.json \
		| tee $(POWER_DIR)/summary.txt
	@grep -q '^typical corner, workload' $(POWER_DIR)/summary.txt
