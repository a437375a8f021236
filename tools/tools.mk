SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
# Synthesis maps for area and delay together at high effort, and drops or joins registers that are
# constant, equal or complementary from reset on (run record Cell, area and power recovery of
# release 1.2). The design is built flat, keeping the best of four draws by the estimate, and
# SYNTH_UNITS=apart builds the units each on its own. A trial may set others on make's command line.
SYNTH_OPTIONS ?= -goal balanced -effort high -tries 4
SYNTH_REGISTERS ?= free
SYNTH_UNITS ?= flat
PNR_RUN = $(PNR) -exit
EQUIV_RUN = bash tools/equiv.sh

# Batch simulation for the project's checks, kit cells without timing
SIM_BATCH = tools/simulate.sh

# Procedures of the layout stages that use the place-and-route tool's own commands
export FLOW_HOOKS := tools/hooks.tcl
