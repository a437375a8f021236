SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit
EQUIV_RUN = bash tools/equiv.sh

# Batch simulation for the project's checks, kit cells without timing
SIM_BATCH = tools/simulate.sh

# Procedures of the layout stages that use the place-and-route tool's own commands
export FLOW_HOOKS := tools/hooks.tcl
