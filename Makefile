# SETTINGS
THREADS ?= 4
BUILD ?= build
SLICE := $(BUILD)/slice
SLICE_RTL_LIST ?= rtl/ldr_slice.f
PLACE_DENSITY ?= 0.65

# SPEED GRADES
# GRADE=base is the 1.05 GHz grade (952 ps); GRADE=fast is the 1.10 GHz grade (909 ps) of the base
# revision, which make runs as 'make fast-TARGET' in a folder of its own, $(BUILD)/fast. The
# hand-off of that grade (REVISION=fast) takes its constraints too.
GRADE ?= $(if $(filter fast,$(REVISION)),fast,base)
ifeq ($(GRADE),fast)
SLICE_FUNC_SDC ?= sdc/ldr_slice_fast_func.sdc
TOP_FUNC_SDC ?= sdc/ldr_top_fast_func.sdc
CLOCK_PERIOD_PS ?= 909
SLICE_CLOCK_DELAYS ?= u_filter.a4_rttvar* 2
SLICE_LATE_SPARES ?= sparse
# The slice places the 1.05 GHz netlist: the floorplan sizes the core from the synthesized area,
# and a netlist mapped at 909 ps came out 3% smaller, below the die-area goal.
SLICE_SYNTH_SDC ?= sdc/ldr_slice_func.sdc
TOP_TREE_VIEWS ?= mean
else
SLICE_FUNC_SDC ?= sdc/ldr_slice_func.sdc
TOP_FUNC_SDC ?= sdc/ldr_top_func.sdc
CLOCK_PERIOD_PS ?= 952
SLICE_LATE_SPARES ?= twins repair delay sparse
endif
SLICE_SYNTH_SDC ?= $(SLICE_FUNC_SDC)
TOP_SYNTH_SDC ?= $(TOP_FUNC_SDC)

# build is a link into a cache on the development machines; elsewhere it is made here.
$(shell if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; fi; mkdir -p $(SLICE))

.DELETE_ON_ERROR:
.PHONY: all synth-slice floorplan-slice place-slice cts-slice route-slice finish-slice eco-slice views-slice \
	image-slice early-slice clean-slice FORCE
all: place-slice
FORCE:

# KIT
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGFILE_LIB = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# $(call asap7_libs,CORNER,THRESHOLDS) lists the cell libraries of one corner.
asap7_libs = $(foreach vt,$(2),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The register file has a typical view only, which stands for every corner. Macros come last,
# because the first library read sets the time unit.
SLICE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(REGFILE_LEF)
SLICE_LIBS_SS = $(call asap7_libs,SS,R L SL) $(REGFILE_LIB)
SLICE_LIBS_FF = $(call asap7_libs,FF,R L SL) $(REGFILE_LIB)
SLICE_LIBS_TT = $(call asap7_libs,TT,R L SL) $(REGFILE_LIB)

# Synthesis maps to RVT and LVT, and repair may add SLVT. Flops stay RVT and keep QN, so that
# each has a scan twin (SDFH). The kit's smallest cells, delay cells and latches are left out.
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
DONT_USE_SYNTH = $(filter-out DFF*_ASAP7_75t_SL,$(DONT_USE_LAYOUT))
SLICE_LIBS_SYNTH = $(call asap7_libs,SS,R L) $(REGFILE_LIB)

include tools/tools.mk
-include flow/top/top.mk
-include model/model.mk
-include tools/sim.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/eco/eco.mk
-include flow/eco/top.mk
-include flow/fast.mk

# CONTENT STAMPS
# Each stage has a stamp that holds a hash of its inputs and settings. The stamp is rewritten
# only when that hash changes, so a stage reruns on new content and not on new dates.
%.hash:
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS_$(notdir $*))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call run_stage,FOLDER,STAGE,COMMAND) runs a stage into its log and notes its time.
define run_stage
	@echo "$(2): $(1)/$(2).log"
	@start=$$(date +%s); \
	if $(3) > $(1)/$(2).log 2>&1; then \
		echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/times.txt; \
	else \
		tail -20 $(1)/$(2).log; exit 1; \
	fi
endef

SLICE_LAYOUT_ENV = RESULTS=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(SLICE_LEFS)" \
	LIBERTY="$(SLICE_LIBS_SS)" DONT_USE="$(DONT_USE_LAYOUT)" SDC_FILE=$(SLICE_FUNC_SDC)

# SLICE: SYNTHESIS
SLICE_RTL_WORDS = $(filter-out -% +%,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(SLICE_RTL_LIST) 2>/dev/null))
SLICE_RTL = $(foreach file,$(SLICE_RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(SLICE_RTL_LIST))$(file)))
SETTINGS_synth = $(SLICE_LIBS_SYNTH) $(SLICE_LEFS) $(DONT_USE_SYNTH)
$(SLICE)/synth.hash: $(SLICE_RTL_LIST) $(SLICE_RTL) $(SLICE_SYNTH_SDC) tools/synth.tcl FORCE

$(SLICE)/synth.v $(SLICE)/synth_area.txt &: $(SLICE)/synth.hash
	$(call run_stage,$(SLICE),synth,DESIGN=ldr_slice RTL_LIST=$(SLICE_RTL_LIST) \
		SDC_FILE=$(SLICE_SYNTH_SDC) RESULTS=$(SLICE) LIBERTY="$(SLICE_LIBS_SYNTH)" \
		LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" THREADS=$(THREADS) $(call synthesize,$(SLICE)))

synth-slice: $(SLICE)/synth.v

# SLICE: FLOORPLAN, MACROS, PINS, TAPS, GRID AND SCAN FLOPS
SETTINGS_floorplan = $(SLICE_LEFS) $(SLICE_LIBS_SS)
$(SLICE)/floorplan.hash: $(SLICE)/synth.v $(SLICE)/synth_area.txt flow/slice/floorplan.py \
	flow/slice/floorplan.tcl flow/slice/read.tcl flow/slice/scan_swap.tcl flow/slice/pdn.tcl \
	$(SLICE_FUNC_SDC) FORCE

$(SLICE)/floorplan.def $(SLICE)/floorplan.odb &: $(SLICE)/floorplan.hash
	python3 flow/slice/floorplan.py $(SLICE)/synth_area.txt $(REGFILE_LEF) $(SLICE)/floorplan_data.tcl
	$(call run_stage,$(SLICE),floorplan,$(SLICE_LAYOUT_ENV) NETLIST=$(SLICE)/synth.v \
		$(LAYOUT) flow/slice/floorplan.tcl)

floorplan-slice: $(SLICE)/floorplan.def

# SLICE: PLACEMENT AND SCAN CHAINS
SETTINGS_place = $(SLICE_LEFS) $(SLICE_LIBS_SS) $(DONT_USE_LAYOUT) $(PLACE_DENSITY)
$(SLICE)/place.hash: $(SLICE)/floorplan.def flow/slice/place.tcl flow/slice/read.tcl flow/slice/path_classes.tcl \
	flow/slice/scan_stitch.tcl flow/slice/spares.tcl flow/slice/vt_recover.tcl flow/slice/report.tcl \
	$(SLICE_FUNC_SDC) FORCE

$(SLICE)/placed.def $(SLICE)/placed.odb $(SLICE)/spares.txt &: $(SLICE)/place.hash
	$(call run_stage,$(SLICE),place,$(SLICE_LAYOUT_ENV) PLACE_DENSITY=$(PLACE_DENSITY) \
		$(LAYOUT) flow/slice/place.tcl)

place-slice: $(SLICE)/placed.def

# SLICE: CLOCK TREES
# From the clock trees on, SS and FF are loaded together, so that hold is repaired at both.
# The tree keeps its sinks within 25 ps, with 45 ps edges.
SLICE_TREE_BOUNDS = $(call tree_bounds,25,45)
SLICE_CORNER_ENV = CORNERS="SS FF" LIBERTY_SS="$(SLICE_LIBS_SS)" LIBERTY_FF="$(SLICE_LIBS_FF)" THREADS=$(THREADS) \
	ROUTE_VIOLATIONS=$(SLICE_ROUTE_VIOLATIONS) TREE_BOUNDS="$(SLICE_TREE_BOUNDS)" CLOCK_DELAYS="$(SLICE_CLOCK_DELAYS)" \
	LATE_SPARES="$(SLICE_LATE_SPARES)"
SETTINGS_cts = $(SLICE_LEFS) $(SLICE_LIBS_SS) $(SLICE_LIBS_FF) $(DONT_USE_LAYOUT) $(SLICE_TREE_BOUNDS) $(SLICE_CLOCK_DELAYS)
$(SLICE)/cts.hash: $(SLICE)/placed.def flow/slice/cts.tcl flow/slice/read.tcl flow/slice/clock_tree.tcl flow/slice/useful_skew.tcl \
	flow/slice/vt_recover.tcl flow/slice/report.tcl $(SLICE_FUNC_SDC) FORCE

$(SLICE)/cts.def $(SLICE)/cts.odb &: $(SLICE)/cts.hash
	$(call run_stage,$(SLICE),cts,$(SLICE_LAYOUT_ENV) $(SLICE_CORNER_ENV) $(LAYOUT) flow/slice/cts.tcl)

cts-slice: $(SLICE)/cts.def

# SLICE: ROUTING
# Up to this many routing violations are left in the layout for sign-off's routing check, which
# fails on every one that signoff/pending does not list. Above it the stage stops.
SLICE_ROUTE_VIOLATIONS ?= 200
SETTINGS_route = $(SETTINGS_cts) $(SLICE_ROUTE_VIOLATIONS)
$(SLICE)/route.hash: $(SLICE)/cts.def flow/slice/route.tcl flow/slice/read.tcl flow/slice/clock_tree.tcl flow/slice/path_classes.tcl \
	flow/slice/report.tcl $(SLICE_FUNC_SDC) FORCE

$(SLICE)/route.def $(SLICE)/route.odb &: $(SLICE)/route.hash
	$(call run_stage,$(SLICE),route,$(SLICE_LAYOUT_ENV) $(SLICE_CORNER_ENV) $(LAYOUT) flow/slice/route.tcl)

route-slice: $(SLICE)/route.def

# SLICE: FILL, PARASITICS AND GDS
# $(call gds_merge,DEF,LEFS,GDS,EMPTY,OUT) streams a routed DEF with the GDS of its cells, macros
# and blocks. Cells named in EMPTY have no GDS and stay empty: the kit ships none for
# fakeregfile_128x64, so each register file is an empty cell in the slice's GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
gds_merge = $(KLAYOUT_PYTHON) flow/gds_merge.py --def $(1) --tech $(ASAP7_LYT) --lef $(2) --gds $(3) \
	$(if $(4),--allow-empty $(4)) --out $(5)
slice_gds = $(call gds_merge,$(SLICE)/$(1).def,$(SLICE_LEFS),$(ASAP7_GDS),fakeregfile_128x64,$(SLICE)/$(1).gds)

SETTINGS_finish = $(SETTINGS_cts) $(ASAP7_GDS) $(SLICE_ROUTE_VIOLATIONS)
$(SLICE)/finish.hash: $(SLICE)/route.def flow/slice/finish.tcl flow/slice/save.tcl flow/slice/path_classes.tcl flow/slice/read.tcl \
	flow/slice/clock_tree.tcl flow/slice/report.tcl flow/gds_merge.py $(SLICE_FUNC_SDC) FORCE

$(SLICE)/finish.def $(SLICE)/finish.odb $(SLICE)/finish.v $(SLICE)/finish.spef $(SLICE)/finish.gds &: $(SLICE)/finish.hash
	$(call run_stage,$(SLICE),finish,$(SLICE_LAYOUT_ENV) $(SLICE_CORNER_ENV) $(LAYOUT) flow/slice/finish.tcl)
	$(call run_stage,$(SLICE),finish_gds,$(call slice_gds,finish))

finish-slice: $(SLICE)/finish.gds

# SLICE: ECO
# Repairs what still fails on the extracted wires, and writes the final layout. With nothing to
# repair, the final layout is the finished one.
SETTINGS_eco = $(SETTINGS_finish) $(SLICE_LATE_SPARES)
$(SLICE)/eco.hash: $(SLICE)/finish.def $(SLICE)/finish.spef flow/slice/eco.tcl flow/slice/save.tcl flow/slice/path_classes.tcl \
	flow/slice/read.tcl flow/slice/clock_tree.tcl flow/slice/vt_recover.tcl flow/slice/report.tcl \
	flow/slice/late_spares.tcl flow/late_place.tcl flow/slice/eco_twins.txt flow/slice/repair_spares.txt $(SLICE)/spares.txt \
	flow/gds_merge.py $(SLICE_FUNC_SDC) FORCE

$(SLICE)/final.def $(SLICE)/final.odb $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.gds &: $(SLICE)/eco.hash
	$(call run_stage,$(SLICE),eco,$(SLICE_LAYOUT_ENV) $(SLICE_CORNER_ENV) $(LAYOUT) flow/slice/eco.tcl)
	$(call run_stage,$(SLICE),eco_gds,$(call slice_gds,final))

eco-slice: $(SLICE)/final.gds

# SLICE: VIEWS FOR THE TOP
# One session a corner, from constraints without the driving cells, which would count the
# clock port's driver into every arc of the model. A routed source is timed with its SPEF, and
# its netlist and SPEF go with the views.
SLICE_VIEW_SOURCE ?= final
SLICE_VIEW_SPEF = $(if $(filter placed,$(SLICE_VIEW_SOURCE)),,$(SLICE)/$(SLICE_VIEW_SOURCE).spef)
SLICE_LEF = $(SLICE)/views/ldr_slice.lef
SLICE_LIB_SS = $(SLICE)/views/ldr_slice_SS.lib
SLICE_LIB_FF = $(SLICE)/views/ldr_slice_FF.lib
SLICE_LIB_TT = $(SLICE)/views/ldr_slice_TT.lib
SLICE_GDS = $(SLICE)/$(SLICE_VIEW_SOURCE).gds

$(SLICE)/views/ldr_slice.sdc: $(SLICE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

SLICE_VIEW_INPUTS = $(SLICE)/$(SLICE_VIEW_SOURCE).def $(SLICE_VIEW_SPEF) $(SLICE)/views/ldr_slice.sdc \
	flow/slice/views.tcl flow/slice/read.tcl
slice_view = $(call run_stage,$(SLICE),views_$(1),$(SLICE_LAYOUT_ENV) LIBERTY="$(SLICE_LIBS_$(1))" \
	VIEW_CORNER=$(1) VIEW_SOURCE=$(SLICE)/$(SLICE_VIEW_SOURCE).odb VIEW_SPEF="$(SLICE_VIEW_SPEF)" \
	SDC_FILE=$(SLICE)/views/ldr_slice.sdc $(LAYOUT) flow/slice/views.tcl)

$(SLICE_LEF) $(SLICE_LIB_SS) &: $(SLICE_VIEW_INPUTS)
	$(call slice_view,SS)
$(SLICE_LIB_FF): $(SLICE_VIEW_INPUTS)
	$(call slice_view,FF)
$(SLICE_LIB_TT): $(SLICE_VIEW_INPUTS)
	$(call slice_view,TT)

$(SLICE)/views/ldr_slice.v: $(SLICE)/$(SLICE_VIEW_SOURCE).v
	cp $< $@
$(SLICE)/views/ldr_slice.spef: $(SLICE)/$(SLICE_VIEW_SOURCE).spef
	cp $< $@

SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_LIB_TT) \
	$(if $(SLICE_VIEW_SPEF),$(SLICE)/views/ldr_slice.v $(SLICE)/views/ldr_slice.spef)
views-slice: $(SLICE_VIEWS)

# SLICE: PICTURES AND EARLY SIGN-OFF
image-slice: $(SLICE)/placed.png $(SLICE)/final.png
$(SLICE)/%.png: $(SLICE)/%.def flow/slice/image.tcl
	LEF_FILES="$(SLICE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/slice/image.tcl > $(SLICE)/image_$*.log 2>&1

# SLICE: PATH CLASSES
# The worst paths of each class at SS in a saved layout: placed (estimated wires), finish or final
# (extracted wires). The stages write their own as STAGE_classes.txt.
CLASS_STAGE ?= placed
path-classes:
	$(SLICE_LAYOUT_ENV) CLASS_SOURCE=$(SLICE)/$(CLASS_STAGE).odb \
		CLASS_SPEF=$(if $(filter placed,$(CLASS_STAGE)),,$(SLICE)/$(CLASS_STAGE).spef) \
		CLASS_OUT=$(SLICE)/$(CLASS_STAGE)_saved_classes.txt CLASS_LABEL="$(CLASS_STAGE), $(SLICE_FUNC_SDC)" \
		$(LAYOUT) flow/slice/path_classes_run.tcl > $(SLICE)/$(CLASS_STAGE)_saved_classes.log 2>&1
	cat $(SLICE)/$(CLASS_STAGE)_saved_classes.txt

EARLY_SLICE_OUT ?= $(BUILD)/signoff/ldr_slice_early
early-slice: $(SLICE)/placed.def
	signoff run signoff/ldr_slice.toml --early $< --out $(EARLY_SLICE_OUT)

clean-slice:
	rm -rf $(SLICE)

# FUNCTION CHECKS OUTSIDE SIGN-OFF
RTL_FILES = $(shell cat rtl/ldr_slice.f rtl/ldr_top.f)
BENCH_MODELS = $(wildcard tb/models/*.sv)
BENCH_PKGS = tb/ldr_ref_pkg.sv tb/ldr_traffic_pkg.sv
VERILATOR_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: lint lanes ci
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ldr_top $(RTL_FILES) $(BENCH_MODELS)

# The sign-off bench may not override parameters, so the reduced lane counts run here.
LANE_COUNTS = 8 4
lanes: $(LANE_COUNTS:%=$(BUILD)/lanes/%.log)
$(BUILD)/lanes/%.log: rtl/ldr_slice.f $(shell cat rtl/ldr_slice.f) $(BENCH_MODELS) $(BENCH_PKGS) tb/ldr_slice_lanes_tb.sv
	@mkdir -p $(BUILD)/lanes/$*
	$(VERILATOR_BUILD) --top-module ldr_slice_lanes_tb -GLANES=$* --Mdir $(BUILD)/lanes/$* \
		$(shell cat rtl/ldr_slice.f) $(BENCH_MODELS) $(BENCH_PKGS) tb/ldr_slice_lanes_tb.sv > $(BUILD)/lanes/$*.build.log 2>&1
	$(BUILD)/lanes/$*/Vldr_slice_lanes_tb +seed=1 > $@.run 2>&1; tail -3 $@.run
	grep -qx "BENCH PASS" $@.run && ! grep -q "BENCH FAIL" $@.run
	mv $@.run $@

# reg_rst_n at its minimum in every reg_clk cycle of a transfer, at the slice's own port, with clk
# slower and faster than reg_clk. The bad input is the old minimum of two clk cycles, at which the
# port takes the abandoned transfer's acknowledge for the next request.
REG_RESET_PERIODS = 20 50 10 0.952
REG_RESET_BAD_PERIODS = 20 50
REG_RESET = $(BUILD)/reg_reset
.PHONY: reg-reset-slice reg-reset-slice-bad
$(REG_RESET)/obj/Vldr_slice_lanes_tb: rtl/ldr_slice.f $(shell cat rtl/ldr_slice.f) $(BENCH_MODELS) $(BENCH_PKGS) tb/ldr_slice_lanes_tb.sv
	@mkdir -p $(REG_RESET)
	$(VERILATOR_BUILD) --top-module ldr_slice_lanes_tb -GLANES=16 --Mdir $(REG_RESET)/obj \
		$(shell cat rtl/ldr_slice.f) $(BENCH_MODELS) $(BENCH_PKGS) tb/ldr_slice_lanes_tb.sv > $(REG_RESET)/build.log 2>&1

# $(call reg_reset_runs,BENCH,FOLDER,PERIODS,PLUSARGS) runs the sweep at each clk period and prints
# one verdict line per run.
define reg_reset_runs
	for period in $(3); do \
		$(1) +test=reg_reset +seed=1 +period_ns=$$period $(4) > $(2)/run_$$period.log 2>&1; \
		grep "^reg_reset: .*cases" $(2)/run_$$period.log; \
		if grep -qx "BENCH PASS" $(2)/run_$$period.log && ! grep -q "BENCH FAIL" $(2)/run_$$period.log; then \
			echo "REG_RESET PASS at clk $$period ns"; \
		elif grep -q "^BENCH FAIL" $(2)/run_$$period.log; then \
			echo "REG_RESET FAIL at clk $$period ns"; \
		else \
			echo "REG_RESET ERROR at clk $$period ns: no verdict, see $(2)/run_$$period.log"; \
		fi; \
	done
endef

reg-reset-slice: $(REG_RESET)/obj/Vldr_slice_lanes_tb
	@mkdir -p $(REG_RESET)/good
	@$(call reg_reset_runs,$<,$(REG_RESET)/good,$(REG_RESET_PERIODS),) | tee $(REG_RESET)/good.txt
	@test $$(grep -c "^REG_RESET PASS" $(REG_RESET)/good.txt) -eq $(words $(REG_RESET_PERIODS))

reg-reset-slice-bad: $(REG_RESET)/obj/Vldr_slice_lanes_tb
	@mkdir -p $(REG_RESET)/bad
	@$(call reg_reset_runs,$<,$(REG_RESET)/bad,$(REG_RESET_BAD_PERIODS),+reg_rst_clk_cycles=2) | tee $(REG_RESET)/bad.txt
	@if [ $$(grep -c "^REG_RESET FAIL" $(REG_RESET)/bad.txt) -eq $(words $(REG_RESET_BAD_PERIODS)) ]; then \
		echo "REG_RESET_BAD PASS (the sweep fails at two clk cycles at every period)"; \
	else \
		echo "REG_RESET_BAD FAIL: the sweep did not fail at every period"; exit 1; \
	fi

ci:
	scripts/ci.sh
