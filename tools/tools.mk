# Tools of the flow: synthesis, layout, simulation and equivalence

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | tail -1; $(PNR) -version 2>&1 | tail -1; $(EQCHECK) --version 2>&1 | tail -1)

# Synthesis: $(call synthesize,FOLDER,LANES,FILE_LIST)
# A leakage price of 0.15 on the leakiest twin keeps the SLVT share near 16%;
# the run fails above the cap.
SLVT_PRICE ?= 0.15
SLVT_CAP   ?= 25
synthesize = SLVT_PRICE=$(SLVT_PRICE) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(SLVT_CAP)

# Layout stage: $(call layout,SCRIPT,LOG)
layout = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# Equivalence of a layout netlist with the RTL: $(call prove,FOLDER,LANES,FILE_LIST,NETLIST,STAGES)
EQCHECK_WALL ?= 1800
prove = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(EQCHECK_WALL) $(THREADS)
