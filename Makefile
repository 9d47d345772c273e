# ------------------------------------------------------------------
# Makefile  Build, test and sign-off of Lovcen-SFC
# ------------------------------------------------------------------
include tools/tools.mk
-include flow/layout.mk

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
.PHONY: equiv-slice-synth equiv-slice-placed

equiv-slice-synth: $(BUILD)/sfc_slice/synth.v
	$(call prove,sfc_slice,$<,$(BUILD)/sfc_slice/equiv_synth,clk,$(BUILD)/sfc_slice/hints,,$(SLICE_RTL))

# The placed netlist carries stitched chains, compared with scan_en low.
# A proof that fails or stays undecided fails the target unless
# signoff/pending lists it under the key equiv_slice_placed.
equiv-slice-placed: $(SLICE_PLACED_NETLIST) $(BUILD)/sfc_slice/synth.v
	@$(call prove,sfc_slice,$<,$(BUILD)/sfc_slice/equiv_placed,clk,$(BUILD)/sfc_slice/hints,scan_out,$(SLICE_RTL)) || \
	  { grep -q '^equiv_slice_placed ' signoff/pending && echo "equiv_slice_placed: FAIL, listed in signoff/pending" ; }

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Checks of the bench in CI. Coverage joins once the RTL is frozen.
# Mutants run at the top alone, whose draw takes in the slice's modules
# too, to keep CI near its 20 minutes.
BENCH_CHECKS     = lock,design,bench
TOP_BENCH_CHECKS = lock,design,bench,mutants

SIGNOFF = signoff run -j $(THREADS)

.PHONY: test bench-slice bench-top early early-slice early-top signoff signoff-slice signoff-top

test: bench-slice bench-top

bench-slice:
	$(SIGNOFF) signoff/sfc_slice.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench/sfc_slice

bench-top:
	$(SIGNOFF) signoff/lovcen_sfc.toml --only $(TOP_BENCH_CHECKS) --out $(BUILD)/signoff_bench/lovcen_sfc

# The slice is judged on its placed layout, the top on its netlist
# with the timing views of the placed slice.
early: early-slice early-top

early-slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) signoff/sfc_slice.toml --early $<

early-top: $(BUILD)/lovcen_sfc/synth.v slice-abstract
	$(SIGNOFF) signoff/lovcen_sfc.toml --early $<

# One whole run at a time, the slice first, and the top even when the
# slice fails, so that every failure shows.
signoff: $(SLICE_FINAL_GDS) $(TOP_FINAL_GDS)
	status=0; \
	$(SIGNOFF) signoff/sfc_slice.toml || status=1; \
	$(SIGNOFF) signoff/lovcen_sfc.toml || status=1; \
	exit $$status

signoff-slice: $(SLICE_FINAL_GDS)
	$(SIGNOFF) signoff/sfc_slice.toml

signoff-top: $(TOP_FINAL_GDS)
	$(SIGNOFF) signoff/lovcen_sfc.toml

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
.PHONY: ci

ci: test $(SLICE_PLACED_DEF) equiv-slice-placed early check-floorplan
