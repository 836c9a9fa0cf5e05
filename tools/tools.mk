# TOOLS
PNR_THREADS ?= 4
SIM_THREADS ?= 4

SYNTH_RUN = gatesyn
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
STA_RUN = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
SIM_RUN = poppy sim --threads $(SIM_THREADS)
EQUIV_RUN = eqcheck --threads $(SIM_THREADS)

# HOOKS
# Steps that only this router has, sourced by the layout scripts where they exist.
export CLOCK_TREE_HOOK := $(abspath tools/hooks/clock_tree.tcl)
export CLOCK_REPAIR_HOOK := $(abspath tools/hooks/clock_repair.tcl)
export ECO_ROUTE_HOOK := $(abspath tools/hooks/eco_route.tcl)
