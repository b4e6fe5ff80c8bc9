# TOP: SETTINGS
TOP := $(BUILD)/ldr_top
TOP_RTL_LIST ?= rtl/ldr_top.f
TOP_PLACE_DENSITY ?= 0.6

$(shell mkdir -p $(TOP))

# The slice's views and GDS are set further down the Makefile, after this file is read, so the
# prerequisites that name them are expanded a second time, once everything is read.
.SECONDEXPANSION:

.PHONY: synth-top floorplan-top place-top cts-top route-top finish-top eco-top image-top early-top \
	check-floorplan clean-top

QUEUE_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TABLE_LEF = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TOP_SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib

# The slice enters as its hardened views, so they come last with the SRAMs.
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(QUEUE_LEF) $(TABLE_LEF) $(SLICE_LEF)
TOP_LIBS_SS = $(call asap7_libs,SS,R L SL) $(TOP_SRAM_LIBS) $(SLICE_LIB_SS)
TOP_LIBS_FF = $(call asap7_libs,FF,R L SL) $(TOP_SRAM_LIBS) $(SLICE_LIB_FF)
TOP_LIBS_SYNTH = $(call asap7_libs,SS,R L) $(TOP_SRAM_LIBS) $(SLICE_LIB_SS)

TOP_LAYOUT_ENV = RESULTS=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TOP_LEFS)" \
	LIBERTY="$(TOP_LIBS_SS)" DONT_USE="$(DONT_USE_LAYOUT)" SDC_FILE=$(TOP_FUNC_SDC)

# TOP: SYNTHESIS
# The top reads the shared wrappers from the slice's list but not the slice's own module,
# which then binds to the slice's timing view.
TOP_RTL_WORDS = $(filter-out -% +%,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(SLICE_RTL_LIST) $(TOP_RTL_LIST) 2>/dev/null))
TOP_RTL = $(filter-out %/ldr_slice.sv,$(TOP_RTL_WORDS))

$(TOP)/rtl.f: $(SLICE_RTL_LIST) $(TOP_RTL_LIST)
	printf '%s\n' $(TOP_RTL) > $@

SETTINGS_top_synth = $(TOP_LIBS_SYNTH) $(TOP_LEFS) $(DONT_USE_SYNTH)
$(TOP)/top_synth.hash: $(TOP)/rtl.f $(TOP_RTL) $$(SLICE_LIB_SS) $(TOP_SYNTH_SDC) tools/synth.tcl FORCE

$(TOP)/synth.v $(TOP)/synth_area.txt &: $(TOP)/top_synth.hash
	$(call run_stage,$(TOP),synth,DESIGN=ldr_top RTL_LIST=$(TOP)/rtl.f \
		SDC_FILE=$(TOP_SYNTH_SDC) RESULTS=$(TOP) LIBERTY="$(TOP_LIBS_SYNTH)" \
		LEF_FILES="$(TOP_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" THREADS=$(THREADS) $(call synthesize,$(TOP)))

synth-top: $(TOP)/synth.v

# TOP: FLOORPLAN, MACROS, PINS, TAPS AND GRID
SETTINGS_top_floorplan = $(TOP_LEFS) $(TOP_LIBS_SS)
$(TOP)/top_floorplan.hash: $(TOP)/synth.v $$(SLICE_LEF) $$(SLICE_LIB_SS) flow/top/floorplan.py \
	flow/top/floorplan.tcl flow/top/read.tcl flow/top/pdn.tcl flow/top/bumps.py \
	flow/slice/scan_swap.tcl $(TOP_FUNC_SDC) FORCE

$(TOP)/floorplan.def $(TOP)/floorplan.odb $(TOP)/bumps.toml &: $(TOP)/top_floorplan.hash
	python3 flow/top/floorplan.py --slice-lef $(SLICE_LEF) --queue-lef $(QUEUE_LEF) \
		--table-lef $(TABLE_LEF) --floorplan $(TOP)/floorplan_data.tcl --pins $(TOP)/pins.tcl
	$(call run_stage,$(TOP),floorplan,$(TOP_LAYOUT_ENV) NETLIST=$(TOP)/synth.v \
		$(LAYOUT) flow/top/floorplan.tcl)
	python3 flow/top/bumps.py --def $(TOP)/floorplan.def --toml $(TOP)/bumps.toml \
		--vsrc $(TOP)/bumps_NET.vsrc

floorplan-top: $(TOP)/floorplan.def

# TOP: PLACEMENT
SETTINGS_top_place = $(TOP_LEFS) $(TOP_LIBS_SS) $(DONT_USE_LAYOUT) $(TOP_PLACE_DENSITY)
$(TOP)/top_place.hash: $(TOP)/floorplan.def flow/top/place.tcl flow/top/read.tcl \
	flow/top/scan_stitch.tcl $(TOP_FUNC_SDC) FORCE

$(TOP)/placed.def $(TOP)/placed.odb &: $(TOP)/top_place.hash
	$(call run_stage,$(TOP),place,$(TOP_LAYOUT_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
		VSRC=$(TOP)/bumps_NET.vsrc $(LAYOUT) flow/top/place.tcl)

place-top: $(TOP)/placed.def

# TOP: CLOCK TREES
# From here on the stages time hold at the fast corner as well.
# The tree keeps the slices' registers within 20 ps of the top's, with 50 ps edges.
TOP_TREE_BOUNDS = $(call tree_bounds,20,50)
TOP_CORNERS_ENV = $(TOP_LAYOUT_ENV) LIBERTY_FF="$(TOP_LIBS_FF)" THREADS=$(THREADS) TREE_BOUNDS="$(TOP_TREE_BOUNDS)"
TOP_CORNER_SCRIPTS = flow/top/corners.tcl flow/top/clock_report.tcl flow/top/report.tcl

# The tree builder takes a slice view's clock tree path, the latest register's insertion, as the
# slice's. Where the slice clocks a few registers late on purpose (TOP_TREE_VIEWS = mean), the
# tree stage reads copies of the views whose path is the mean insertion of the slice's registers.
TOP_TREE_VIEWS ?=
TOP_TREE_LIBS = $(if $(TOP_TREE_VIEWS),$(TOP)/tree_views/ldr_slice_SS.lib $(TOP)/tree_views/ldr_slice_FF.lib)
top_tree_libs = $(if $(TOP_TREE_VIEWS),$(subst $(SLICE_LIB_$(1)),$(TOP)/tree_views/ldr_slice_$(1).lib,$(2)),$(2))
TOP_TREE_ENV = LIBERTY="$(call top_tree_libs,SS,$(TOP_LIBS_SS))" LIBERTY_FF="$(call top_tree_libs,FF,$(TOP_LIBS_FF))"

# The insertion report comes with the slice's final layout.
$(TOP)/tree_views/ldr_slice_%.lib: $(SLICE)/views/ldr_slice_%.lib $(SLICE)/final.def flow/top/tree_view.py
	@mkdir -p $(@D)
	python3 flow/top/tree_view.py $< --insertion $(SLICE)/final_insertion.txt --corner $* -o $@

SETTINGS_top_cts = $(TOP_LEFS) $(TOP_LIBS_SS) $(TOP_LIBS_FF) $(DONT_USE_LAYOUT) $(TOP_TREE_BOUNDS)
$(TOP)/top_cts.hash: $(TOP)/placed.def $$(SLICE_LIB_SS) $$(SLICE_LIB_FF) $(TOP_TREE_LIBS) flow/top/cts.tcl \
	flow/top/hold_shift.tcl $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC) sdc/ldr_top_shift.sdc FORCE

$(TOP)/cts.def $(TOP)/cts.odb &: $(TOP)/top_cts.hash
	$(call run_stage,$(TOP),cts,$(TOP_CORNERS_ENV) $(TOP_TREE_ENV) $(LAYOUT) flow/top/cts.tcl)
	$(call run_stage,$(TOP),cts_shift,$(TOP_CORNERS_ENV) SDC_FILE=sdc/ldr_top_shift.sdc \
		$(LAYOUT) flow/top/hold_shift.tcl)

cts-top: $(TOP)/cts.def

# TOP: ROUTING
# Detailed routing starts only where setup misses by less than this on global routes. A placed
# slice's views have ideal clocks, and their clk pin carries the load of every register in the
# slice (1.4 pF), which no tree drives within the slew limit. The top's timing then means
# little, and the limit is only kept for the views of a slice with its own tree.
TOP_ROUTE_SETUP_LIMIT = $(if $(filter placed,$(SLICE_VIEW_SOURCE)),-1000,-10)
SETTINGS_top_route = $(SETTINGS_top_cts) $(TOP_ROUTE_SETUP_LIMIT)
$(TOP)/top_route.hash: $(TOP)/cts.def flow/top/route.tcl flow/top/spares.tcl flow/late_place.tcl \
	$(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC) FORCE

$(TOP)/route.def $(TOP)/route.odb $(TOP)/spares.txt &: $(TOP)/top_route.hash
	$(call run_stage,$(TOP),route,$(TOP_CORNERS_ENV) ROUTE_SETUP_LIMIT=$(TOP_ROUTE_SETUP_LIMIT) \
		$(LAYOUT) flow/top/route.tcl)

route-top: $(TOP)/route.def

# TOP: FILL, FINAL VIEWS AND GDS
# The kit ships no layout for its fake SRAMs and register files, so they stay empty cells in the
# GDS. So does the slice until its own flow has written a GDS.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_INPUTS = $(CELL_GDS) $(wildcard $(SLICE_GDS))
TOP_EMPTY_CELLS = fakeram* fakeregfile* $(if $(wildcard $(SLICE_GDS)),,ldr_slice)
TOP_SLICE_GDS = $(filter-out %/placed.gds,$(SLICE_GDS))

# $(call top_gds,NAME) merges NAME.def with the cells' and the slice's GDS into NAME.gds.
top_gds = $(or $(KLAYOUT_PYTHON),python3) flow/top/gds_merge.py --def $(1).def \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_GDS_INPUTS) \
	--allow-empty $(foreach cell,$(TOP_EMPTY_CELLS),'$(cell)') --top ldr_top --out $(1).gds

SETTINGS_top_finish = $(SETTINGS_top_cts) $(TOP_GDS_INPUTS)
$(TOP)/top_finish.hash: $(TOP)/route.def $$(TOP_SLICE_GDS) flow/top/finish.tcl flow/top/gds_merge.py \
	$(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC) FORCE

$(TOP)/finish.def $(TOP)/finish.odb $(TOP)/finish.v $(TOP)/finish.spef $(TOP)/finish.gds &: $(TOP)/top_finish.hash
	$(call run_stage,$(TOP),finish,$(TOP_CORNERS_ENV) $(LAYOUT) flow/top/finish.tcl)
	$(call run_stage,$(TOP),gds,$(call top_gds,$(TOP)/finish))

finish-top: $(TOP)/finish.gds

# TOP: ECO
# The last setup and hold misses on extracted wires are repaired on the routed layout, first in
# shift mode, then in the functional mode, whose reports are the last. When nothing fails, the
# layout passes through unchanged. The result is the one that sign-off reads.
SETTINGS_top_eco = $(SETTINGS_top_finish)
$(TOP)/top_eco.hash: $(TOP)/finish.def $(TOP)/finish.spef $$(TOP_SLICE_GDS) flow/top/eco.tcl \
	flow/top/gds_merge.py $(TOP_CORNER_SCRIPTS) $(TOP_FUNC_SDC) sdc/ldr_top_shift.sdc FORCE

$(TOP)/final.def $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds &: $(TOP)/top_eco.hash
	$(call run_stage,$(TOP),eco_shift,$(TOP_CORNERS_ENV) SDC_FILE=sdc/ldr_top_shift.sdc ECO_MODE=shift \
		ECO_SOURCE=finish $(LAYOUT) flow/top/eco.tcl)
	$(call run_stage,$(TOP),eco,$(TOP_CORNERS_ENV) ECO_MODE=func ECO_SOURCE=final $(LAYOUT) flow/top/eco.tcl)
	$(call run_stage,$(TOP),eco_gds,$(call top_gds,$(TOP)/final))

eco-top: $(TOP)/final.gds

# TOP: PICTURE, EARLY SIGN-OFF AND FLOORPLAN TARGETS
image-top: $(TOP)/placed.png $(TOP)/final.png
$(TOP)/%.png: $(TOP)/%.def flow/top/image.tcl
	LEF_FILES="$(TOP_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/top/image.tcl > $(TOP)/image.log 2>&1

EARLY_TOP_OUT ?= $(BUILD)/signoff/ldr_top_early
early-top: $(TOP)/placed.def
	signoff run signoff/ldr_top.toml --early $< --out $(EARLY_TOP_OUT)

check-floorplan:
	python3 scripts/check_floorplan.py --slice $(SLICE)/placed.def --top $(TOP)/placed.def --lef $(SLICE_LEF)

clean-top:
	rm -rf $(TOP)
