# Tool commands

THREADS := 8

# Synthesis: $(call synthesize,TOP,NETLIST,REPORT_DIR,SDC,RTL,LIBERTY)
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = DESIGN=$(1) NETLIST=$(2) REPORT_DIR=$(3) SDC_FILE=$(4) RTL_FILES="$(5)" SYNTH_LIBS="$(6)" \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }; \
	grep -E '^(synthesis:|Note: \[FLOW-04[06]\])' $(3)/synth.log

# Place and route: $(call layout,SCRIPT,BUILD_DIR,LOG)
PNR_TOOL := laypnr
PNR_OPTIONS := -threads $(THREADS) -no_splash -exit
layout = BUILD_DIR=$(2) $(PNR_TOOL) $(PNR_OPTIONS) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	grep -E '^(flow|scan):' $(3)

# Bound the clock tree's skew
# The tree builder spends skew on timing unless told otherwise. The partition's port registers must arrive within
# 33 ps (5% of the period) of their mean, and the flow's clock stage passes this on to clock_tree_synthesis.
# The partition's bound is tighter: the spread of its registers' insertion delay sets most of the clock skew
# across the levels, which is planned at 20 ps of the project's 30. At 15 ps the top's register tree came out
# 15 ps earlier against the partitions' trunks once routed, which no trunk sizing could follow.
export CTS_ARGS := -max_skew 30
export PART_CTS_ARGS := -max_skew 12
export REG_CTS_ARGS := -max_skew 10

# Abstract writer settings, sourced by the views stages
export ABSTRACT_SCRIPT := tools/abstract.tcl

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Settings that count as inputs of a stage
SYNTH_COMMAND := $(SYNTH_TOOL) $(SYNTH_SCRIPT) threads=$(THREADS)
PNR_COMMAND := $(PNR_TOOL) $(PNR_OPTIONS) $(CTS_ARGS) $(PART_CTS_ARGS) $(REG_CTS_ARGS)
