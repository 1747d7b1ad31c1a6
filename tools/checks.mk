# Command lines of the own checks

CHECK_THREADS := 4

# Layout session: $(call check_layout,SCRIPT,LOG), with the script's settings in the environment
check_layout = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of a layout netlist: $(call check_equiv,TOP,NETLIST,WORK_DIR,RTL,LIBERTY,CLOCKS)
check_equiv = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_RTL="$(4)" EQUIV_LIBS="$(5)" EQUIV_CLOCKS="$(6)" CHECK_THREADS=$(CHECK_THREADS) \
	tools/equiv.sh $(1) $(2) $(3)

# Settings that the hand-off SDC check's session sources after linking
# The router's timer adds delay to an arc whose cell takes one net on two inputs, and sign-off's timer does not.
CHECK_TIMER_SETTINGS := tools/check_timer.tcl

# Four-state simulation of a check bench: $(CHECK_SIM) FILE_LIST TOP
CHECK_SIM := tools/check_sim.sh

# Equivalence of an ECO netlist, guided by the stages of its synthesis
# $(call check_eco_equiv,TOP,NETLIST,STAGES_DIR,WORK_DIR,RTL,LIBERTY,THREADS)
check_eco_equiv = ECO_THREADS=$(7) ECO_RTL="$(5)" ECO_LIBS="$(6)" tools/eqcheck_eco.sh $(1) $(2) $(3) $(4)

# Synthesis wrapper that keeps the inner stages as guides for that check
SYNTH_STAGES_SCRIPT := tools/equiv_stages.tcl
