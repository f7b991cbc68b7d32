TEST_NETLIST ?= $(BUILD)/eco/$(TOP).v
TEST_CHAINS ?= $(BUILD)/eco/scan_chains.txt
TEST_SPARES ?= $(BUILD)/eco/spares.csv
TEST_SIM_LIMIT := 600

GATE_SCAN_DIR = $(BUILD)/gate_scan
GATE_SCAN_COPY = $(GATE_SCAN_DIR)/netlists/$(notdir $(patsubst %/,%,$(dir $(TEST_NETLIST))))/$(TOP).v
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TEST_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# faults that the checks must find
SCAN_BYPASS := 4:900
SCAN_BYPASS_CHAIN = $(firstword $(subst :, ,$(SCAN_BYPASS)))
RAIL_FAULT := u_pwr_seq/u_rail_or:B:0:0
MEMORY_FAULT := u_trk/g_ibank[3].u_ibank/u_sram/u_mem:A_DOUT:17:0
MEMORY_FAULT_MASK := 0x0008
PLAIN_FLOP := 5:600
SPARE_ON_CHAIN := 0:300

.PHONY: gate-scan gate-scan-bad gate-bist gate-bist-bad

# The flow's outputs are read as they stand and never listed as prerequisites, so that a
# check does not start a placement or routing run of its own.
# $(1) the files the check reads
define test_inputs
	@for file in $(1); do \
		[ -f $$file ] || { echo "$@: no $$file, which the flow writes"; exit 1; }; \
	done
	@python3 tests/gate_scan/netlist.py prepare --netlist $(TEST_NETLIST) --out $(GATE_SCAN_COPY)
endef

# $(1) folder, $(2) bench, $(3) netlist, $(4) plusargs
# A run passes only when it exits cleanly and the bench printed its verdict.
define test_sim
	@mkdir -p $(1)
	@printf '%s\n' $(TEST_MODELS) $(abspath $(3) tests/gate_scan/$(2).sv) > $(1)/$(2).f
	@echo "$(2): $(3)"
	@timeout $(TEST_SIM_LIMIT) $(call TEST_SIM_RUN,$(1)/$(2).f,$(2)) $(4) > $(1)/$(2).log 2>&1 \
		&& grep -q '^$(2) passed' $(1)/$(2).log; echo $$? > $(1)/$(2).status
endef

# $(1) folder, $(2) netlist, $(3) chain file, $(4) spare table
define scan_trace
	@mkdir -p $(1)
	@python3 tests/gate_scan/netlist.py trace --netlist $(2) --chains $(3) --spares $(4) > $(1)/trace.log 2>&1; \
		echo $$? > $(1)/trace.status
	@grep -E '^(ok|FAIL|spares:|scan trace)|^ {7}' $(1)/trace.log || tail -5 $(1)/trace.log
endef

# $(1) folder, $(2) netlist, $(3) chain file
# Spare flops are on no chain, so the chain file's lengths leave them out of the flush.
define scan_check
	$(call scan_trace,$(1),$(2),$(3),$(TEST_SPARES))
	$(call test_sim,$(1),scan_tb,$(2),+chains=$(abspath $(3)))
	@grep -E '^(chain [0-9]|pwr_rail_on|scan_tb)' $(1)/scan_tb.log || tail -20 $(1)/scan_tb.log
endef

# shift through every chain of the final netlist
gate-scan:
	$(call test_inputs,$(TEST_NETLIST) $(TEST_CHAINS) $(TEST_SPARES))
	$(call scan_check,$(GATE_SCAN_DIR)/scan,$(GATE_SCAN_COPY),$(TEST_CHAINS))
	@if [ "$$(cat $(GATE_SCAN_DIR)/scan/trace.status)$$(cat $(GATE_SCAN_DIR)/scan/scan_tb.status)" = 00 ]; then \
		echo "gate-scan: every chain matches the chain file and shifts with its exact length; $$(grep '^spares:' $(GATE_SCAN_DIR)/scan/trace.log)"; \
	else \
		echo "gate-scan: failed, see $(GATE_SCAN_DIR)/scan"; exit 1; \
	fi

# The scan check must find a flop taken out of a chain, a rail that test mode does not hold, a
# functional flop left plain and a spare on a chain, the last two by the trace. The spare on a chain
# has a plain spare flop added beside it in each domain, which the trace and the flush must pass, so
# the trace counts the layout's spare flops and these two.
gate-scan-bad:
	$(call test_inputs,$(TEST_NETLIST) $(TEST_CHAINS) $(TEST_SPARES))
	@python3 tests/gate_scan/netlist.py prepare --netlist $(GATE_SCAN_COPY) --chains $(TEST_CHAINS) \
		--bypass $(SCAN_BYPASS) --out $(GATE_SCAN_DIR)/scan_bad/$(TOP).v
	$(call scan_check,$(GATE_SCAN_DIR)/scan_bad,$(GATE_SCAN_DIR)/scan_bad/$(TOP).v,$(TEST_CHAINS))
	@cd $(GATE_SCAN_DIR)/scan_bad && \
	if [ "$$(cat trace.status)" != 0 ] && [ "$$(cat scan_tb.status)" != 0 ] && \
		grep -q '^FAIL chain $(SCAN_BYPASS_CHAIN) ' trace.log && \
		[ "$$(grep -Ec ' [1-9][0-9]* mismatches' scan_tb.log)" = 1 ] && \
		grep -Eq '^chain $(SCAN_BYPASS_CHAIN) .* [1-9][0-9]* mismatches' scan_tb.log; then \
		echo "gate-scan-bad: the bypassed flop was found in chain $(SCAN_BYPASS_CHAIN) alone, as it must be"; \
	else \
		echo "gate-scan-bad: the bypassed flop was not found in chain $(SCAN_BYPASS_CHAIN)"; exit 1; \
	fi
	@python3 tests/gate_scan/netlist.py prepare --netlist $(GATE_SCAN_COPY) --tie '$(RAIL_FAULT)' \
		--out $(GATE_SCAN_DIR)/rail_bad/$(TOP).v
	$(call test_sim,$(GATE_SCAN_DIR)/rail_bad,scan_tb,$(GATE_SCAN_DIR)/rail_bad/$(TOP).v,+chains=$(abspath $(TEST_CHAINS)))
	@grep -E '^(pwr_rail_on|scan_tb)' $(GATE_SCAN_DIR)/rail_bad/scan_tb.log || tail -20 $(GATE_SCAN_DIR)/rail_bad/scan_tb.log
	@cd $(GATE_SCAN_DIR)/rail_bad && \
	if [ "$$(cat scan_tb.status)" != 0 ] && grep -Eq '^pwr_rail_on low [1-9]' scan_tb.log; then \
		echo "gate-scan-bad: pwr_rail_on fell with the test-mode hold removed, as it must"; \
	else \
		echo "gate-scan-bad: pwr_rail_on did not fall with the test-mode hold removed"; exit 1; \
	fi
	@python3 tests/gate_scan/netlist.py prepare --netlist $(GATE_SCAN_COPY) --chains $(TEST_CHAINS) --plain $(PLAIN_FLOP) \
		--chains-out $(GATE_SCAN_DIR)/plain_bad/scan_chains.txt --out $(GATE_SCAN_DIR)/plain_bad/$(TOP).v
	$(call scan_trace,$(GATE_SCAN_DIR)/plain_bad,$(GATE_SCAN_DIR)/plain_bad/$(TOP).v,$(GATE_SCAN_DIR)/plain_bad/scan_chains.txt,$(TEST_SPARES))
	@cd $(GATE_SCAN_DIR)/plain_bad && \
	if [ "$$(cat trace.status)" != 0 ] && [ "$$(grep -c '^FAIL' trace.log)" = 1 ] && \
		grep -q '^FAIL 1 functional flops are plain' trace.log; then \
		echo "gate-scan-bad: the plain functional flop was found, and nothing else, as it must be"; \
	else \
		echo "gate-scan-bad: the plain functional flop was not found alone"; exit 1; \
	fi
	@python3 tests/gate_scan/netlist.py prepare --netlist $(GATE_SCAN_COPY) --chains $(TEST_CHAINS) --spare $(SPARE_ON_CHAIN) \
		--add-spares --spares $(TEST_SPARES) --chains-out $(GATE_SCAN_DIR)/spare_bad/scan_chains.txt \
		--spares-out $(GATE_SCAN_DIR)/spare_bad/spares.csv --out $(GATE_SCAN_DIR)/spare_bad/$(TOP).v
	$(call scan_trace,$(GATE_SCAN_DIR)/spare_bad,$(GATE_SCAN_DIR)/spare_bad/$(TOP).v,$(GATE_SCAN_DIR)/spare_bad/scan_chains.txt,$(GATE_SCAN_DIR)/spare_bad/spares.csv)
	$(call test_sim,$(GATE_SCAN_DIR)/spare_bad,scan_tb,$(GATE_SCAN_DIR)/spare_bad/$(TOP).v,+chains=$(abspath $(GATE_SCAN_DIR)/spare_bad/scan_chains.txt))
	@grep -E '^scan_tb' $(GATE_SCAN_DIR)/spare_bad/scan_tb.log || tail -20 $(GATE_SCAN_DIR)/spare_bad/scan_tb.log
	@expected=$$(( $$(grep -c '_dff_' $(TEST_SPARES)) + 2 )); cd $(GATE_SCAN_DIR)/spare_bad && \
	if [ "$$(cat trace.status)" != 0 ] && [ "$$(cat scan_tb.status)" = 0 ] && [ "$$(grep -c '^FAIL' trace.log)" = 2 ] && \
		grep -q '^FAIL 1 spares are on a chain' trace.log && grep -q '^FAIL 1 spare flops are scan flops' trace.log && \
		grep -q "^spares: $$expected spare flops" trace.log; then \
		echo "gate-scan-bad: the spare on chain $(firstword $(subst :, ,$(SPARE_ON_CHAIN))) was found, and not the two plain spares beside it, which the flush passed, as it must be"; \
	else \
		echo "gate-scan-bad: the spare on a chain was not found alone"; exit 1; \
	fi

# $(1) folder, $(2) netlist
define bist_check
	$(call test_sim,$(1),bist_tb,$(2))
	@grep -E '^(tracking|memory test|BIST_|interval bank|vote bank|bist_tb)' $(1)/bist_tb.log || tail -20 $(1)/bist_tb.log
endef

# March C- on all 16 memories, started and read out by configuration words
gate-bist:
	$(call test_inputs,$(TEST_NETLIST))
	$(call bist_check,$(GATE_SCAN_DIR)/bist,$(GATE_SCAN_COPY))
	@if [ "$$(cat $(GATE_SCAN_DIR)/bist/bist_tb.status)" = 0 ]; then \
		echo "gate-bist: every memory passed"; \
	else \
		echo "gate-bist: failed, see $(GATE_SCAN_DIR)/bist"; exit 1; \
	fi

# the memory test must fail exactly the memory whose read data bit is held
gate-bist-bad:
	$(call test_inputs,$(TEST_NETLIST))
	@python3 tests/gate_scan/netlist.py prepare --netlist $(GATE_SCAN_COPY) --tie '$(MEMORY_FAULT)' \
		--out $(GATE_SCAN_DIR)/bist_bad/$(TOP).v
	$(call bist_check,$(GATE_SCAN_DIR)/bist_bad,$(GATE_SCAN_DIR)/bist_bad/$(TOP).v)
	@cd $(GATE_SCAN_DIR)/bist_bad && \
	if [ "$$(cat bist_tb.status)" != 0 ] && grep -q '^BIST_FAIL $(MEMORY_FAULT_MASK)$$' bist_tb.log; then \
		echo "gate-bist-bad: BIST_FAIL reads $(MEMORY_FAULT_MASK) with the held bit, as it must"; \
	else \
		echo "gate-bist-bad: BIST_FAIL does not read $(MEMORY_FAULT_MASK) with the held bit"; exit 1; \
	fi
