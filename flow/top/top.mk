# TOP: SETTINGS
TOP := $(BUILD)/ldr_top
TOP_RTL_LIST ?= rtl/ldr_top.f
TOP_PLACE_DENSITY ?= 0.6

$(shell mkdir -p $(TOP))

.PHONY: synth-top floorplan-top place-top image-top early-top check-floorplan clean-top

QUEUE_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TABLE_LEF = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TOP_SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib

# The slice enters as its hardened views, so they come last with the SRAMs.
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(QUEUE_LEF) $(TABLE_LEF) $(SLICE_LEF)
TOP_LIBS_SS = $(call asap7_libs,SS,R L SL) $(TOP_SRAM_LIBS) $(SLICE_LIB_SS)
TOP_LIBS_SYNTH = $(call asap7_libs,SS,R L) $(TOP_SRAM_LIBS) $(SLICE_LIB_SS)

TOP_LAYOUT_ENV = RESULTS=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(TOP_LEFS)" \
	LIBERTY="$(TOP_LIBS_SS)" DONT_USE="$(DONT_USE_LAYOUT)" SDC_FILE=sdc/ldr_top_func.sdc

# TOP: SYNTHESIS
# The top reads the shared wrappers from the slice's list but not the slice's own module,
# which then binds to the slice's timing view.
TOP_RTL_WORDS = $(filter-out -% +%,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(SLICE_RTL_LIST) $(TOP_RTL_LIST) 2>/dev/null))
TOP_RTL = $(filter-out %/ldr_slice.sv,$(TOP_RTL_WORDS))

$(TOP)/rtl.f: $(SLICE_RTL_LIST) $(TOP_RTL_LIST)
	printf '%s\n' $(TOP_RTL) > $@

SETTINGS_top_synth = $(TOP_LIBS_SYNTH) $(TOP_LEFS) $(DONT_USE_SYNTH)
$(TOP)/top_synth.hash: $(TOP)/rtl.f $(TOP_RTL) $(SLICE_LIB_SS) sdc/ldr_top_func.sdc tools/synth.tcl FORCE

$(TOP)/synth.v $(TOP)/synth_area.txt &: $(TOP)/top_synth.hash
	$(call run_stage,$(TOP),synth,DESIGN=ldr_top RTL_LIST=$(TOP)/rtl.f \
		SDC_FILE=sdc/ldr_top_func.sdc RESULTS=$(TOP) LIBERTY="$(TOP_LIBS_SYNTH)" \
		LEF_FILES="$(TOP_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" THREADS=$(THREADS) $(call synthesize,$(TOP)))

synth-top: $(TOP)/synth.v

# TOP: FLOORPLAN, MACROS, PINS, TAPS AND GRID
SETTINGS_top_floorplan = $(TOP_LEFS) $(TOP_LIBS_SS)
$(TOP)/top_floorplan.hash: $(TOP)/synth.v $(SLICE_LEF) $(SLICE_LIB_SS) flow/top/floorplan.py \
	flow/top/floorplan.tcl flow/top/read.tcl flow/top/pdn.tcl flow/top/bumps.py \
	flow/slice/scan_swap.tcl sdc/ldr_top_func.sdc FORCE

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
	flow/top/scan_stitch.tcl sdc/ldr_top_func.sdc FORCE

$(TOP)/placed.def $(TOP)/placed.odb &: $(TOP)/top_place.hash
	$(call run_stage,$(TOP),place,$(TOP_LAYOUT_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
		VSRC=$(TOP)/bumps_NET.vsrc $(LAYOUT) flow/top/place.tcl)

place-top: $(TOP)/placed.def

# TOP: PICTURE, EARLY SIGN-OFF AND FLOORPLAN TARGETS
image-top: $(TOP)/placed.png
$(TOP)/%.png: $(TOP)/%.def flow/top/image.tcl
	LEF_FILES="$(TOP_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/top/image.tcl > $(TOP)/image.log 2>&1

early-top: $(TOP)/placed.def
	signoff run signoff/ldr_top.toml --early $<

check-floorplan:
	python3 scripts/check_floorplan.py --slice $(SLICE)/placed.def --top $(TOP)/placed.def --lef $(SLICE_LEF)

clean-top:
	rm -rf $(TOP)
