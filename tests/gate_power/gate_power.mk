GATE_NETLIST ?= $(BUILD)/eco/$(TOP).v
GATE_DIR = $(BUILD)/gate_power
GATE_TESTS = tests/gate_power
GATE_TIMEOUT = 900
GATE_SEED ?= 1
GATE_BAD_CLAMP = u_iso/g_bit[2].u_and

GATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

.PHONY: gate-power-cycle gate-reset gate-power-cycle-bad

# netlist, run folder, testbench; the exit status lands in the folder's status file
define gate_run
	@rm -rf $(2)
	python3 $(GATE_TESTS)/prepare_netlist.py --netlist $(1) --out $(2)
	@printf '%s\n' $(GATE_MODELS) $(2)/netlist.v $(GATE_TESTS)/$(3).sv > $(2)/files.f
	@echo "$(3): simulating $(1), log in $(2)/sim.log"
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call GATE_SIM_RUN,$(2)/files.f,$(2) $(GATE_TESTS),$(3),$(GATE_SEED)) \
		> $(2)/sim.log 2>&1; \
	echo $$? > $(2)/status; \
	echo "$(3): exit $$(cat $(2)/status) after $$(( $$(date +%s) - start )) s"
endef

# the run passes only on exit 0 with the testbench's own PASS line
define gate_verdict
	@grep '^$(1):' $(2)/sim.log || true
	@if [ "$$(cat $(2)/status)" = 0 ] && grep -q '^$(1): PASS' $(2)/sim.log; then \
		echo "$(1): passed"; \
	else \
		echo "$(1): failed (exit $$(cat $(2)/status), 124 is the time-out), see $(2)/sim.log"; exit 1; \
	fi
endef

# power cycles of the switched domain with its outputs unknown while the rail is off
gate-power-cycle:
	$(call gate_run,$(GATE_NETLIST),$(GATE_DIR)/power_cycle,power_cycle_tb)
	$(call gate_verdict,gate-power-cycle,$(GATE_DIR)/power_cycle)

# control outputs after a minimum-length rst_n from an unknown start
gate-reset:
	$(call gate_run,$(GATE_NETLIST),$(GATE_DIR)/reset,reset_tb)
	$(call gate_verdict,gate-reset,$(GATE_DIR)/reset)

# the power-cycle check must find the unknown that leaks past a clamp made a buffer
# The clamp is one on a scan output, so the first failure must name that output.
gate-power-cycle-bad:
	python3 $(GATE_TESTS)/break_clamp.py --netlist $(GATE_NETLIST) --instance '$(GATE_BAD_CLAMP)' \
		--out $(GATE_DIR)/bad_input/$(TOP).v
	$(call gate_run,$(GATE_DIR)/bad_input/$(TOP).v,$(GATE_DIR)/power_cycle_bad,power_cycle_tb)
	@grep '^gate-power-cycle:' $(GATE_DIR)/power_cycle_bad/sim.log || true
	@status=$$(cat $(GATE_DIR)/power_cycle_bad/status); \
	if [ "$$status" = 1 ] && grep -q '^gate-power-cycle: FAIL.*first at .*scan output' $(GATE_DIR)/power_cycle_bad/sim.log; then \
		echo "gate-power-cycle-bad: the unknown past the broken clamp was found, as it must be"; \
	else \
		echo "gate-power-cycle-bad: the broken clamp was not found first (exit $$status), see $(GATE_DIR)/power_cycle_bad/sim.log"; \
		exit 1; \
	fi
