# Tool commands and recipes

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
LEC = eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SYNTH_EFFORT ?= medium
export SYNTH_THREADS SYNTH_EFFORT

# Synthesis
run_synth = $(SYNTH) tools/synth.tcl

# One layout stage, given its script
run_pnr = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Layout steps that use laypnr's own commands or options
export PNR_HOOKS = tools/hooks

# Equivalence of the placed netlist with the RTL
run_lec = tclsh tools/lec.tcl

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(LEC) --version

# Simulation
# $(call run_sim,NAME,TOP,FILE_LIST,LOG)
# A bench ends with its own PASS or FAIL line. A run that stops before it,
# or exits non-zero after it, gets a FAIL line here.
SIM_SEED ?= 1
run_sim = set -o pipefail; \
	$(SIM) sim -nospecify --timescale 1ns/1ps --seed $(SIM_SEED) --top $(2) -f $(3) 2>&1 | tee $(4) && tail -n 1 $(4) | grep -q '^PASS $(1):' \
	|| { tail -n 1 $(4) | grep -q '^FAIL $(1):' || echo "FAIL $(1): no PASS from the simulation, see $(4)"; exit 1; }

# Simulator command for one run of the top-level bench; the caller appends
# the file list and the plusargs
bench_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --top bojnice_eq_tb -f

# Simulator command for one run of the bench whose top module is the argument;
# the caller appends the file list and the plusargs
top_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --top $(1) -f

# One testbench run
# $(call run_bench,FILE_LIST,PLUSARGS,LOG)
run_bench = $(SIM) sim -nospecify --timescale 1ns/1ps --seed $(SIM_SEED) --top bojnice_eq_tb -f $(1) $(2) > $(3) 2>&1
