# ------------------------------------------------------------------
# eco.mk  Hold and transition ECO revision of both levels
# ------------------------------------------------------------------
# PNR and SIGNOFF come from the tool include and the Makefile,
# SLICE_DIR, TOP_DIR and sum_inputs from the layout makefile, and the flat timing and target recipes from scripts/.

ECO_SLICE_DIR   := build/sfc_slice_eco
ECO_TOP_DIR     := build/lovcen_sfc_eco
ECO_CONTEXT_DIR := build/contexts
ECO_VIEWS_DIR   := build/eco_views

# Parasitics of the base revision, extracted from its routed DEF as
# sign-off extracts them. The kit has one set of rules, so SS and FF
# hold the same wires. Sign-off's own files (parasitics/ of a whole
# run) can be named here instead.
ECO_SLICE_SPEF_DIR ?= $(SLICE_DIR)/parasitics
ECO_TOP_SPEF_DIR   ?= $(TOP_DIR)/parasitics

$(SLICE_DIR)/parasitics/%.spef: $(SLICE_DIR)/final.def scripts/extract.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)/logs
	@echo "parasitics: $< ($*)"
	@EXTRACT_SOURCE=$< EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl > $(@D)/logs/$*.log 2>&1 || \
	  { tail -20 $(@D)/logs/$*.log; exit 1; }

$(TOP_DIR)/parasitics/%.spef: $(TOP_DIR)/final.def $(SLICE_DIR)/sfc_slice.lef scripts/extract.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)/logs
	@echo "parasitics: $< ($*)"
	@EXTRACT_SOURCE=$< EXTRACT_LEFS=$(SLICE_DIR)/sfc_slice.lef EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl \
	  > $(@D)/logs/$*.log 2>&1 || { tail -20 $(@D)/logs/$*.log; exit 1; }

# Share of the base's instances that the ECO may add, resize or move
ECO_MAX_CHANGED_PERCENT = 4

ECO_COMMON := $(LAYOUT_COMMON) flow/eco.tcl flow/settings/eco.tcl $(ECO_HOOK)
ECO_KIT_MACRO_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef)

.PHONY: eco eco-slice eco-top signoff-eco signoff-eco-slice signoff-eco-top
.PHONY: own-checks-eco check-eco-slice check-eco-top slice-contexts test-check-eco test-slice-contexts test-checks-eco
.PHONY: flat-timing-eco check-targets-eco-slice check-targets-eco-top netlist-sims-eco

eco: eco-slice eco-top
eco-slice: $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/sfc_slice.lef \
           $(foreach corner,slow typical fast,$(ECO_SLICE_DIR)/sfc_slice_$(corner).lib)
eco-top: $(ECO_TOP_DIR)/final.gds

# ------------------------------------------------------------------
# Clock arrivals at the slice placements
# ------------------------------------------------------------------

# From the routed base top with its sign-off parasitics, one corner a
# session
ECO_CORNER_SS = slow
ECO_CORNER_FF = fast

$(ECO_CONTEXT_DIR)/arrivals_%.txt: $(TOP_DIR)/8_route.odb $(ECO_TOP_SPEF_DIR)/%.spef scripts/slice_arrivals.tcl \
                                   $(LAYOUT_COMMON) constraints/lovcen_sfc.func.sdc
	@mkdir -p $(@D)/logs
	@echo "arrivals: $*"
	@ARRIVAL_CORNER=$(ECO_CORNER_$*) ARRIVAL_TOP_DB=$(TOP_DIR)/8_route.odb \
	  ARRIVAL_TOP_SPEF=$(ECO_TOP_SPEF_DIR)/$*.spef ARRIVAL_SLICE_VIEW=$(SLICE_DIR)/sfc_slice_$(ECO_CORNER_$*).lib \
	  ARRIVAL_FILE=$@ $(PNR) scripts/slice_arrivals.tcl > $(@D)/logs/arrivals_$*.log 2>&1 || \
	  { tail -20 $(@D)/logs/arrivals_$*.log; exit 1; }

ECO_ARRIVALS := $(ECO_CONTEXT_DIR)/arrivals_SS.txt $(ECO_CONTEXT_DIR)/arrivals_FF.txt

# ------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------

ECO_SLICE_INPUTS := $(SLICE_DIR)/8_route.odb $(ECO_SLICE_SPEF_DIR)/SS.spef $(ECO_SLICE_SPEF_DIR)/FF.spef \
                    $(ECO_ARRIVALS) flow/eco_context.tcl $(SLICE_SETTINGS) \
                    constraints/sfc_slice.func.sdc constraints/sfc_slice_eco.func.sdc

$(ECO_SLICE_DIR)/sums/13_eco.sum: flow/slice/13_eco.tcl $(ECO_COMMON) $(ECO_SLICE_INPUTS) FORCE
	$(sum_inputs)

$(ECO_SLICE_DIR)/8_route.odb $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.v &: $(ECO_SLICE_DIR)/sums/13_eco.sum
	@mkdir -p $(ECO_SLICE_DIR)/logs
	@echo "layout: flow/slice/13_eco.tcl"
	@ECO_SPEF_DIR=$(ECO_SLICE_SPEF_DIR) ECO_ARRIVAL_DIR=$(ECO_CONTEXT_DIR) $(PNR) flow/slice/13_eco.tcl \
	  > $(ECO_SLICE_DIR)/logs/13_eco.log 2>&1 || { tail -30 $(ECO_SLICE_DIR)/logs/13_eco.log; exit 1; }

# ------------------------------------------------------------------
# Views of the ECO revision
# ------------------------------------------------------------------

# The base's GDS, abstract and timing view scripts name their folders
# after the level, so they run in a folder of their own whose build
# names lead to the ECO folders.
# usage: $(call eco_views,NAME)
define eco_views
@mkdir -p $(ECO_VIEWS_DIR)/$(1)/build
@for link in flow constraints tools; do ln -sfn $(CURDIR)/$$link $(ECO_VIEWS_DIR)/$(1)/$$link; done
@ln -sfn $(abspath $(ECO_SLICE_DIR)) $(ECO_VIEWS_DIR)/$(1)/build/sfc_slice
@ln -sfn $(abspath $(ECO_TOP_DIR)) $(ECO_VIEWS_DIR)/$(1)/build/lovcen_sfc
endef

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/final.def flow/gds.py
	$(call eco_views,slice)
	@echo "layout: flow/gds.py sfc_slice, ECO revision"
	@cd $(ECO_VIEWS_DIR)/slice && LEVEL=sfc_slice klayout -zz -r flow/gds.py > $(abspath $(ECO_SLICE_DIR))/logs/9_gds.log 2>&1 || \
	  { tail -30 $(ECO_SLICE_DIR)/logs/9_gds.log; exit 1; }

$(ECO_SLICE_DIR)/sfc_slice.lef: $(ECO_SLICE_DIR)/8_route.odb flow/slice/10_abstract.tcl
	$(call eco_views,slice)
	@echo "layout: flow/slice/10_abstract.tcl, ECO revision"
	@cd $(ECO_VIEWS_DIR)/slice && ABSTRACT_SOURCE=build/sfc_slice/8_route.odb $(PNR) flow/slice/10_abstract.tcl \
	  > $(abspath $(ECO_SLICE_DIR))/logs/10_abstract.log 2>&1 || { tail -30 $(ECO_SLICE_DIR)/logs/10_abstract.log; exit 1; }

$(ECO_SLICE_DIR)/sfc_slice_%.lib: $(ECO_SLICE_DIR)/8_route.odb flow/slice/11_timing_view.tcl constraints/sfc_slice.func.sdc
	$(call eco_views,slice)
	@echo "layout: flow/slice/11_timing_view.tcl $*, ECO revision"
	@cd $(ECO_VIEWS_DIR)/slice && CORNER=$* ABSTRACT_SOURCE=build/sfc_slice/8_route.odb $(PNR) flow/slice/11_timing_view.tcl \
	  > $(abspath $(ECO_SLICE_DIR))/logs/11_timing_view_$*.log 2>&1 || { tail -30 $(ECO_SLICE_DIR)/logs/11_timing_view_$*.log; exit 1; }

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

ECO_TOP_INPUTS := $(TOP_DIR)/8_route.odb $(ECO_TOP_SPEF_DIR)/SS.spef $(ECO_TOP_SPEF_DIR)/FF.spef \
                  $(ECO_SLICE_DIR)/sfc_slice_slow.lib $(ECO_SLICE_DIR)/sfc_slice_fast.lib $(TOP_SETTINGS) \
                  constraints/lovcen_sfc.func.sdc constraints/lovcen_sfc_eco.func.sdc

$(ECO_TOP_DIR)/sums/9_eco.sum: flow/top/9_eco.tcl flow/top/eco_route.tcl $(ROUTE_HOOK) $(ECO_COMMON) $(ECO_TOP_INPUTS) FORCE
	$(sum_inputs)

$(ECO_TOP_DIR)/9_eco.odb $(ECO_TOP_DIR)/9_eco.def $(ECO_TOP_DIR)/9_eco.v &: $(ECO_TOP_DIR)/sums/9_eco.sum
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "layout: flow/top/9_eco.tcl"
	@ECO_SPEF_DIR=$(ECO_TOP_SPEF_DIR) $(PNR) flow/top/9_eco.tcl \
	  > $(ECO_TOP_DIR)/logs/9_eco.log 2>&1 || { tail -30 $(ECO_TOP_DIR)/logs/9_eco.log; exit 1; }

# The ECO's routed wires, extracted as sign-off extracts them, for the
# setup round at SS that follows
$(ECO_TOP_DIR)/9_eco.spef: $(ECO_TOP_DIR)/9_eco.def $(ECO_SLICE_DIR)/sfc_slice.lef scripts/extract.tcl $(LAYOUT_COMMON)
	@echo "parasitics: $<"
	@EXTRACT_SOURCE=$< EXTRACT_LEFS=$(ECO_SLICE_DIR)/sfc_slice.lef EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl \
	  > $(ECO_TOP_DIR)/logs/9_eco_extract.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/9_eco_extract.log; exit 1; }

$(ECO_TOP_DIR)/sums/9_setup.sum: flow/top/9_setup.tcl flow/top/fix.tcl flow/top/eco_route.tcl $(ROUTE_HOOK) $(ECO_COMMON) $(TOP_SETTINGS) \
                                 $(ECO_TOP_DIR)/9_eco.odb $(ECO_TOP_DIR)/9_eco.spef \
                                 $(ECO_SLICE_DIR)/sfc_slice_slow.lib $(ECO_SLICE_DIR)/sfc_slice_fast.lib \
                                 constraints/lovcen_sfc.func.sdc constraints/lovcen_sfc_eco.func.sdc FORCE
	$(sum_inputs)

$(ECO_TOP_DIR)/9_setup.odb $(ECO_TOP_DIR)/9_setup.def $(ECO_TOP_DIR)/9_setup.v &: $(ECO_TOP_DIR)/sums/9_setup.sum
	$(call run_layout,flow/top/9_setup.tcl,$(ECO_TOP_DIR)/logs/9_setup.log)

$(ECO_TOP_DIR)/9_setup.spef: $(ECO_TOP_DIR)/9_setup.def $(ECO_SLICE_DIR)/sfc_slice.lef scripts/extract.tcl $(LAYOUT_COMMON)
	@echo "parasitics: $<"
	@EXTRACT_SOURCE=$< EXTRACT_LEFS=$(ECO_SLICE_DIR)/sfc_slice.lef EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl \
	  > $(ECO_TOP_DIR)/logs/9_setup_extract.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/9_setup_extract.log; exit 1; }

$(ECO_TOP_DIR)/sums/9_route.sum: flow/top/9_route.tcl flow/top/fix.tcl flow/top/eco_route.tcl $(ROUTE_HOOK) $(ECO_COMMON) $(TOP_SETTINGS) \
                                 $(ECO_TOP_DIR)/9_setup.odb $(ECO_TOP_DIR)/9_setup.spef \
                                 $(ECO_SLICE_DIR)/sfc_slice_slow.lib $(ECO_SLICE_DIR)/sfc_slice_fast.lib \
                                 constraints/lovcen_sfc.func.sdc constraints/lovcen_sfc_eco.func.sdc FORCE
	$(sum_inputs)

$(ECO_TOP_DIR)/9_route.odb $(ECO_TOP_DIR)/9_route.def $(ECO_TOP_DIR)/9_route.v &: $(ECO_TOP_DIR)/sums/9_route.sum
	$(call run_layout,flow/top/9_route.tcl,$(ECO_TOP_DIR)/logs/9_route.log)

$(ECO_TOP_DIR)/9_route.spef: $(ECO_TOP_DIR)/9_route.def $(ECO_SLICE_DIR)/sfc_slice.lef scripts/extract.tcl $(LAYOUT_COMMON)
	@echo "parasitics: $<"
	@EXTRACT_SOURCE=$< EXTRACT_LEFS=$(ECO_SLICE_DIR)/sfc_slice.lef EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl \
	  > $(ECO_TOP_DIR)/logs/9_route_extract.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/9_route_extract.log; exit 1; }

# The last round sizes cells alone, on the routed wires of the one before.
$(ECO_TOP_DIR)/sums/9_finish.sum: flow/top/9_finish.tcl flow/top/eco_route.tcl $(ROUTE_HOOK) $(ECO_COMMON) $(TOP_SETTINGS) \
                                  $(ECO_TOP_DIR)/9_route.odb $(ECO_TOP_DIR)/9_route.spef \
                                  $(ECO_SLICE_DIR)/sfc_slice_slow.lib $(ECO_SLICE_DIR)/sfc_slice_fast.lib \
                                  constraints/lovcen_sfc.func.sdc constraints/lovcen_sfc_eco.func.sdc FORCE
	$(sum_inputs)

$(ECO_TOP_DIR)/8_route.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v &: $(ECO_TOP_DIR)/sums/9_finish.sum
	$(call run_layout,flow/top/9_finish.tcl,$(ECO_TOP_DIR)/logs/9_finish.log)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/sfc_slice.lef flow/gds.py
	$(call eco_views,top)
	@echo "layout: flow/gds.py lovcen_sfc, ECO revision"
	@cd $(ECO_VIEWS_DIR)/top && LEVEL=lovcen_sfc klayout -zz -r flow/gds.py > $(abspath $(ECO_TOP_DIR))/logs/10_gds.log 2>&1 || \
	  { tail -30 $(ECO_TOP_DIR)/logs/10_gds.log; exit 1; }

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-eco-slice: $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/final.def $(MEMORY_VIEWS)
	$(SIGNOFF) signoff/sfc_slice_eco.toml

signoff-eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.def
	$(SIGNOFF) signoff/lovcen_sfc_eco.toml

# The slice first, the top even when the slice fails, then the
# project's own checks, so that every failure shows
signoff-eco: $(ECO_SLICE_DIR)/final.gds $(ECO_TOP_DIR)/final.gds $(MEMORY_VIEWS)
	status=0; \
	$(SIGNOFF) signoff/sfc_slice_eco.toml || status=1; \
	$(SIGNOFF) signoff/lovcen_sfc_eco.toml || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Own checks of the ECO revision
# ------------------------------------------------------------------

own-checks-eco: check-eco-slice check-eco-top slice-contexts netlist-sims-eco flat-timing-eco \
                check-targets-eco-slice check-targets-eco-top

# Each of the ECO's own checks on its bad input, where it must fail
test-checks-eco: test-check-eco test-slice-contexts

# Size of the change and the places of memories and slices
# usage: $(call check_eco,LEVEL,BASE_DEF,ECO_DEF,LEFS,LOG)
define check_eco
@mkdir -p $(dir $(5))
@status=0; python3 scripts/check_eco.py --level $(1) --base $(2) --eco $(3) --lef $(4) \
  --max-changed-percent $(ECO_MAX_CHANGED_PERCENT) > $(5) 2>&1 || status=$$?; \
  cat $(5); \
  if [ $$status -eq 0 ] && ! grep -qE '^check_eco $(1): [0-9]+ passed, 0 failed$$' $(5); then \
    echo "check_eco $(1): no summary in $(5)"; status=1; \
  fi; \
  exit $$status
endef

check-eco-slice: $(SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.def
	$(call check_eco,slice,$(SLICE_DIR)/final.def,$(ECO_SLICE_DIR)/final.def,$(ECO_KIT_MACRO_LEFS),build/check_eco/slice.log)

check-eco-top: $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def $(ECO_SLICE_DIR)/sfc_slice.lef
	$(call check_eco,top,$(TOP_DIR)/final.def,$(ECO_TOP_DIR)/final.def,$(ECO_KIT_MACRO_LEFS) $(ECO_SLICE_DIR)/sfc_slice.lef,build/check_eco/top.log)

# A memory moved by 1 um and one cell in ten moved by a site must fail
# both the place and the size of the change.
test-check-eco: $(SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.def
	@mkdir -p build/check_eco/cases
	@python3 tests/cases/check_eco/shift_cells.py $(ECO_SLICE_DIR)/final.def build/check_eco/cases/slice_shifted.def
	@if python3 scripts/check_eco.py --level slice --base $(SLICE_DIR)/final.def --eco build/check_eco/cases/slice_shifted.def \
	    --lef $(ECO_KIT_MACRO_LEFS) --max-changed-percent $(ECO_MAX_CHANGED_PERCENT) > build/check_eco/cases/shifted.log 2>&1; then \
	  echo "check_eco passed a moved memory"; exit 1; \
	fi
	@grep -E '^fail (eco_changes|macro_places) ' build/check_eco/cases/shifted.log | cut -c1-160
	@test $$(grep -cE '^fail (eco_changes|macro_places) ' build/check_eco/cases/shifted.log) -eq 2 || \
	  { echo "check_eco did not fail both the change size and the memory place"; exit 1; }
	@echo "test-check-eco: the moved memory and cells fail as they must"

# Port slack of the slice master at each placement's clock arrivals:
# hold at FF and setup at SS
SLICE_CONTEXT_SPEF ?= $(ECO_CONTEXT_DIR)/sfc_slice_eco.spef

$(ECO_CONTEXT_DIR)/sfc_slice_eco.spef: $(ECO_SLICE_DIR)/final.def scripts/extract.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)/logs
	@EXTRACT_SOURCE=$< EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl > $(@D)/logs/extract_eco.log 2>&1 || \
	  { tail -20 $(@D)/logs/extract_eco.log; exit 1; }

slice-contexts: $(ECO_SLICE_DIR)/8_route.odb $(SLICE_CONTEXT_SPEF) $(ECO_ARRIVALS) scripts/slice_contexts.tcl flow/eco_context.tcl
	@mkdir -p $(ECO_CONTEXT_DIR)/logs
	@status=0; \
	for tag in FF SS; do \
	  corner=$$([ $$tag = SS ] && echo slow || echo fast); \
	  CONTEXT_CORNER=$$corner CONTEXT_SLICE_DB=$(ECO_SLICE_DIR)/8_route.odb CONTEXT_SLICE_SPEF=$(SLICE_CONTEXT_SPEF) \
	  CONTEXT_ARRIVALS=$(ECO_CONTEXT_DIR)/arrivals_$$tag.txt CONTEXT_WORK=$(ECO_CONTEXT_DIR)/eco \
	  CONTEXT_SDC="constraints/sfc_slice.func.sdc constraints/sfc_slice_eco.func.sdc" \
	    $(PNR) scripts/slice_contexts.tcl > $(ECO_CONTEXT_DIR)/logs/eco_$$tag.log 2>&1 || status=1; \
	  sed -n '/^slice port slack/,$$p' $(ECO_CONTEXT_DIR)/logs/eco_$$tag.log; \
	  grep -qE '^(pass|fail) slice_contexts_' $(ECO_CONTEXT_DIR)/logs/eco_$$tag.log || \
	    { tail -5 $(ECO_CONTEXT_DIR)/logs/eco_$$tag.log; echo "fail slice_contexts_$$tag ended without a verdict"; status=1; }; \
	done; \
	exit $$status

# A placement whose top registers launch before the slice's own clock
# and capture long after it must fail hold at FF, and by more than any
# real placement misses.
test-slice-contexts: $(ECO_SLICE_DIR)/8_route.odb $(SLICE_CONTEXT_SPEF) scripts/slice_contexts.tcl flow/eco_context.tcl
	@mkdir -p $(ECO_CONTEXT_DIR)/cases
	@if CONTEXT_CORNER=fast CONTEXT_SLICE_DB=$(ECO_SLICE_DIR)/8_route.odb CONTEXT_SLICE_SPEF=$(SLICE_CONTEXT_SPEF) \
	    CONTEXT_ARRIVALS=tests/cases/slice_contexts/early_launch_FF.txt CONTEXT_WORK=$(ECO_CONTEXT_DIR)/cases \
	    CONTEXT_SDC="constraints/sfc_slice.func.sdc constraints/sfc_slice_eco.func.sdc" \
	    $(PNR) scripts/slice_contexts.tcl > $(ECO_CONTEXT_DIR)/cases/early_launch.log 2>&1; then \
	  echo "slice_contexts passed a launch before the slice's clock"; exit 1; \
	fi
	@grep -E '^(u_early|fail) ' $(ECO_CONTEXT_DIR)/cases/early_launch.log
	@awk '$$1 == "fail" && $$2 == "slice_contexts_FF_hold" && $$3 + 0 < -200 && $$4 == "(u_early)" { found = 1 } \
	  END { if (!found) { print "slice_contexts did not fail hold at the early placement by 200 ps"; exit 1 } }' \
	  $(ECO_CONTEXT_DIR)/cases/early_launch.log
	@echo "test-slice-contexts: the early placement fails hold as it must"

# Flat timing, the targets and the netlist simulations of the base,
# run on the ECO netlists and databases
ECO_FLAT_DIR := build/flat_timing_eco

$(ECO_FLAT_DIR)/sfc_slice.spef: $(ECO_SLICE_DIR)/final.def scripts/extract.tcl $(LAYOUT_COMMON)
	$(call extract_level,$<,$@)

$(ECO_FLAT_DIR)/lovcen_sfc.spef: $(ECO_TOP_DIR)/final.def $(ECO_SLICE_DIR)/sfc_slice.lef scripts/extract.tcl $(LAYOUT_COMMON)
	$(call extract_level,$<,$@,$(ECO_SLICE_DIR)/sfc_slice.lef)

flat-timing-eco: FLAT_DIR = $(ECO_FLAT_DIR)
flat-timing-eco: $(ECO_FLAT_DIR)/sfc_slice.spef $(ECO_FLAT_DIR)/lovcen_sfc.spef $(ECO_SLICE_DIR)/final.v $(ECO_TOP_DIR)/final.v
	@status=0; \
	$(foreach run,$(FLAT_RUNS),{ $(call flat_session,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))),$(ECO_TOP_DIR)/final.v,$(ECO_FLAT_DIR)/lovcen_sfc.spef,$(ECO_FLAT_DIR)/sfc_slice.spef,$(ECO_FLAT_DIR)/routed,FLAT_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v FLAT_SDC_OVERLAY=constraints/lovcen_sfc_eco.$(lastword $(subst :, ,$(run))).sdc); } || status=1;) \
	exit $$status

check-targets-eco-slice: TARGETS_DIR = build/targets_eco
check-targets-eco-slice: $(ECO_SLICE_DIR)/8_route.odb
	$(call check_targets,slice,$<,$(TARGETS_DIR)/slice.log)

check-targets-eco-top: TARGETS_DIR = build/targets_eco
check-targets-eco-top: $(ECO_TOP_DIR)/8_route.odb $(SLICE_DIR)/sfc_slice_slow.lib
	$(call check_targets,top,$<,$(TARGETS_DIR)/top.log)

netlist-sims-eco: $(ECO_SLICE_DIR)/final.v $(ECO_TOP_DIR)/final.v
	$(MAKE) --no-print-directory netlist-sims SIM_DIR=build/netlist_sims_eco \
	  SIM_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v SIM_TOP_NETLIST=$(ECO_TOP_DIR)/final.v
