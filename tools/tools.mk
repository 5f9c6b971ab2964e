# Tools of the flow and their options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 8

# Synthesis reads its settings from the environment that the Makefile exports
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout steps run one script each. The floorplan step reads the constraints first and runs
# strict, so that a constraint that matches nothing stops it (LPN-0300). The steps source the
# hooks in tools/hooks, which hold the options of laypnr's own.
PNR_RUN = FLOW_HOOKS=tools/hooks $(PNR) -exit
PNR_STRICT_RUN = FLOW_HOOKS=tools/hooks $(PNR) --no-guess -exit

# Scripts that only read a database
PNR_READ = $(PNR) -exit

# Equivalence of a netlist with the RTL: tools/equiv.sh LEVEL NETLIST
EQUIV_RUN = tools/equiv.sh

# Testbench runs with the memory assertions bound in: tools/run_bench.sh ENGINE [PLUSARGS]
BENCH_RUN = tools/run_bench.sh $(SIM)
