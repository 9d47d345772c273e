# ------------------------------------------------------------------
# memory_views.mk  Memory views for sign-off's power and drop
# ------------------------------------------------------------------
# The drop analysis takes each memory's power from the specification,
# which sign-off adds to the view's own. The views it reads are the
# kit's, with their placeholder power taken out.

MEMORY_VIEW_DIR := build/memory_views
MEMORY_NAMES    := fakeram7_256x32 fakeram7_64x256 fakeregfile_32x46
MEMORY_VIEWS    := $(foreach name,$(MEMORY_NAMES),$(MEMORY_VIEW_DIR)/$(name).lib)

.PHONY: memory-views test-memory-views
memory-views: $(MEMORY_VIEWS)

$(MEMORY_VIEW_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/memory_views.py
	@mkdir -p $(@D)
	python3 scripts/memory_views.py $< $@

# A view with no power in it must be refused.
test-memory-views: $(MEMORY_VIEWS)
	@if python3 scripts/memory_views.py $(MEMORY_VIEW_DIR)/fakeram7_64x256.lib $(MEMORY_VIEW_DIR)/twice.lib; then \
	  echo "memory_views.py passed a view without power"; exit 1; fi
	@echo "test-memory-views: the view without power was refused"

# ------------------------------------------------------------------
# Memory derates
# ------------------------------------------------------------------
# The derate blocks of the slice's constraints and of flat timing are
# written by memory_derate.py from the kit's libraries. The check fails
# when a block differs from what the script writes now.
MEMORY_DERATE_FILES := constraints/sfc_slice.func.sdc constraints/sfc_slice.shift.sdc scripts/flat_timing.tcl
KIT_LIBRARIES       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: memory-derate check-memory-derate test-memory-derate
memory-derate:
	python3 scripts/memory_derate.py $(KIT_LIBRARIES) $(MEMORY_DERATE_FILES)

check-memory-derate:
	python3 scripts/memory_derate.py --check $(KIT_LIBRARIES) $(MEMORY_DERATE_FILES)

# A block with the old 10% late derate must be found out of date.
test-memory-derate:
	@mkdir -p $(BUILD)/memory_derate_case
	@sed 's/^set_timing_derate -late [0-9.]* -cell_delay \$$memories$$/set_timing_derate -late 1.10 -cell_delay $$memories/' \
	  constraints/sfc_slice.func.sdc > $(BUILD)/memory_derate_case/stale.sdc
	@if python3 scripts/memory_derate.py --check $(KIT_LIBRARIES) $(BUILD)/memory_derate_case/stale.sdc; then \
	  echo "memory_derate.py passed a stale derate block"; exit 1; fi
	@echo "test-memory-derate: the stale derate block was found"
