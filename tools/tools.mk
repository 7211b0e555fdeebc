# Synthesis, layout, simulation and equivalence tools and their command lines

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis reads its settings from the environment that the recipe exports.
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# Layout scripts take OpenROAD's commands; the log is written beside the database.
PNR_CMD = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# The hand-off sessions time each gate input on its own, as sign-off does.
PNR_MODEL_TIMING := tools/model_timing.tcl

# Netlist run of the testbench with every net dumped, for power. The recipe
# adds the dump's path, the sources and the plusargs.
SIM_DUMP_CMD = $(SIM_TOOL) sim -nospecify --timescale $(BENCH_TIMESCALE) --threads $(THREADS) \
	--build-threads $(THREADS) --top $(BENCH_TOP) -vcd

# Run of a bench of its own on a netlist or the RTL, in four states from X and
# without a dump. The recipe adds the bench's top, the sources and the
# plusargs. The simulator exits 1 on $error or $fatal.
NETLIST_SIM_CMD = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) \
	--build-threads $(THREADS) --top

# Reference for equivalence: the RTL with the scan outputs taken off
EQUIV_REF_CMD = $(SYNTH_TOOL) ref --names verilog --remove-port scan_out

EQUIV_CMD = $(EQUIV_TOOL) --config

# Versions as the tools print them
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions

# Synthesis warns of a constraint that it can't apply, such as one that matches nothing.
SYNTH_SDC_WARNING := Warning: \[SDC-
