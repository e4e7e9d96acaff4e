THREADS := 4

SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
EQUIV := tclsh tools/equiv.tcl
SIM := poppy sim

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version; poppy --version)

