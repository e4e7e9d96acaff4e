THREADS := 4

SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
EQUIV := tclsh tools/equiv.tcl
SIM := poppy sim
# one run of a file list and its top module, as the own checks call it
SIM_RUN = env THREADS=$(THREADS) sh tools/sim_run.sh

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version; poppy --version)

