# synthesis, placement and routing, and the open tools that draw and stand in
SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad
THREADS := 8

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit
# highlighted cells need the viewer's window, drawn offscreen
PICTURE_HIGHLIGHT_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads $(THREADS) -no_splash -exit

# equivalence of the flow's netlists with the RTL
EQUIV_RUN = python3 tools/equiv.py

# gate-level scan and memory test benches: $(call TEST_SIM_RUN,FILE_LIST,TOP)
TEST_SIM_RUN = poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --threads 4 --seed 1 -f $(1) --top $(2)

# gate-level simulation of the flow's netlists, without timing and with the
# memories' functional models: file list, include folders, top, seed
GATE_SIM = poppy sim -nospecify +define+FUNCTIONAL
GATE_SIM_RUN = $(GATE_SIM) -f $(1) $(addprefix +incdir+,$(2)) --top $(3) --seed $(4)
