# ------------------------------------------------------------------
# simulation.mk  Scan shift and four-state runs of the netlists
# ------------------------------------------------------------------
# simulate_netlist, the simulator command for a netlist, comes from the
# tool include. Point the netlist variables at the placed netlists
# (5_gpl.v) while the routed ones are not built. Make rebuilds a netlist
# whose layout inputs have changed, and -o with its path keeps it as it is.
SIM_DIR           ?= build/netlist_sims
SIM_SLICE_NETLIST ?= build/sfc_slice/final.v
SIM_TOP_NETLIST   ?= build/lovcen_sfc/final.v
SIM_SECONDS       ?= 900

.PHONY: netlist-sims scan-shift-slice scan-shift-top four-state-slice four-state-top
.PHONY: test-netlist-sims test-scan-shift test-four-state

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
# The kit has Verilog models of its RVT cells alone. The LVT and SLVT
# cells have the same functions, so they take the RVT models under
# their own names, written into the build folder.
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS    = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)) $(KIT_MODEL_DIR)/empty.v

$(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v: $(SIM_DIR)/cells/asap7_%.v: $(KIT_MODELS)
	@test $(words $(KIT_MODELS)) -eq 6 || { echo "cell models missing in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$*/' $(KIT_MODELS) > $@

SIM_FILES = $(KIT_MODELS) $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v \
            $(sort $(wildcard tb/macros/*.sv)) \
            tb/netlist/four_state_pkg.sv tb/netlist/scan_shift_check.sv

# ------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------
# usage: $(call netlist_sim,TESTBENCH,NETLISTS,PLUSARGS,TEST,LOG)
# Leaves the exit code in status, 124 after a time-out.
define netlist_sim
mkdir -p "$$(dirname $(5))"; \
start=$$(date +%s); status=0; \
timeout $(SIM_SECONDS) $(call simulate_netlist,$(1),$(SIM_FILES) tb/netlist/$(1).sv $(2),$(3) +test=$(4)) > $(5) 2>&1 || status=$$?; \
echo "$(4): $(1) on $(2), exit $$status after $$(( $$(date +%s) - start )) s" >> $(5); \
if [ $$status -eq 124 ]; then echo "$(4): time-out after $(SIM_SECONDS) s" >> $(5); fi
endef

# A run passes on exit 0 with its PASS line and no error in the log.
# usage: $(call netlist_verdict,TEST,LOG)
define netlist_verdict
grep -E '^($(1): |ERROR|FATAL)' $(2) | cut -c1-200 || true; \
if [ $$status -ne 0 ] || ! grep -qx '$(1): PASS' $(2) || grep -qE '^(ERROR|FATAL)|: error:' $(2); then \
  grep -E ': error:' $(2) | head -5 || true; echo "$(1): FAIL, log in $(2)"; exit 1; \
fi
endef

# ------------------------------------------------------------------
# Chains from the netlists
# ------------------------------------------------------------------
# Read anew on every run, so that a netlist kept old with -o can't
# leave the chains of an earlier one behind.
# usage: $(call find_chains,ARGUMENTS,PLUSARGS_FILE)
define find_chains
mkdir -p $(dir $(2)); \
python3 tb/netlist/scan_chains.py $(1) --plusargs $(2) > $(basename $(2)).txt \
  || { cat $(basename $(2)).txt; rm -f $(2); exit 1; }
endef

# ------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------
scan-shift-slice: $(SIM_SLICE_NETLIST) $(SIM_FILES) tb/netlist/sfc_slice_netlist_tb.sv
	@$(call find_chains,--slice $(SIM_SLICE_NETLIST),$(SIM_DIR)/slice/chains.args)
	@cat $(SIM_DIR)/slice/chains.txt
	@$(call netlist_sim,sfc_slice_netlist_tb,$(SIM_SLICE_NETLIST),-f $(SIM_DIR)/slice/chains.args,scan_shift,$(SIM_DIR)/slice/scan_shift.log); \
	$(call netlist_verdict,scan_shift,$(SIM_DIR)/slice/scan_shift.log)

four-state-slice: $(SIM_SLICE_NETLIST) $(SIM_FILES) tb/netlist/sfc_slice_netlist_tb.sv
	@$(call netlist_sim,sfc_slice_netlist_tb,$(SIM_SLICE_NETLIST),,four_state,$(SIM_DIR)/slice/four_state.log); \
	$(call netlist_verdict,four_state,$(SIM_DIR)/slice/four_state.log)

# ------------------------------------------------------------------
# Top with the slice netlist in each of its eight places
# ------------------------------------------------------------------
scan-shift-top: $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_FILES) tb/netlist/lovcen_sfc_netlist_tb.sv
	@$(call find_chains,--slice $(SIM_SLICE_NETLIST) --top $(SIM_TOP_NETLIST),$(SIM_DIR)/top/chains.args)
	@sed -n '/^lovcen_sfc/,$$p' $(SIM_DIR)/top/chains.txt
	@$(call netlist_sim,lovcen_sfc_netlist_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST),-f $(SIM_DIR)/top/chains.args,scan_shift,$(SIM_DIR)/top/scan_shift.log); \
	$(call netlist_verdict,scan_shift,$(SIM_DIR)/top/scan_shift.log)

four-state-top: $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_FILES) tb/netlist/lovcen_sfc_netlist_tb.sv
	@$(call netlist_sim,lovcen_sfc_netlist_tb,$(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST),,four_state,$(SIM_DIR)/top/four_state.log); \
	$(call netlist_verdict,four_state,$(SIM_DIR)/top/four_state.log)

# Every run, also after a failure, so that all misses show
netlist-sims:
	@status=0; \
	for target in scan-shift-slice four-state-slice scan-shift-top four-state-top; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------
# Each bad netlist must fail, and for the reason that it was made for.
# The slice netlist itself must pass first, or a failure proves nothing.
test-netlist-sims: test-scan-shift test-four-state

# A bypassed and a cut link in chain 1 of the slice. The chain
# extraction must refuse both, and the simulation, given the chains of
# the intact netlist, must fail chain 1 alone.
test-scan-shift: scan-shift-slice tests/cases/scan_shift/break_link.py
	@for mode in bypass cut; do \
	  netlist=$(SIM_DIR)/cases/slice_$$mode.v; log=$(SIM_DIR)/cases/scan_shift_$$mode.log; \
	  mkdir -p $(SIM_DIR)/cases; \
	  python3 tests/cases/scan_shift/break_link.py $$mode $(SIM_SLICE_NETLIST) $$netlist; \
	  if python3 tb/netlist/scan_chains.py --slice $$netlist --plusargs /dev/null > $(SIM_DIR)/cases/chains_$$mode.txt; then \
	    echo "scan_chains passed a netlist with a $$mode link"; exit 1; \
	  fi; \
	  cat $(SIM_DIR)/cases/chains_$$mode.txt; \
	  $(call netlist_sim,sfc_slice_netlist_tb,$$netlist,-f $(SIM_DIR)/slice/chains.args,scan_shift,$$log); \
	  grep -E '^(scan_shift: |ERROR)' $$log | cut -c1-200; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	     || ! grep -qE '^ERROR: .*scan_shift: chain 1 of [0-9]+ flops: [0-9]+ of [0-9]+ bits wrong' $$log \
	     || [ $$(grep -cE '^scan_shift: chain +[02] ' $$log) -ne 2 ]; then \
	    echo "test-scan-shift: the $$mode link did not fail chain 1 alone"; exit 1; \
	  fi; \
	done; \
	echo "test-scan-shift: PASS, both bad netlists fail chain 1 alone"

# The slice's stat_busy flop without a reset must show as unknown.
test-four-state: four-state-slice tests/cases/four_state/cut_reset.py
	@mkdir -p $(SIM_DIR)/cases
	@python3 tests/cases/four_state/cut_reset.py $(SIM_SLICE_NETLIST) $(SIM_DIR)/cases/slice_cut_reset.v
	@log=$(SIM_DIR)/cases/four_state_cut_reset.log; \
	$(call netlist_sim,sfc_slice_netlist_tb,$(SIM_DIR)/cases/slice_cut_reset.v,,four_state,$$log); \
	grep -E '^(four_state: |ERROR)' $$log | cut -c1-200; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	   || ! grep -qE '^ERROR: .*four_state: sfc_slice: stat_busy unknown' $$log \
	   || [ $$(grep -cE '^ERROR: .*four_state: sfc_slice: [a-z_]+ unknown' $$log) -ne 1 ]; then \
	  echo "test-four-state: the cut reset did not fail stat_busy alone"; exit 1; \
	fi; \
	echo "test-four-state: PASS, the cut reset fails stat_busy alone"
