# ------------------------------------------------------------------
# Makefile  Build, test and sign-off of Lovcen-SFC
# ------------------------------------------------------------------
include tools/tools.mk
-include flow/layout.mk
-include $(wildcard scripts/*.mk)
# Hand-off views, with SPEF taken from sign-off's parasitics
include flow/views.mk
-include flow/eco.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD = build

# layouts that flow/layout.mk makes
SLICE_PLACED_DEF     ?= $(BUILD)/sfc_slice/5_gpl.def
SLICE_PLACED_NETLIST ?= $(BUILD)/sfc_slice/5_gpl.v
SLICE_FINAL_GDS      ?= $(BUILD)/sfc_slice/final.gds
TOP_FINAL_GDS        ?= $(BUILD)/lovcen_sfc/final.gds

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# The design files hold the source lists, so that synthesis and
# sign-off read the same files in the same order.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLICE_RTL = $(call design_files,designs/sfc_slice.json)
TOP_RTL   = $(call design_files,designs/lovcen_sfc.json)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
.PHONY: synth synth-slice synth-top

synth: synth-slice synth-top
synth-slice: $(BUILD)/sfc_slice/synth.v
synth-top: $(BUILD)/lovcen_sfc/synth.v

$(BUILD)/sfc_slice/synth.v: $(SLICE_RTL) designs/sfc_slice.json constraints/sfc_slice.func.sdc $(SYNTH_SCRIPT)
	rm -rf $(@D)/hints
	mkdir -p $(@D)/reports
	$(call synthesize,sfc_slice,$(@D),constraints/sfc_slice.func.sdc,$(SLICE_RTL),)
	cp constraints/sfc_slice.func.sdc $(@D)/synth.sdc

# The slice is hardened apart and stands in the top as a black box.
$(BUILD)/lovcen_sfc/synth.v: $(TOP_RTL) designs/lovcen_sfc.json constraints/lovcen_sfc.func.sdc $(SYNTH_SCRIPT)
	rm -rf $(@D)/hints
	mkdir -p $(@D)/reports
	$(call synthesize,lovcen_sfc,$(@D),constraints/lovcen_sfc.func.sdc,$(TOP_RTL),sfc_slice)
	cp constraints/lovcen_sfc.func.sdc $(@D)/synth.sdc

# ------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------
.PHONY: equiv-slice-synth equiv-slice-placed test-equiv

EQUIV_DIR ?= $(BUILD)/sfc_slice

equiv-slice-synth: $(BUILD)/sfc_slice/synth.v
	$(call prove,sfc_slice,$<,$(EQUIV_DIR)/equiv_synth,clk,$(BUILD)/sfc_slice/hints,,$(SLICE_RTL))

# The placed netlist carries stitched chains, compared with scan_en low.
# A proof that fails or stays undecided fails the target unless
# signoff/pending lists it under the key equiv_slice_placed.
equiv-slice-placed: $(SLICE_PLACED_NETLIST) $(BUILD)/sfc_slice/synth.v
	@$(call prove,sfc_slice,$<,$(EQUIV_DIR)/equiv_placed,clk,$(BUILD)/sfc_slice/hints,scan_out,$(SLICE_RTL)) || \
	  { grep -q '^equiv_slice_placed ' signoff/pending && echo "equiv_slice_placed: FAIL, listed in signoff/pending" ; }

# The placed netlist with one gate inverted, at the stat_busy port and in
# the read of the row-pointer staging register. Each case passes only
# when the proof ends with a difference (exit 1), not with no answer.
# The last case takes the staging read off the list of accepted x
# values, and passes only when the proof stops on it.
test-equiv: $(SLICE_PLACED_NETLIST) $(BUILD)/sfc_slice/synth.v
	@for edit in port staging; do \
	  mkdir -p $(EQUIV_DIR)/equiv_case_$$edit; \
	  python3 tests/cases/equiv/invert_gate.py $$edit $< $(EQUIV_DIR)/equiv_case_$$edit/net.v; \
	  status=0; \
	  $(call prove,sfc_slice,$(EQUIV_DIR)/equiv_case_$$edit/net.v,$(EQUIV_DIR)/equiv_case_$$edit/work,clk,$(BUILD)/sfc_slice/hints,scan_out,$(SLICE_RTL)) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "test-equiv: $$edit ended with exit $$status, not with a difference"; exit 1; fi; \
	  echo "test-equiv: $$edit, difference found"; \
	done
	@mkdir -p $(EQUIV_DIR)/equiv_case_list
	@status=0; \
	UNDEFINED_LIST=tests/cases/equiv/undefined_short.txt \
	  $(call prove,sfc_slice,$<,$(EQUIV_DIR)/equiv_case_list/work,clk,$(BUILD)/sfc_slice/hints,scan_out,$(SLICE_RTL)) \
	  > $(EQUIV_DIR)/equiv_case_list/prove.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qx 'x u_front.u_rowptr.drain_pointer' $(EQUIV_DIR)/equiv_case_list/prove.log; then \
	  echo "test-equiv: an x missing from the list did not stop the proof, log in $(EQUIV_DIR)/equiv_case_list/prove.log"; exit 1; \
	fi
	@echo "test-equiv: x missing from the list, proof stopped"

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Checks of the bench in CI, coverage among them since the RTL freeze.
# Mutants run at the top alone, whose draw takes in the slice's modules
# too, to keep CI near its 20 minutes.
BENCH_CHECKS     = lock,design,bench,coverage
TOP_BENCH_CHECKS = lock,design,bench,coverage,mutants

SIGNOFF = signoff run -j $(THREADS)

.PHONY: test bench-slice bench-top early early-slice early-top signoff signoff-slice signoff-top

test: bench-slice bench-top bench-probe

bench-slice: $(MEMORY_VIEWS)
	$(SIGNOFF) signoff/sfc_slice.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench/sfc_slice

bench-top:
	$(SIGNOFF) signoff/lovcen_sfc.toml --only $(TOP_BENCH_CHECKS) --out $(BUILD)/signoff_bench/lovcen_sfc

# The slice is judged on its placed layout, the top on its netlist
# with the timing views of the placed slice.
early: early-slice early-top

early-slice: $(SLICE_PLACED_DEF) $(MEMORY_VIEWS)
	$(SIGNOFF) signoff/sfc_slice.toml --early $<

early-top: $(BUILD)/lovcen_sfc/synth.v slice-abstract
	$(SIGNOFF) signoff/lovcen_sfc.toml --early $<

# One whole run at a time, the slice first, and the top even when the
# slice fails, then the project's own checks, then the ECO revision
# built from the routed base and judged the same way, so that every
# failure shows.
signoff: $(SLICE_FINAL_GDS) $(TOP_FINAL_GDS) slice-abstract $(MEMORY_VIEWS)
	status=0; \
	$(SIGNOFF) signoff/sfc_slice.toml || status=1; \
	$(SIGNOFF) signoff/lovcen_sfc.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k eco signoff-eco own-checks-eco || status=1; \
	exit $$status

# The project's own checks of the routed levels: scan shift and
# four-state simulations of the netlists, flat timing across the
# hierarchy, and the targets that sign-off does not measure.
.PHONY: own-checks test-checks
own-checks: netlist-sims flat-timing check-targets-slice check-targets-top

# Each of the project's own checks on its bad inputs, where it must fail.
test-checks: test-check-floorplan test-equiv test-netlist-sims test-check-targets test-flat-timing \
  test-memory-views test-memory-derate

signoff-slice: $(SLICE_FINAL_GDS) $(MEMORY_VIEWS)
	$(SIGNOFF) signoff/sfc_slice.toml

signoff-top: $(TOP_FINAL_GDS) slice-abstract
	$(SIGNOFF) signoff/lovcen_sfc.toml

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
.PHONY: ci

ci: test check-memory-derate $(SLICE_PLACED_DEF) equiv-slice-placed early check-floorplan
