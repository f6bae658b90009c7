TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr -version 2>&1 | head -n 1; eqcheck --version 2>&1 | head -n 1)

# SYNTHESIS
# Reads DESIGN, SYNTH_FILELIST, RULES, SDC_FILE, SYNTH_DIR, SYNTH_EFFORT and the kit's files from the environment.
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_EFFORT ?= medium
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# A stage is an OpenROAD Tcl script.
PLACE_AND_ROUTE = laypnr -threads $(THREADS) -exit
# The router's own commands, behind procs that the flow scripts call.
export LAYOUT_HOOKS := tools/layout.tcl

# EQUIVALENCE
# $(call prove_equal,TOP,FILELIST,NETLIST,STAGES,WORKDIR,PARAMETER,REMOVED_PORT,HELD_PORTS)
EQUIVALENCE_BUDGET_S ?= 1800
prove_equal = EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8)

# $(call prove_netlists_equal,TOP,GOLDEN,CANDIDATE,WORKDIR,LIBS,CLOCKS), two netlists register by register
prove_netlists_equal = EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) tools/equivalence_netlists.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)"

# $(call prove_eco_equal,TOP,GOLDEN,CANDIDATE,WORKDIR,LIBS,CLOCKS,REMOVED_PORT,HELD_PORTS), a functional ECO's
# netlist against the synthesized netlist of its changed RTL, with scan held off
prove_eco_equal = EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) tools/equivalence_eco.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7) $(8)

# $(call prove_rtl_equal,TOP,GOLDEN_ROOT,GOLDEN_FILELIST,FILELIST,NETLIST,STAGES,WORKDIR,LIBS,CLOCKS,PARAMETERS,BOXES,
# SCAN_ENABLE,RESET_BYPASS), a synthesized netlist against its RTL and against a golden RTL, registers paired by name
prove_rtl_equal = EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) tools/equivalence_rtl.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7) \
    "$(8)" "$(9)" "$(10)" "$(11)" $(12) $(13)

# SPARE MAP
# $(ECO_MAP) TOP LIBERTY SOURCE MAPPED maps a metal-only ECO's patch onto a library of the spare masters.
ECO_MAP := tools/eco_map.sh
