# TOOLS
# Synthesis is gatesyn, layout is laypnr, equivalence is eqcheck and simulation is poppy. Pictures come
# from OpenROAD itself, which cannot read laypnr's databases and takes the DEF.
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
PICTURE_EXE ?= openroad
HOOK_DIR = tools/hooks

# Commands used by the Makefile
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl
LAYOUT = $(LAYOUT_EXE) -threads $(THREADS) -exit
PICTURE = env QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit
EQUIV_REFERENCE = $(SYNTH_EXE) ref
EQUIV = tools/equiv.sh
TOOL_VERSIONS = { $(SYNTH_EXE) --version; $(LAYOUT_EXE) -version; $(EQUIV_EXE) --version; $(SIM_EXE) --version; }
