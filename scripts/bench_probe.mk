# ------------------------------------------------------------------
# bench_probe.mk  Testbench run with the descriptor queue probe
# ------------------------------------------------------------------
# Sign-off's bench refuses a look inside the design, so the count of
# descriptor queue takes after a one-edge core reset is checked here,
# in the simulator of the tool include.
PROBE_DIR   := build/bench_probe
PROBE_FILES  = $(call design_files,designs/lovcen_sfc.json) \
               $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/lovcen_sfc.json) \
               $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv))

.PHONY: bench-probe
bench-probe:
	@mkdir -p $(PROBE_DIR)
	@status=0; \
	$(call simulate_bench_probe,$(PROBE_FILES),+test=core_reset_edge) > $(PROBE_DIR)/core_reset_edge.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|BENCH)' $(PROBE_DIR)/core_reset_edge.log | cut -c1-200 | head -20; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(PROBE_DIR)/core_reset_edge.log || \
	   ! grep -q ': 4 takes,' $(PROBE_DIR)/core_reset_edge.log || grep -q 'unprobed' $(PROBE_DIR)/core_reset_edge.log; then \
	  echo "bench-probe: FAIL, log in $(PROBE_DIR)/core_reset_edge.log"; exit 1; \
	fi
	@echo "bench-probe: core_reset_edge passed with the probe"
