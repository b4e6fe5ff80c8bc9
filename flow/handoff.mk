# HAND-OFF VIEWS
# make handoff REVISION=base|eco|fast collects each level's views under build/handoff/REVISION/LEVEL.
# A revision only names its source folders and ECO files, whose layouts keep the flow's file
# names (final.def, .odb, .gds, .v, .spef and views/).
.PHONY: handoff views-top

REVISION ?= base
ifeq ($(REVISION),base)
HANDOFF_SLICE_SOURCE ?= $(SLICE)
HANDOFF_TOP_SOURCE ?= $(TOP)
HANDOFF_SLICE_ECO ?=
HANDOFF_TOP_ECO ?=
else ifeq ($(REVISION),eco)
HANDOFF_SLICE_SOURCE ?= $(BUILD)/eco/slice
HANDOFF_TOP_SOURCE ?= $(BUILD)/eco/ldr_top
# Every ECO script goes with it (a list by name had missed the repair, keep-out and last stages),
# the constraints that the ECO's synthesis reads, the hand patch with its probe of the base, and
# the edit list, the spare flops' register names and the map report that it made.
HANDOFF_SLICE_ECO ?= eco/rtl.patch eco/bench.patch eco/bench_runs.txt eco/README.rst eco/spare_patch.sv \
	sdc/ldr_slice_eco_synth.sdc flow/eco/taps.patch \
	$(filter-out flow/eco/top.mk,$(sort $(wildcard flow/eco/*.py flow/eco/*.tcl flow/eco/*.mk))) flow/slice/eco.tcl \
	$(BUILD)/eco/slice/edits.tcl $(BUILD)/eco/slice/registers.txt $(BUILD)/eco/hand/report.txt
HANDOFF_TOP_ECO ?= flow/eco/top.mk
else ifeq ($(REVISION),fast)
# The base revision at the 1.10 GHz grade, whose constraints GRADE=fast selects.
HANDOFF_SLICE_SOURCE ?= $(BUILD)/fast/slice
HANDOFF_TOP_SOURCE ?= $(BUILD)/fast/ldr_top
HANDOFF_SLICE_ECO ?=
HANDOFF_TOP_ECO ?=
HANDOFF_BUMP_SOURCE ?= $(BUILD)/fast/ldr_top
HANDOFF_SPARE_SLICE ?= $(BUILD)/fast/slice
HANDOFF_SPARE_TOP ?= $(BUILD)/fast/ldr_top
else
$(error REVISION is base, eco or fast, not $(REVISION))
endif

# The bumps come from the top's floorplan, which an ECO leaves in place.
HANDOFF_BUMP_SOURCE ?= $(TOP)
HANDOFF_SPARE_SLICE ?= $(SLICE)
HANDOFF_SPARE_TOP ?= $(TOP)

HANDOFF = $(BUILD)/handoff/$(REVISION)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
PIN_EDGES = west north east south

# TOP: TIMING VIEWS AND ABSTRACT
# One session a corner, as for the slice, against the slice views of the same revision. The
# register files and SRAMs have typical views only, which stand for every corner.
TOP_VIEWS = $(HANDOFF_TOP_SOURCE)/views
HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE_SOURCE)/views
top_view_lefs = $(TECH_LEF) $(CELL_LEFS) $(QUEUE_LEF) $(TABLE_LEF) $(HANDOFF_SLICE_VIEWS)/ldr_slice.lef
top_view_libs = $(call asap7_libs,$(1),R L SL) $(TOP_SRAM_LIBS) $(HANDOFF_SLICE_VIEWS)/ldr_slice_$(1).lib

$(TOP_VIEWS)/ldr_top.sdc: $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

TOP_VIEW_INPUTS = $(HANDOFF_TOP_SOURCE)/final.odb $(HANDOFF_TOP_SOURCE)/final.spef $(TOP_VIEWS)/ldr_top.sdc \
	$(HANDOFF_SLICE_VIEWS)/ldr_slice.lef flow/top/views.tcl flow/top/read.tcl
top_view = $(call run_stage,$(TOP_VIEWS),views_$(1),PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(top_view_lefs)" \
	LIBERTY="$(call top_view_libs,$(1))" VIEW_CORNER=$(1) VIEW_SOURCE=$(HANDOFF_TOP_SOURCE)/final.odb \
	VIEW_SPEF=$(HANDOFF_TOP_SOURCE)/final.spef VIEW_DIR=$(TOP_VIEWS) SDC_FILE=$(TOP_VIEWS)/ldr_top.sdc \
	$(LAYOUT) flow/top/views.tcl)

$(TOP_VIEWS)/ldr_top.lef $(TOP_VIEWS)/ldr_top_SS.lib &: $(TOP_VIEW_INPUTS) $(HANDOFF_SLICE_VIEWS)/ldr_slice_SS.lib
	$(call top_view,SS)
$(TOP_VIEWS)/ldr_top_TT.lib: $(TOP_VIEW_INPUTS) $(HANDOFF_SLICE_VIEWS)/ldr_slice_TT.lib
	$(call top_view,TT)
$(TOP_VIEWS)/ldr_top_FF.lib: $(TOP_VIEW_INPUTS) $(HANDOFF_SLICE_VIEWS)/ldr_slice_FF.lib
	$(call top_view,FF)

views-top: $(TOP_VIEWS)/ldr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/ldr_top_$(corner).lib)

# COPIES
# The platform has one set of extraction rules, so each corner's SPEF is the same extraction.
# $(call handoff_files,LEVEL,SOURCE) lists TARGET<SOURCE pairs.
handoff_files = $(HANDOFF)/$(1)/$(1).gds<$(2)/final.gds $(HANDOFF)/$(1)/$(1).v<$(2)/final.v \
	$(HANDOFF)/$(1)/$(1).lef<$(2)/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib<$(2)/views/$(1)_$(corner).lib \
		$(HANDOFF)/$(1)/$(1)_$(corner).spef<$(2)/final.spef) \
	$(HANDOFF)/$(1)/$(1)_func.sdc<$(if $(filter ldr_top,$(1)),$(TOP_FUNC_SDC),$(SLICE_FUNC_SDC)) \
	$(HANDOFF)/$(1)/$(1)_shift.sdc<sdc/$(1)_shift.sdc

define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The spare cells of the base layers, which both revisions share, for a later metal-only fix.
HANDOFF_SPARES = $(HANDOFF)/ldr_slice/ldr_slice_spares.txt<$(HANDOFF_SPARE_SLICE)/spares.txt \
	$(HANDOFF)/ldr_slice/ldr_slice_late_spares.txt<$(HANDOFF_SPARE_SLICE)/late_spares.txt \
	$(HANDOFF)/ldr_top/ldr_top_spares.txt<$(HANDOFF_SPARE_TOP)/spares.txt
HANDOFF_COPIES = $(call handoff_files,ldr_slice,$(HANDOFF_SLICE_SOURCE)) $(call handoff_files,ldr_top,$(HANDOFF_TOP_SOURCE)) \
	$(foreach rail,VDD VSS,$(HANDOFF)/ldr_top/ldr_top_bumps_$(rail).vsrc<$(HANDOFF_BUMP_SOURCE)/bumps_$(rail).vsrc) \
	$(HANDOFF_SPARES)
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call copy_rule,$(firstword $(subst <, ,$(pair))),$(lastword $(subst <, ,$(pair))))))

# PIN ORDER
# One file an edge, from the final DEF, after the abstract is seen to hold the same pins.
define pin_rule
$(foreach edge,$(PIN_EDGES),$(HANDOFF)/$(1)/pins/$(1)_$(edge).txt) &: $(2)/final.def $(HANDOFF)/$(1)/$(1).lef scripts/pin_order.py
	python3 scripts/pin_order.py --def $(2)/final.def --lef $(HANDOFF)/$(1)/$(1).lef --design $(1) \
		--out $(HANDOFF)/$(1)/pins
endef
$(eval $(call pin_rule,ldr_slice,$(HANDOFF_SLICE_SOURCE)))
$(eval $(call pin_rule,ldr_top,$(HANDOFF_TOP_SOURCE)))

# ECO FILES
# The base revision is the flow's own layout, so its folder only says that there is no ECO.
# $(call eco_files,LEVEL,FILES)
define eco_files
	@rm -rf $(HANDOFF)/$(1)/eco; mkdir -p $(HANDOFF)/$(1)/eco
	$(if $(2),cp $(2) $(HANDOFF)/$(1)/eco/,$(if $(filter base fast,$(REVISION)),\
		printf '%s\n' "The base revision of $(1) has no ECO. Its layout is the flow's final layout." \
		> $(HANDOFF)/$(1)/eco/NONE.txt,@echo "the $(REVISION) revision names no ECO files of $(1)"; exit 1))
endef

HANDOFF_LEVEL_FILES = $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst <, ,$(pair)))) \
	$(foreach level,ldr_slice ldr_top,$(foreach edge,$(PIN_EDGES),$(HANDOFF)/$(level)/pins/$(level)_$(edge).txt))

handoff: $(HANDOFF_LEVEL_FILES) $(HANDOFF_SLICE_ECO) $(HANDOFF_TOP_ECO)
	$(call eco_files,ldr_slice,$(HANDOFF_SLICE_ECO))
	$(call eco_files,ldr_top,$(HANDOFF_TOP_ECO))
	@commit=$$(git describe --always --dirty); cd $(HANDOFF) && { echo "revision $(REVISION), commit $$commit"; \
		echo "slice from $(HANDOFF_SLICE_SOURCE), top from $(HANDOFF_TOP_SOURCE)"; \
		find ldr_slice ldr_top -type f | sort | xargs sha256sum; } > MANIFEST.txt
	@echo "handoff: $(HANDOFF), $$(($$(wc -l < $(HANDOFF)/MANIFEST.txt) - 2)) files"
