# ------------------------------------------------------------------
# layout.mk  Layout stages of the slice and the top
# ------------------------------------------------------------------
# PNR, the router command that runs a script and exits, comes from the
# tool include.

SLICE_DIR := build/sfc_slice
TOP_DIR   := build/lovcen_sfc

LAYOUT_COMMON := flow/common.tcl
SLICE_SDC     := constraints/sfc_slice.func.sdc
TOP_SDC       := constraints/lovcen_sfc.func.sdc

# The slice views come from the routed database
SLICE_ABSTRACT_SOURCE ?= $(SLICE_DIR)/8_route.odb

.PHONY: slice-layout slice-route slice-abstract top-layout top-route layout-pictures doc-pictures
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top test-check-floorplan

slice-layout: $(SLICE_DIR)/5_gpl.odb
slice-route: $(SLICE_DIR)/final.gds
slice-abstract: $(SLICE_DIR)/sfc_slice.lef $(foreach corner,slow typical fast,$(SLICE_DIR)/sfc_slice_$(corner).lib)
top-layout: $(TOP_DIR)/5_gpl.odb
top-route: $(TOP_DIR)/final.gds

# ------------------------------------------------------------------
# Stage recipes
# ------------------------------------------------------------------

# A stage's inputs are summed into a file that is rewritten only when
# the sum changes, so a stage reruns when the content of an input
# changes, not its time stamp.
define sum_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# usage: $(call run_layout,SCRIPT,LOG)
define run_layout
@mkdir -p $(dir $(2))
@echo "layout: $(1)"
@$(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# usage: $(call layout_stage,LEVEL_DIR,SCRIPT_DIR,STAGE,INPUTS,EXTRA_OUTPUTS)
define layout_stage
$(1)/sums/$(3).sum: $(2)/$(3).tcl $(LAYOUT_COMMON) $(4) FORCE
	$$(sum_inputs)

$(1)/$(3).odb $(5) &: $(1)/sums/$(3).sum
	$$(call run_layout,$(2)/$(3).tcl,$(1)/logs/$(3).log)
endef

FORCE:

# ------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------

SLICE_SETTINGS := flow/settings/slice.tcl

$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,1_floorplan,$(SLICE_SETTINGS) $(SLICE_DIR)/synth.v $(SLICE_SDC)))
$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,2_pins_macros,$(SLICE_SETTINGS) $(SLICE_DIR)/1_floorplan.odb $(SLICE_SDC)))
$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,3_pdn,$(SLICE_SETTINGS) $(SLICE_DIR)/2_pins_macros.odb))
$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,4_scan,$(SLICE_DIR)/3_pdn.odb))
$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,5_gpl,$(SLICE_SETTINGS) $(SLICE_DIR)/4_scan.odb $(SLICE_SDC),$(SLICE_DIR)/5_gpl.def $(SLICE_DIR)/5_gpl.v))

$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,6_cts,$(SLICE_SETTINGS) $(SLICE_DIR)/5_gpl.odb $(SLICE_SDC)))
$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,7_grt,$(SLICE_SETTINGS) $(SLICE_DIR)/6_cts.odb $(SLICE_SDC),$(SLICE_DIR)/7_grt.def))
$(eval $(call layout_stage,$(SLICE_DIR),flow/slice,8_route,$(SLICE_SETTINGS) $(SLICE_DIR)/7_grt.odb $(SLICE_SDC),$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v))

# GDS merge from the routed DEF, in KLayout with the platform's layer map
# usage: $(call merge_gds,LEVEL)
define merge_gds
@mkdir -p build/$(1)/logs
@echo "layout: flow/gds.py $(1)"
@LEVEL=$(1) klayout -zz -r flow/gds.py > build/$(1)/logs/9_gds.log 2>&1 || { tail -30 build/$(1)/logs/9_gds.log; exit 1; }
endef

$(SLICE_DIR)/sums/9_gds.sum: flow/gds.py $(SLICE_DIR)/final.def FORCE
	$(sum_inputs)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/sums/9_gds.sum
	$(call merge_gds,sfc_slice)

# Abstract LEF
$(SLICE_DIR)/sums/10_abstract.sum: flow/slice/10_abstract.tcl $(LAYOUT_COMMON) $(SLICE_ABSTRACT_SOURCE) FORCE
	$(sum_inputs)

$(SLICE_DIR)/sfc_slice.lef: $(SLICE_DIR)/sums/10_abstract.sum
	$(call run_layout,flow/slice/10_abstract.tcl,$(SLICE_DIR)/logs/10_abstract.log)

# Timing views, each corner in a session of its own, because a session
# with both corners gives the fast view the slow clock to output.
$(SLICE_DIR)/sums/11_timing_view.sum: flow/slice/11_timing_view.tcl $(LAYOUT_COMMON) $(SLICE_ABSTRACT_SOURCE) $(SLICE_SDC) FORCE
	$(sum_inputs)

$(SLICE_DIR)/sfc_slice_%.lib: $(SLICE_DIR)/sums/11_timing_view.sum
	$(call run_layout,flow/slice/11_timing_view.tcl,$(SLICE_DIR)/logs/11_timing_view_$*.log)

$(SLICE_DIR)/sfc_slice_%.lib: export CORNER = $*
$(SLICE_DIR)/sfc_slice.lef $(SLICE_DIR)/sfc_slice_%.lib: export ABSTRACT_SOURCE = $(SLICE_ABSTRACT_SOURCE)

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

TOP_SETTINGS := flow/settings/top.tcl flow/top/procs.tcl $(LAYOUT_HOOK)

$(eval $(call layout_stage,$(TOP_DIR),flow/top,1_floorplan,$(TOP_SETTINGS) $(TOP_DIR)/synth.v $(TOP_SDC) $(SLICE_DIR)/sfc_slice.lef))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,2_pins_macros,$(TOP_SETTINGS) $(TOP_DIR)/1_floorplan.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,3_pdn,$(TOP_SETTINGS) $(TOP_DIR)/2_pins_macros.odb))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,4_scan,$(TOP_DIR)/3_pdn.odb))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,5_gpl,$(TOP_SETTINGS) $(TOP_DIR)/4_scan.odb $(TOP_SDC) $(SLICE_DIR)/sfc_slice_slow.lib,$(TOP_DIR)/5_gpl.def $(TOP_DIR)/5_gpl.v))

TOP_VIEWS := $(SLICE_DIR)/sfc_slice_slow.lib $(SLICE_DIR)/sfc_slice_fast.lib

$(eval $(call layout_stage,$(TOP_DIR),flow/top,6_cts,$(TOP_SETTINGS) $(TOP_DIR)/5_gpl.odb $(TOP_SDC) $(TOP_VIEWS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,7_grt,$(TOP_SETTINGS) $(TOP_DIR)/6_cts.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_DIR)/7_grt.def))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,8_detail,$(TOP_SETTINGS) $(TOP_DIR)/7_grt.odb $(TOP_SDC) $(TOP_VIEWS),$(TOP_DIR)/8_detail.def))

# Both repairs after detailed route read the routed DEF's parasitics as
# sign-off extracts them. EXTRACT, the extractor's command, comes from
# the tool include.
$(TOP_DIR)/8_%.spef: $(TOP_DIR)/8_%.def $(SLICE_DIR)/sfc_slice.lef scripts/extract.tcl $(LAYOUT_COMMON)
	@echo "parasitics: $<"
	@EXTRACT_SOURCE=$< EXTRACT_LEFS=$(SLICE_DIR)/sfc_slice.lef EXTRACT_SPEF=$@ $(EXTRACT) scripts/extract.tcl \
	  > $(TOP_DIR)/logs/8_$*_extract.log 2>&1 || { tail -20 $(TOP_DIR)/logs/8_$*_extract.log; exit 1; }

TOP_FIX := $(TOP_SETTINGS) $(ECO_HOOK) flow/eco.tcl flow/top/fix.tcl $(TOP_SDC) $(TOP_VIEWS)

$(eval $(call layout_stage,$(TOP_DIR),flow/top,8_repair,$(TOP_FIX) $(TOP_DIR)/8_detail.odb $(TOP_DIR)/8_detail.spef,$(TOP_DIR)/8_repair.def $(TOP_DIR)/8_repair.v))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,8_setup,$(TOP_FIX) $(TOP_DIR)/8_repair.odb $(TOP_DIR)/8_repair.spef,$(TOP_DIR)/8_setup.def $(TOP_DIR)/8_setup.v))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,8_route,$(TOP_FIX) $(TOP_DIR)/8_setup.odb $(TOP_DIR)/8_setup.spef,$(TOP_DIR)/final.def $(TOP_DIR)/final.v))

$(TOP_DIR)/sums/9_gds.sum: flow/gds.py $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_DIR)/sfc_slice.lef FORCE
	$(sum_inputs)

$(TOP_DIR)/final.gds: $(TOP_DIR)/sums/9_gds.sum
	$(call merge_gds,lovcen_sfc)

# ------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------

# usage: $(call check_level,LEVEL,LOG)
define check_level
@mkdir -p build/layout_check
@status=0; CHECK_LEVEL=$(1) $(PNR) scripts/check_layout.tcl > $(2) 2>&1 || status=$$?; \
  grep -E '^(fail|check_layout)' $(2) || tail -20 $(2); exit $$status
endef

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_DIR)/5_gpl.odb
	$(call check_level,slice,build/layout_check/slice.log)

check-floorplan-top: $(TOP_DIR)/5_gpl.odb
	$(call check_level,top,build/layout_check/top.log)

# Settings with no keep-out and a seventh routing layer must fail.
test-check-floorplan: $(SLICE_DIR)/5_gpl.odb
	@mkdir -p build/layout_check
	@if CHECK_LEVEL=slice CHECK_SETTINGS=tests/cases/check_layout/slice_bad_settings.tcl \
	    $(PNR) scripts/check_layout.tcl > build/layout_check/bad_settings.log 2>&1; then \
	  echo "check-floorplan passed a bad settings file"; exit 1; \
	fi
	@grep -E '^fail' build/layout_check/bad_settings.log

# Pictures are drawn from the DEF, which the viewer reads.
layout-pictures: $(SLICE_DIR)/7_grt.def $(SLICE_DIR)/final.def $(TOP_DIR)/final.def
	QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/slice/12_picture.tcl > $(SLICE_DIR)/logs/12_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/8_picture.tcl > $(TOP_DIR)/logs/8_picture.log 2>&1

# Small copies of the routed levels for the documents
doc-pictures: layout-pictures
	convert $(SLICE_DIR)/final.png -resize 300x -colors 64 doc/sfc_slice_routed.png
	convert $(TOP_DIR)/final.png -resize 450x -colors 64 doc/lovcen_sfc_routed.png
