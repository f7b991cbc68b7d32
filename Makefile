include tools/tools.mk

TOP := adana_mtk
BUILD := build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
NETLIST := $(SYNTH_DIR)/$(TOP).v
GDS := $(ECO_DIR)/$(TOP).gds

SETTINGS := flow/settings.tcl flow/settings.py
VIEWS := flow/libraries.tcl flow/domains.tcl
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(wildcard design.json) tools/synth.tcl constraints/$(TOP)_func.sdc
FLOORPLAN_INPUTS := $(NETLIST) $(SETTINGS) $(VIEWS) flow/netlist.py flow/floorplan.py flow/pins.py \
	flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
IR_SCRIPTS := $(FLOORPLAN_DIR)/taps.txt $(SETTINGS) $(VIEWS) flow/ir_estimate.tcl constraints/$(TOP)_func.sdc
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/plan.tcl $(SETTINGS) $(VIEWS) flow/place.tcl flow/load_tree.tcl flow/spares.tcl tools/hooks/repair_settings.tcl \
	flow/scan_stitch.tcl constraints/$(TOP)_func.sdc
CTS_INPUTS := $(PLACE_DIR)/$(TOP).odb $(SETTINGS) $(VIEWS) flow/stage.tcl flow/cts.tcl flow/clock_trunk.tcl flow/port_clocks.tcl tools/hooks/clock_tree.tcl tools/hooks/repair_settings.tcl constraints/$(TOP)_func.sdc
ROUTE_INPUTS := $(CTS_DIR)/$(TOP).odb $(SETTINGS) $(VIEWS) flow/stage.tcl flow/spares.tcl flow/decap.tcl flow/route.tcl constraints/$(TOP)_func.sdc
ECO_INPUTS := $(ROUTE_DIR)/$(TOP).odb $(SETTINGS) $(VIEWS) flow/stage.tcl flow/clock_trunk.tcl flow/eco.tcl tools/hooks/routed_repair.tcl \
	tools/hooks/repair_settings.tcl constraints/$(TOP)_func.sdc
CHECK_INPUTS := $(ECO_DIR)/$(TOP).def $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/spares.csv $(FLOORPLAN_DIR)/plan.json $(SETTINGS) \
	tests/check_floorplan.py flow/spare_table.py
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: flow synth floorplan ir place cts route eco gds clocks picture check-floorplan check-floorplan-bad check-outline-bad FORCE

# flow
flow: synth floorplan place cts clocks route eco gds check-floorplan check-route

synth: $(NETLIST)

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/ir.rpt

ir: $(FLOORPLAN_DIR)/ir.rpt

place: $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).png $(PLACE_DIR)/ir.rpt

cts: $(CTS_DIR)/$(TOP).odb

route: $(ROUTE_DIR)/$(TOP).odb

eco: $(ECO_DIR)/$(TOP).odb

gds: $(GDS)

clocks: $(CTS_DIR)/clocks.rpt

picture: $(PLACE_DIR)/$(TOP).png $(ECO_DIR)/$(TOP).png $(ECO_DIR)/$(TOP)_detail.png

# A stage runs again only when the content of one of its inputs changes: each stamp is
# rewritten only when the checksums differ from the last run's.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_logged
	@echo "$(1): $(2)"
	@$(2) > $(3) 2>&1 || { tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; }
endef

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(content_stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_logged,synth,$(SYNTH_RUN) $(SYNTH_DIR),$(SYNTH_DIR)/synth.log)

$(FLOORPLAN_DIR)/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/plan.tcl $(FLOORPLAN_DIR)/plan.json $(FLOORPLAN_DIR)/taps.txt &: $(FLOORPLAN_DIR)/inputs.sha
	python3 flow/floorplan.py --netlist $(NETLIST) --out $(FLOORPLAN_DIR)
	python3 flow/pins.py --netlist $(NETLIST) --plan $(FLOORPLAN_DIR)/plan.json --out $(FLOORPLAN_DIR)
	$(call run_logged,floorplan,env NETLIST=$(NETLIST) STAGE_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@grep -E '^(domains|scan|pdn):|utilization' $(FLOORPLAN_DIR)/floorplan.log

# static drop fed from the taps alone, at an estimated workload power
.SECONDARY: $(FLOORPLAN_DIR)/ir.inputs.sha $(PLACE_DIR)/ir.inputs.sha

%/ir.inputs.sha: %/$(TOP).odb $(IR_SCRIPTS) FORCE
	$(content_stamp)

%/ir.rpt: %/ir.inputs.sha
	$(call run_logged,ir,env STAGE_DIR=$* DATABASE=$*/$(TOP).odb TAPS=$(FLOORPLAN_DIR)/taps.txt $(PNR_RUN) flow/ir_estimate.tcl,$*/ir.log)
	@cat $@

$(PLACE_DIR)/inputs.sha: $(PLACE_INPUTS) FORCE
	$(content_stamp)

$(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/scan_chains.txt $(PLACE_DIR)/spares.csv &: $(PLACE_DIR)/inputs.sha
	$(call run_logged,place,env FLOORPLAN_DIR=$(FLOORPLAN_DIR) STAGE_DIR=$(PLACE_DIR) $(PNR_RUN) flow/place.tcl,$(PLACE_DIR)/place.log)
	@grep -E '^(domains|scan):|^worst slack|^tns|utilization' $(PLACE_DIR)/place.log

%/$(TOP).png: %/$(TOP).def flow/picture.tcl
	$(call run_logged,picture,env DEF=$*/$(TOP).def IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl,$*/picture.log)

# a part of the central band with a spare group, the spares and the decap highlighted and the wires left out
DETAIL_AREA := 1380 1000 1520 1100

$(ECO_DIR)/$(TOP)_detail.png: $(ECO_DIR)/$(TOP).def flow/picture.tcl
	$(call run_logged,picture,env DEF=$< IMAGE=$@ AREA="$(DETAIL_AREA)" HIDE_WIRES=1 HIGHLIGHT="*spare_g* *decap_*" WIDTH=800 \
		$(PICTURE_HIGHLIGHT_RUN) flow/picture.tcl,$(ECO_DIR)/picture_detail.log)

$(CTS_DIR)/inputs.sha: $(CTS_INPUTS) FORCE
	$(content_stamp)

$(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).def &: $(CTS_DIR)/inputs.sha
	$(call run_logged,cts,env PLACE_DIR=$(PLACE_DIR) STAGE_DIR=$(CTS_DIR) $(PNR_RUN) flow/cts.tcl,$(CTS_DIR)/cts.log)
	@grep -E '^(domains|cts):|^worst slack|^tns' $(CTS_DIR)/cts.log

# insertion delay, skew and the memories' clock lead of the built tree
$(CTS_DIR)/clocks.rpt: $(CTS_DIR)/$(TOP).odb flow/clock_report.tcl
	$(call run_logged,clocks,env DATABASE=$(CTS_DIR)/$(TOP).odb STAGE_DIR=$(CTS_DIR) $(PNR_RUN) flow/clock_report.tcl,$(CTS_DIR)/clocks.log)
	@tail -4 $(CTS_DIR)/clocks.log

# the report must fail on the placed design, whose memories have no clock lead yet
.PHONY: clocks-bad
clocks-bad: $(PLACE_DIR)/$(TOP).odb flow/clock_report.tcl
	@mkdir -p $(BUILD)/clocks_bad
	@if env DATABASE=$(PLACE_DIR)/$(TOP).odb STAGE_DIR=$(BUILD)/clocks_bad $(PNR_RUN) flow/clock_report.tcl \
		> $(BUILD)/clocks_bad/clocks.log 2>&1; then \
		tail -4 $(BUILD)/clocks_bad/clocks.log; echo "clocks-bad: the placed design passed"; exit 1; \
	else \
		grep 'clocks:' $(BUILD)/clocks_bad/clocks.log | tail -1; \
		echo "clocks-bad: the placed design was rejected, as it must be"; \
	fi

$(ROUTE_DIR)/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(content_stamp)

$(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).v &: $(ROUTE_DIR)/inputs.sha
	$(call run_logged,route,env CTS_DIR=$(CTS_DIR) STAGE_DIR=$(ROUTE_DIR) $(PNR_RUN) flow/route.tcl,$(ROUTE_DIR)/route.log)
	@grep -E '^(domains|route):|^worst slack|^tns|violations' $(ROUTE_DIR)/route.log | tail -12

# timing repair on the extracted routed wires, and the routing that it takes
$(ECO_DIR)/inputs.sha: $(ECO_INPUTS) FORCE
	$(content_stamp)

$(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v &: $(ECO_DIR)/inputs.sha
	$(call run_logged,eco,env ROUTE_DIR=$(ROUTE_DIR) STAGE_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco.tcl,$(ECO_DIR)/eco.log)
	@grep -E '^(domains|eco):|^worst slack|^tns|violations' $(ECO_DIR)/eco.log | tail -12

$(ECO_DIR)/scan_chains.txt: $(PLACE_DIR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# spare cells of the final layout, for the checks and the views
$(ECO_DIR)/spares.csv: $(ECO_DIR)/$(TOP).def flow/spare_table.py
	python3 flow/spare_table.py --def $< --out $@

# routed design merged with the kit's cell and memory layouts, then filled
UNFILLED_GDS := $(ECO_DIR)/$(TOP)_unfilled.gds
GDS_LEFS := --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	--lef $(KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(KIT_GDS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_MAP := --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(UNFILLED_GDS): $(ECO_DIR)/$(TOP).def flow/gds.py
	python3 flow/gds.py --def $< --top $(TOP) --out $@ $(GDS_MAP) $(GDS_LEFS) \
		--gds $(KIT_GDS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT_GDS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
		--gds $(KIT_GDS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# The fill keeps off the long nets of the paths that end within FILL_GUARD_SLACK of setup at slow
# (specification, section Fill).
FILL_GUARD_SLACK := 0.20
FILL_GUARD_LENGTH := 100
FILL_NETS := $(ECO_DIR)/fill_nets.txt

$(FILL_NETS): $(ECO_DIR)/$(TOP).odb flow/fill_nets.tcl flow/stage.tcl $(SETTINGS) $(VIEWS)
	$(call run_logged,fill nets,env ECO_DIR=$(ECO_DIR) OUT=$@ GUARD_SLACK=$(FILL_GUARD_SLACK) GUARD_LENGTH=$(FILL_GUARD_LENGTH) \
		$(PNR_RUN) flow/fill_nets.tcl,$(ECO_DIR)/fill_nets.log)
	@tail -1 $(ECO_DIR)/fill_nets.log

$(GDS): $(UNFILLED_GDS) $(ECO_DIR)/$(TOP).def $(FILL_NETS) flow/fill.py
	$(call run_logged,fill,python3 flow/fill.py --gds $(UNFILLED_GDS) --def $(ECO_DIR)/$(TOP).def --top $(TOP) --clock-port clk \
		--guard-nets $(FILL_NETS) --out $(ECO_DIR)/$(TOP)_filling.gds $(GDS_MAP) $(GDS_LEFS),$(ECO_DIR)/fill.log)
	@tail -8 $(ECO_DIR)/fill.log
	@mv $(ECO_DIR)/$(TOP)_filling.gds $@

# floorplan and scan targets of the placed design; the spare groups' reach is the specification's
SPARE_REACH := PD_TRK=250 PD_AO=300

check-floorplan: $(CHECK_INPUTS)
	python3 tests/check_floorplan.py --def $(ECO_DIR)/$(TOP).def --plan $(FLOORPLAN_DIR)/plan.json \
		--chains $(ECO_DIR)/scan_chains.txt --spares $(ECO_DIR)/spares.csv --spare-reach $(SPARE_REACH)

# router violations and negative slack only where sign-off lists them as pending
.PHONY: check-route check-route-bad
ROUTE_CHECK = python3 tests/check_route.py --lef $(KIT_LEF)/sg13g2_stdcell.lef

check-route: $(ECO_DIR)/$(TOP).odb tests/check_route.py
	$(ROUTE_CHECK) --log $(ECO_DIR)/eco.log --def $(ECO_DIR)/$(TOP).def --pending signoff/pending

# the check must reject violations, a setup miss that no pending row lists, and too little decap
check-route-bad:
	@mkdir -p $(BUILD)/check_route_bad
	@if $(ROUTE_CHECK) --log tests/cases/route_bad/route.log --def tests/cases/route_bad/design.def \
		--pending tests/cases/route_bad/pending > $(BUILD)/check_route_bad/check.log 2>&1; then \
		cat $(BUILD)/check_route_bad/check.log; echo "check-route-bad: the bad case passed"; exit 1; \
	fi
	@for fault in "router violations" "setup slack" "PD_TRK has" "PD_AO has"; do \
		grep "^FAIL.*$$fault" $(BUILD)/check_route_bad/check.log || { cat $(BUILD)/check_route_bad/check.log; \
		echo "check-route-bad: '$$fault' was not rejected"; exit 1; }; \
	done
	@echo "check-route-bad: the bad case was rejected, as it must be"

# the floorplan must refuse an outline that the cells no longer fit
check-outline-bad: $(NETLIST)
	@if python3 flow/floorplan.py --netlist $(NETLIST) --out $(BUILD)/check_outline_bad \
		--settings tests/cases/outline_bad/settings.tcl > $(BUILD)/check_outline_bad.log 2>&1; then \
		cat $(BUILD)/check_outline_bad.log; echo "check-outline-bad: the small outline passed"; exit 1; \
	else \
		cat $(BUILD)/check_outline_bad.log; echo "check-outline-bad: the small outline was refused, as it must be"; \
	fi

# The check must reject a placed design that breaks the targets, and each scan and spare fault of
# the case must be among the reasons.
FLOORPLAN_BAD_DIR := $(BUILD)/check_floorplan_bad

check-floorplan-bad:
	@python3 tests/cases/floorplan_bad/make_case.py $(FLOORPLAN_BAD_DIR)
	@python3 flow/spare_table.py --def $(FLOORPLAN_BAD_DIR)/design.def --out $(FLOORPLAN_BAD_DIR)/spares.csv
	@if python3 tests/check_floorplan.py --def $(FLOORPLAN_BAD_DIR)/design.def \
		--plan tests/cases/floorplan_bad/plan.json --chains tests/cases/floorplan_bad/scan_chains.txt \
		--spares $(FLOORPLAN_BAD_DIR)/spares.csv --spare-reach $(SPARE_REACH) > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; then \
		cat $(FLOORPLAN_BAD_DIR)/check.log; echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' $(FLOORPLAN_BAD_DIR)/check.log
	@while read -r reason; do \
		grep -q "^FAIL  $$reason " $(FLOORPLAN_BAD_DIR)/check.log || { echo "check-floorplan-bad: '$$reason' did not fail"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check-floorplan-bad: the bad case was rejected, a spare in a chain and a plain functional flop among the reasons, as it must be"

FORCE:

# tests, benches and models
SIGNOFF := signoff run signoff/$(TOP).toml -j 8
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: ci function early model

# sign-off's lock, design, bench, coverage and mutants checks on the sources
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# The whole sign-off on the flow's layout, after the hand-off views and the project's own checks
# of that layout; the views' port timing then reads sign-off's extraction. SIGNOFF_ARGS may add
# --record or --release.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
OWN_CHECKS := crossings gate-scan gate-bist gate-reset gate-power-cycle power-order clocks check-spares drc-cut

.PHONY: signoff signoff-whole signoff-after
# The kit's density rules take about half an hour, so they run beside sign-off; -k lets every
# check finish and the run still fails if one fails.
signoff: flow
	$(MAKE) views $(OWN_CHECKS)
	$(MAKE) -k -j 2 --output-sync=target signoff-after density

signoff-whole:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/whole

signoff-after: signoff-whole
	$(MAKE) check-views limit-ratio power-good-lead

# constraints and taps of the placed design in every mode and corner
early: $(PLACE_DIR)/$(TOP).def
	$(SIGNOFF) --early $(PLACE_DIR)/$(TOP).def --out $(SIGNOFF_DIR)/early

# the interval bank's Murphi model, outside CI
model:
	command -v rumur >/dev/null || apt-get install -y -qq rumur
	MODEL_BUILD_DIR=$(abspath $(BUILD))/model sh model/murphi/run.sh

# what every landing must pass
ci:
	sh tests/run_ci.sh

EQUIV_DIR := $(BUILD)/equiv
BAD_NETLIST := $(EQUIV_DIR)/bad_input/$(TOP).v

.PHONY: equiv equiv-synth equiv-place equiv-route equiv-bad

# equivalence of the synthesized and the routed netlist with the RTL
equiv: equiv-synth equiv-route

equiv-synth: $(NETLIST)
	$(EQUIV_RUN) synth

equiv-place: $(PLACE_DIR)/$(TOP).odb
	$(EQUIV_RUN) place

equiv-route: $(ECO_DIR)/$(TOP).v
	$(EQUIV_RUN) $(ECO_DIR)/$(TOP).v --name route

# the check must refute a netlist whose scan output clamp is an OR in place of an AND
equiv-bad: $(NETLIST)
	python3 tests/swap_cell.py --netlist $(NETLIST) --instance 'g_bit[2].u_and' \
		--from sg13g2_and2_1 --to sg13g2_or2_1 --out $(BAD_NETLIST)
	@$(EQUIV_RUN) $(BAD_NETLIST) --name bad > $(EQUIV_DIR)/bad.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then \
		grep '^Verdict' $(EQUIV_DIR)/bad.log; echo "equiv-bad: the changed gate was found, as it must be"; \
	else \
		tail -20 $(EQUIV_DIR)/bad.log; echo "equiv-bad: the changed netlist was not refuted (exit $$status)"; exit 1; \
	fi

include tests/crossings.mk
include tests/gate_scan/gate_scan.mk
include tests/gate_power/gate_power.mk
include tests/views.mk
include tests/spares.mk
include tests/limits.mk
include tests/density.mk
include tests/drc_cut.mk
include tests/decap.mk
include tests/fill_timing.mk
include tests/lead.mk
include tests/power.mk
include tests/power_order/power_order.mk
include tests/integration/integration.mk
include tests/sequence/sequence.mk
