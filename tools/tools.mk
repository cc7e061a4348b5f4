# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH := $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
ROUTER_TOOL := laypnr
ROUTER := $(ROUTER_TOOL) -threads 8 -no_splash -exit

# SIMULATION
SIMULATOR_TOOL := poppy
SIMULATOR := $(SIMULATOR_TOOL) sim

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV := tclsh tools/equiv.tcl
EQUIV_WALL_S := 3600
EQUIV_FROZEN := tclsh tools/equiv_rtl.tcl

# OPEN TOOLS
OPENROAD := openroad -threads 8 -no_splash -exit

