# ------------------------------------------------------------------
# flat_timing.mk  Flat timing of the top and its slices
# ------------------------------------------------------------------
# PNR, the router command that runs a script and exits, and EXTRACT,
# the extractor's, come from the tool include.

FLAT_DIR           ?= build/flat_timing
FLAT_SLICE_DB      ?= build/sfc_slice/final.def
FLAT_SLICE_NETLIST ?= build/sfc_slice/final.v
FLAT_TOP_DB        ?= build/lovcen_sfc/final.def
FLAT_TOP_NETLIST   ?= build/lovcen_sfc/final.v
FLAT_TOP_LEFS      ?= build/sfc_slice/sfc_slice.lef

# The placed top, timed with estimated wires and ideal clocks
FLAT_PLACED_TOP_DB      ?= build/lovcen_sfc/5_gpl.odb
FLAT_PLACED_TOP_NETLIST ?= build/lovcen_sfc/5_gpl.v

# Parasitics extracted from the routed DEFs as sign-off extracts them.
# Sign-off's files (parasitics/CORNER.spef of a run) can be named here
# instead.
FLAT_SLICE_SPEF      ?= $(FLAT_DIR)/sfc_slice.spef
FLAT_TOP_SPEF        ?= $(FLAT_DIR)/lovcen_sfc.spef
FLAT_PLACED_TOP_SPEF ?= $(FLAT_DIR)/lovcen_sfc_placed.spef

FLAT_RUNS = slow:func fast:func slow:shift fast:shift
FLAT_TAG_slow = SS
FLAT_TAG_fast = FF

.PHONY: flat-timing flat-timing-placed test-flat-timing

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A routed DEF goes to the extractor, a placed database to the router's
# estimate.
# usage: $(call extract_level,DEF_OR_DATABASE,SPEF,BLOCK_LEFS)
define extract_level
@mkdir -p $(FLAT_DIR)/logs
@echo "parasitics: $(1)"
@EXTRACT_SOURCE=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" $(if $(filter %.def,$(1)),$(EXTRACT),$(PNR)) scripts/extract.tcl \
  > $(FLAT_DIR)/logs/$(notdir $(basename $(2))).log 2>&1 || \
  { tail -20 $(FLAT_DIR)/logs/$(notdir $(basename $(2))).log; exit 1; }
endef

$(FLAT_DIR)/sfc_slice.spef: $(FLAT_SLICE_DB) scripts/extract.tcl flow/common.tcl
	$(call extract_level,$<,$@)

$(FLAT_DIR)/lovcen_sfc.spef: $(FLAT_TOP_DB) $(FLAT_TOP_LEFS) scripts/extract.tcl flow/common.tcl
	$(call extract_level,$<,$@,$(FLAT_TOP_LEFS))

$(FLAT_DIR)/lovcen_sfc_placed.spef: $(FLAT_PLACED_TOP_DB) scripts/extract.tcl flow/common.tcl
	$(call extract_level,$<,$@)

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# One session for each corner and mode, because a session with both
# corners mixes their clock latencies. A session that ends without a
# verdict line fails.
# usage: $(call flat_session,CORNER,MODE,TOP_NETLIST,TOP_SPEF,SLICE_SPEF,OUT_DIR,EXTRA_ENV)
define flat_session
mkdir -p $(6)/reports; \
echo "flat timing: $(1) $(2)"; \
session_status=0; \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORTS=$(6)/reports \
FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(5) \
FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) $(7) \
  $(PNR) scripts/flat_timing.tcl > $(6)/$(FLAT_TAG_$(1))_$(2).log 2>&1 || session_status=$$?; \
grep -E '^(run time|pass|fail) ' $(6)/$(FLAT_TAG_$(1))_$(2).log || \
  { tail -5 $(6)/$(FLAT_TAG_$(1))_$(2).log; echo "fail flat_timing_$(FLAT_TAG_$(1))_$(2) session ended without a verdict"; session_status=1; }; \
test $$session_status -eq 0
endef

# Every session runs, and the target fails if any one fails.
# usage: $(call flat_sessions,TOP_NETLIST,TOP_SPEF,OUT_DIR)
define flat_sessions
@status=0; \
$(foreach run,$(FLAT_RUNS),{ $(call flat_session,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))),$(1),$(2),$(FLAT_SLICE_SPEF),$(3)); } || status=1;) \
exit $$status
endef

flat-timing: $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
	$(call flat_sessions,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_DIR)/routed)

flat-timing-placed: $(FLAT_SLICE_SPEF) $(FLAT_PLACED_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_PLACED_TOP_NETLIST)
	$(call flat_sessions,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TOP_SPEF),$(FLAT_DIR)/placed)

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# On the placed top, so that the test runs before the top is routed.
# Margins of 900 ps must fail setup and hold by more than 500 ps,
# which no slack of the real layout explains, and a slice SPEF that
# holds the clock net alone must fail the annotation check.
FLAT_CASES    = tests/cases/flat_timing
FLAT_TEST_DIR = $(FLAT_DIR)/test

test-flat-timing: $(FLAT_SLICE_SPEF) $(FLAT_PLACED_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_PLACED_TOP_NETLIST)
	@rm -rf $(FLAT_TEST_DIR)
	@if $(call flat_session,slow,func,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_TEST_DIR)/margins,FLAT_SDC_OVERLAY=$(FLAT_CASES)/tight_margins.sdc); then \
	  echo "flat timing passed under 900 ps margins"; exit 1; \
	fi
	@awk '$$1 == "fail" && $$2 ~ /^flat_timing_SS_func_(setup|hold)$$/ && $$3 + 0 < -500 { count++ } \
	  END { if (count != 2) { print "flat timing did not fail setup and hold by 500 ps under 900 ps margins"; exit 1 } }' \
	  $(FLAT_TEST_DIR)/margins/SS_func.log
	@if $(call flat_session,slow,func,$(FLAT_PLACED_TOP_NETLIST),$(FLAT_PLACED_TOP_SPEF),$(FLAT_CASES)/slice_clock_only.spef,$(FLAT_TEST_DIR)/clock_only,); then \
	  echo "flat timing passed with a slice SPEF that holds the clock net alone"; exit 1; \
	fi
	@grep -qE '^fail flat_timing_SS_func [0-9]+ loaded drivers lack parasitics' $(FLAT_TEST_DIR)/clock_only/SS_func.log || \
	  { echo "flat timing failed the clock-only slice SPEF for another reason"; exit 1; }
	@echo "test-flat-timing: both bad inputs failed as they must"
