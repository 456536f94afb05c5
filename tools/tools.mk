# The tools that run each step, with their own commands and options

# Synthesis: gatesyn, driven by tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
run_synth = gatesyn tools/synth.tcl > $(@D)/1_synth.log 2>&1 || { tail -n 30 $(@D)/1_synth.log; exit 1; }

# Floorplan, placement and views: laypnr, running OpenROAD scripts of flow/
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
pnr = laypnr -exit
run_pnr = $(pnr) $(1) > $(@D)/$(2).log 2>&1 || { tail -n 30 $(@D)/$(2).log; exit 1; }

# Equivalence of a layout's netlist with the RTL: eqcheck, with the reference
# and hints of synthesis
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
run_equiv = tools/equiv.sh $(1)
-include tools/sim.mk
