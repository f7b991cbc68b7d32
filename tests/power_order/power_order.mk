POWER_ORDER_DIR = $(BUILD)/power_order
POWER_ORDER_RUNS = power reset config
POWER_ORDER_TIMEOUT = 900
POWER_ORDER_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
POWER_ORDER_BENCH = tb/adana_mtk_tb_pkg.sv tb/adana_mtk_tb.sv tb/adana_mtk_power_order_tb.sv
POWER_ORDER_BAD_GATE = tests/cases/power_order_bad/clock_gate.sv

.PHONY: power-order power-order-bad

# RTL files, run folder; the bench runs that power the domain down and up, each with its verdict
define power_order_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	@printf '%s\n' $(GATE_MODELS) $(1) $(POWER_ORDER_BENCH) > $(2)/files.f
	@for run in $(POWER_ORDER_RUNS); do \
		timeout $(POWER_ORDER_TIMEOUT) $(call GATE_SIM_RUN,$(2)/files.f,tb,adana_mtk_power_order_tb,1) +test=$$run +period_ns=7.843 \
			> $(2)/$$run.log 2>&1; \
		echo "$$run: exit $$?, $$(grep -E -m1 'BENCH (PASS|FAIL)' $(2)/$$run.log | cut -c1-160)"; \
	done | tee $(2)/verdicts.txt
endef

# PD_TRK clock against clamps, reset and rail, probed in the RTL
power-order:
	$(call power_order_runs,$(POWER_ORDER_RTL),$(POWER_ORDER_DIR)/clean)
	@if [ "$$(grep -c 'exit 0, BENCH PASS' $(POWER_ORDER_DIR)/clean/verdicts.txt)" = "$(words $(POWER_ORDER_RUNS))" ]; then \
		echo "power-order: passed"; \
	else \
		echo "power-order: failed, see $(POWER_ORDER_DIR)/clean"; exit 1; \
	fi

# a clock gate whose test pin is tied high never stops the clock, and every run must fail
power-order-bad:
	$(call power_order_runs,$(filter-out rtl/clock_gate.sv,$(POWER_ORDER_RTL)) $(POWER_ORDER_BAD_GATE),$(POWER_ORDER_DIR)/bad)
	@if grep -q 'BENCH PASS' $(POWER_ORDER_DIR)/bad/verdicts.txt || \
		[ "$$(grep -c 'power order' $(POWER_ORDER_DIR)/bad/verdicts.txt)" != "$(words $(POWER_ORDER_RUNS))" ]; then \
		echo "power-order-bad: a run passed or failed for another reason"; exit 1; \
	else \
		echo "power-order-bad: every run failed on the power order, as it must"; \
	fi
