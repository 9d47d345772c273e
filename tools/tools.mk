# ------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout, simulation and proof
# ------------------------------------------------------------------
# Every run is pinned to the same thread count so that it repeats.
THREADS ?= 4

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The run record makes a failed SDC command end the run with an error.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn --run-record

# usage: $(call synthesize,TOP,OUT,SDC,RTL,BLACKBOXES)
define synthesize
SYNTH_BLACKBOXES="$(5)" $(SYNTH) $(2)/reports/synth.run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/reports/synth.log 2>&1 || { tail -20 $(2)/reports/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]' $(2)/reports/synth.log
endef

# ------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------
# laypnr takes OpenROAD's scripts, and the layout makefile puts the
# script's name after this command.
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Parasitics that the fix after route and flat timing read come from
# OpenROAD's extractor, which sign-off runs. laypnr's own extraction
# spreads a long wire's coupling along it, and read crossing slews about
# 1.5 times and hold 10 ps kinder than sign-off in runs T20 and T21.
EXTRACT = openroad -threads $(THREADS) -no_splash -exit

# Settings of laypnr itself, which the top's stages source
export LAYOUT_HOOK := tools/layout_hook.tcl

# Settings of laypnr itself, which the ECO stages of both levels source
export ECO_HOOK := tools/eco_hook.tcl

# laypnr's route cut by wall time, which the top's ECO stages source
export ROUTE_HOOK := tools/route_hook.tcl

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
SIM = poppy sim --threads $(THREADS)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# usage: $(call prove,TOP,NETLIST,WORK,CLOCKS,HINTS,REMOVED_PORTS,RTL)
define prove
THREADS=$(THREADS) tools/eqcheck/prove.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7)
endef

# ------------------------------------------------------------------
# Gate-level simulations
# ------------------------------------------------------------------
# A netlist runs in four states from an unknown start, with the cells'
# delays and timing checks off. The netlists carry no time unit.
SIM_NETLIST = $(SIM) -nospecify --timescale 1ns/1ps

# usage: $(call simulate_netlist,TESTBENCH,FILES,PLUSARGS)
simulate_netlist = $(SIM_NETLIST) --top $(1) $(2) $(3)

# The RTL testbench with its probe of the descriptor queue built in
# usage: $(call simulate_bench_probe,FILES,PLUSARGS)
simulate_bench_probe = $(SIM) --timescale 1ns/1ps +define+SFC_TB_PROBE --top lovcen_sfc_tb $(1) $(2)
