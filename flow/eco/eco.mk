# SETTINGS
# The ECO revision is built from a patched copy of the sources, on the base revision's routed
# slice, which stays as make builds it. eco-slice is the base revision's own repair stage, so the
# revision's layout target is eco-slice-revision.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_SLICE = $(ECO)/slice
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = rtl tb model tests designs design.json
ECO_RTL_LIST = $(ECO)/ldr_slice.f
ECO_TAPS = $(ECO)/taps
# A metal-only ECO rewires spares and adds, resizes and moves no cell (flow/eco/substitute.tcl).
ECO_METAL_ONLY ?= 1
ECO_LAYOUT_ENV = $(patsubst RESULTS=%,RESULTS=$(ECO_SLICE),$(SLICE_LAYOUT_ENV)) METAL_ONLY=$(ECO_METAL_ONLY)

$(shell mkdir -p $(ECO_SLICE) $(ECO_TAPS))

.PHONY: eco-taps eco-patch eco-rtl eco-synth eco-slice-revision eco-views-slice equiv-eco-slice equiv-eco-slice-bad \
	scan-shift-eco

# PATCHED SOURCES
# Every patch in eco/ applies in name order, and one that does not apply stops the stage. The
# file list names the patched copy, since the sources' own list names rtl/ in the checkout.
$(ECO)/rtl.hash: $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' 2>/dev/null) \
	$(ECO_PATCHES) eco/bench_runs.txt flow/eco/design_json.py FORCE

$(ECO_RTL_LIST): $(ECO)/rtl.hash
	@if [ -z "$(ECO_PATCHES)" ]; then echo "no patch in eco/"; exit 1; fi
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || \
			{ echo "$$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco/design_json.py --design designs/ldr_slice.json --source $(ECO_SRC) \
		--runs eco/bench_runs.txt --out $(ECO_SRC)/designs/ldr_slice.json
	python3 flow/eco/design_json.py --design design.json --source $(ECO_SRC) \
		--runs eco/bench_runs.txt --out $(ECO_SRC)/design.json
	sed -e 's@^rtl/@$(ECO_SRC)/rtl/@' $(ECO_SRC)/rtl/ldr_slice.f > $@

eco-rtl: $(ECO_RTL_LIST)

# SYNTHESIS
# The same stage as the base revision's, on the patched sources.
# Its constraints leave out the base paths that synthesis can't meet, so that it builds the new
# cones for the clock (sdc/ldr_slice_eco_synth.sdc).
$(ECO_SLICE)/synth.hash: $(ECO_RTL_LIST) $(ECO)/rtl.hash sdc/ldr_slice_func.sdc sdc/ldr_slice_eco_synth.sdc \
	tools/synth.tcl FORCE

$(ECO_SLICE)/synth.v $(ECO_SLICE)/synth_area.txt &: $(ECO_SLICE)/synth.hash
	cat sdc/ldr_slice_func.sdc sdc/ldr_slice_eco_synth.sdc > $(ECO_SLICE)/synth.sdc
	$(call run_stage,$(ECO_SLICE),synth,DESIGN=ldr_slice RTL_LIST=$(ECO_RTL_LIST) \
		SDC_FILE=$(ECO_SLICE)/synth.sdc RESULTS=$(ECO_SLICE) LIBERTY="$(SLICE_LIBS_SYNTH)" \
		LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" THREADS=$(THREADS) $(call synthesize,$(ECO_SLICE)))

eco-synth: $(ECO_SLICE)/synth.v

# FUNCTIONAL PATCH ON THE SPARE CELLS
# The hand patch (eco/spare_patch.sv) at the base layout's nets: the taps are found in the base
# netlist, the patch is mapped onto the spare group's functions, and each of its gates and new
# registers takes a free spare near its nets. The map step checks the patched netlist against the
# ECO's synthesized netlist on random words before it writes the edit list.
ECO_HAND = $(ECO)/hand
$(shell mkdir -p $(ECO_HAND))
HAND_PATCH_INPUTS = flow/eco/hand_patch.py flow/eco/derive.py scripts/scan_shift.py scripts/liberty_models.py
SETTINGS_taps = $(SLICE_LIBS_SS)
$(ECO_HAND)/taps.hash: $(SLICE)/final.v $(ECO_TAPS)/synth.v $(HAND_PATCH_INPUTS) FORCE

$(ECO_HAND)/wrapper.sv $(ECO_HAND)/ports.json $(ECO_HAND)/dont_use.txt $(ECO_HAND)/timing_pins.txt &: \
	$(ECO_HAND)/taps.hash
	$(call run_stage,$(ECO_HAND),taps,python3 flow/eco/hand_patch.py taps --base $(SLICE)/final.v \
		--probe $(ECO_TAPS)/synth.v --liberty $(SLICE_LIBS_SS) --wrapper $(ECO_HAND)/wrapper.sv \
		--ports $(ECO_HAND)/ports.json --dont-use $(ECO_HAND)/dont_use.txt \
		--timing-pins $(ECO_HAND)/timing_pins.txt)

# The base's timing at the taps, and the patch's constraints from it.
$(ECO_HAND)/timing.hash: $(SLICE)/final.def $(SLICE)/final.spef $(ECO_HAND)/timing_pins.txt flow/eco/tap_timing.tcl \
	flow/slice/read.tcl sdc/ldr_slice_func.sdc FORCE

$(ECO_HAND)/tap_times.txt: $(ECO_HAND)/timing.hash
	$(call run_stage,$(ECO_HAND),tap_timing,$(ECO_LAYOUT_ENV) BASE=$(SLICE) TAP_PINS=$(ECO_HAND)/timing_pins.txt \
		TAP_TIMES=$(ECO_HAND)/tap_times.txt $(LAYOUT) flow/eco/tap_timing.tcl)

# The patch's budget at the taps (eco/patch_times.txt) is the base's before the twins for the
# patch's late paths went in, and stays fixed: with times that follow the base the patch came out
# of synthesis and the map anew each time they changed, away from the repair spares. A new base
# netlist needs the file written again from $(ECO_HAND)/tap_times.txt.
ECO_PATCH_TIMES ?= eco/patch_times.txt
$(ECO_HAND)/patch.sdc: $(ECO_PATCH_TIMES) $(ECO_HAND)/ports.json flow/eco/hand_patch.py
	python3 flow/eco/hand_patch.py constraints --ports $(ECO_HAND)/ports.json --times $< --sdc $@

# Synthesis builds the patch for speed against those times: the halved raise lies on the
# threshold's loop.
SETTINGS_patch = $(SLICE_LIBS_SS)
$(ECO_HAND)/patch.hash: $(ECO_HAND)/wrapper.sv $(ECO_HAND)/dont_use.txt $(ECO_HAND)/patch.sdc eco/spare_patch.sv \
	tools/patch_synth.tcl FORCE

$(ECO_HAND)/patch.v &: $(ECO_HAND)/patch.hash
	$(call run_stage,$(ECO_HAND),patch_synth,RESULTS=$(ECO_HAND) THREADS=$(THREADS) LIBERTY="$(SLICE_LIBS_SS)" \
		DONT_USE="$$(cat $(ECO_HAND)/dont_use.txt)" PATCH_FILES="$(ECO_HAND)/wrapper.sv eco/spare_patch.sv" \
		PATCH_SDC=$(ECO_HAND)/patch.sdc $(call synthesize_patch,$(ECO_HAND)))

SETTINGS_map = $(SLICE_LIBS_SS)
$(ECO_HAND)/map.hash: $(SLICE)/final.v $(SLICE)/final.def $(SLICE)/spares.txt $(ECO_SLICE)/synth.v \
	$(ECO_HAND)/patch.v $(ECO_HAND)/ports.json $(ECO_PATCH_TIMES) $(HAND_PATCH_INPUTS) FORCE

$(ECO_SLICE)/edits.json $(ECO_SLICE)/edits.tcl $(ECO_SLICE)/registers.txt $(ECO_HAND)/report.txt &: \
	$(ECO_HAND)/map.hash
	$(call run_stage,$(ECO_HAND),map,python3 flow/eco/hand_patch.py map --base $(SLICE)/final.v \
		--def $(SLICE)/final.def --new $(ECO_SLICE)/synth.v --patch $(ECO_HAND)/patch.v \
		--ports $(ECO_HAND)/ports.json --times $(ECO_PATCH_TIMES) --spares $(SLICE)/spares.txt \
		--report $(ECO_HAND)/report.txt \
		--output $(ECO_SLICE)/edits.json --liberty $(SLICE_LIBS_SS))

eco-patch: $(ECO_SLICE)/edits.json

# The map's check against the base's own synthesized netlist, which lacks the change: it must fail.
.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_HAND)/patch.v $(ECO_HAND)/ports.json $(ECO_PATCH_TIMES) $(SLICE)/synth.v
	@mkdir -p $(ECO_HAND)/bad
	python3 flow/eco/hand_patch.py map --base $(SLICE)/final.v --def $(SLICE)/final.def --new $(SLICE)/synth.v \
		--patch $(ECO_HAND)/patch.v --ports $(ECO_HAND)/ports.json --times $(ECO_PATCH_TIMES) \
		--spares $(SLICE)/spares.txt --report $(ECO_HAND)/bad/report.txt --output $(ECO_HAND)/bad/edits.json \
		--liberty $(SLICE_LIBS_SS)

# LAYOUT
# The patch is placed and routed on the base revision's routed database, and the GDS is merged
# as the base revision's.
SETTINGS_apply = $(SETTINGS_eco) $(ECO_METAL_ONLY)
SETTINGS_repair = $(SETTINGS_eco) $(ECO_METAL_ONLY)
$(ECO_SLICE)/apply.hash: $(SLICE)/final.def $(SLICE)/final.spef $(ECO_SLICE)/edits.tcl flow/eco/apply.tcl flow/eco/keepout.tcl \
	flow/eco/substitute.tcl \
	flow/slice/save.tcl flow/slice/read.tcl flow/slice/clock_tree.tcl flow/slice/report.tcl \
	flow/gds_merge.py sdc/ldr_slice_func.sdc FORCE

$(addprefix $(ECO_SLICE)/finish.,def odb v spef) $(ECO_SLICE)/eco_figures.txt $(ECO_SLICE)/eco_cells.txt &: $(ECO_SLICE)/apply.hash
	$(call run_stage,$(ECO_SLICE),apply,$(ECO_LAYOUT_ENV) $(SLICE_CORNER_ENV) BASE=$(SLICE) \
		EDITS=$(ECO_SLICE)/edits.tcl $(LAYOUT) flow/eco/apply.tcl)

# REPAIR ON EXTRACTED WIRES
# Setup, hold and slew repair confined to the patch's cells and nets, then clean-up rounds of the
# router on its markers, the final layout and its GDS.
$(ECO_SLICE)/repair.hash: $(ECO_SLICE)/finish.def $(ECO_SLICE)/finish.spef $(ECO_SLICE)/eco_cells.txt \
	flow/eco/repair.tcl flow/eco/last.tcl flow/eco/keepout.tcl flow/eco/substitute.tcl flow/slice/save.tcl flow/slice/read.tcl \
	flow/slice/clock_tree.tcl \
	flow/slice/report.tcl flow/eco/cleanup.tcl flow/gds_merge.py sdc/ldr_slice_func.sdc FORCE

# A round whose rerouted nets lose more setup slack than its repair won (run 19: -37.0 ps to
# -86.8 ps beside u_filter_m1) is run again from the same layout with slews and hold only, and a
# second round that fails or loses slack gives way to the first round's layout (run 19: 142 cells
# added and 422 markers). The last fixes (flow/eco/last.tcl) change a few nets and thresholds only,
# and are kept unless they lose slack.
ECO_SLICE_FINAL = $(addprefix $(ECO_SLICE)/final.,def odb v spef gds)
eco_round = $(call run_stage,$(ECO_SLICE),$(4),$(ECO_LAYOUT_ENV) $(SLICE_CORNER_ENV) REPAIR_SOURCE=$(1) \
	REPAIR_ROUND=$(2) REPAIR_SETUP=$(3) $(LAYOUT) flow/eco/repair.tcl)
eco_setup = $$(awk '$$1 == "setup_wns_SS_ps" {print $$2}' $(ECO_SLICE)/$(1)_figures.txt)
eco_lost = awk -v before=$(call eco_setup,$(1)) -v after=$(call eco_setup,final) 'BEGIN {exit !(after < before - 2)}'
eco_lost_last = awk -v before=$(call eco_setup,final) -v after=$(call eco_setup,last) 'BEGIN {exit !(after < before - 2)}'
ECO_KEPT = final.def final.odb final.v final.spef final_*.rpt final_*.txt

$(ECO_SLICE_FINAL) &: $(ECO_SLICE)/repair.hash
	rm -f $(ECO_SLICE)/eco_drc.rpt
	$(call eco_round,finish,1,1,repair)
	@if $(call eco_lost,finish); then echo "round 1 lost setup slack: again with slews and hold only"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-round-plain; fi
	cd $(ECO_SLICE) && for file in $(ECO_KEPT); do cp $$file round_1$${file#final}; done && \
		if [ -f eco_drc.rpt ]; then cp eco_drc.rpt round_1_drc.rpt; else rm -f round_1_drc.rpt; fi
	@if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-round-second || $(call eco_lost,round_1); then \
		echo "round 2 failed or lost setup slack: the first round's layout stays"; \
		cd $(ECO_SLICE) && for file in $(ECO_KEPT); do cp round_1$${file#final} $$file; done && \
		rm -f eco_drc.rpt && if [ -f round_1_drc.rpt ]; then cp round_1_drc.rpt eco_drc.rpt; fi; fi
	@if [ "$(ECO_METAL_ONLY)" = 1 ]; then echo "metal-only: the last fixes swap thresholds, so none are made"; \
	elif $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-last && ! $(call eco_lost_last); then \
		cd $(ECO_SLICE) && for file in last.def last.odb last.v last.spef last_*.rpt last_*.txt; do \
			cp $$file final$${file#last}; done; \
	else echo "the last fixes failed or lost setup slack: the layout stays as it was"; fi
	$(call run_stage,$(ECO_SLICE),cleanup,$(ECO_LAYOUT_ENV) $(SLICE_CORNER_ENV) $(LAYOUT) flow/eco/cleanup.tcl)
	$(call run_stage,$(ECO_SLICE),apply_gds,$(call gds_merge,$(ECO_SLICE)/final.def,$(SLICE_LEFS),$(ASAP7_GDS),\
		fakeregfile_128x64,$(ECO_SLICE)/final.gds))

eco-slice-revision: $(ECO_SLICE)/final.gds

.PHONY: eco-round-plain eco-round-second eco-last
eco-round-plain:
	$(call eco_round,finish,1,0,repair_plain)
eco-round-second:
	$(call eco_round,final,2,1,repair_2)
eco-last:
	$(call run_stage,$(ECO_SLICE),last,$(ECO_LAYOUT_ENV) $(SLICE_CORNER_ENV) $(LAYOUT) flow/eco/last.tcl)

# VIEWS FOR THE TOP
# Made as the base revision's views, one session a corner, from the ECO's final layout.
ECO_VIEWS = $(ECO_SLICE)/views
ECO_VIEW_INPUTS = $(ECO_SLICE)/final.def $(ECO_SLICE)/final.spef $(ECO_VIEWS)/ldr_slice.sdc \
	flow/slice/views.tcl flow/slice/read.tcl
eco_view = $(call run_stage,$(ECO_SLICE),views_$(1),$(ECO_LAYOUT_ENV) LIBERTY="$(SLICE_LIBS_$(1))" \
	VIEW_CORNER=$(1) VIEW_SOURCE=$(ECO_SLICE)/final.odb VIEW_SPEF=$(ECO_SLICE)/final.spef \
	SDC_FILE=$(ECO_VIEWS)/ldr_slice.sdc $(LAYOUT) flow/slice/views.tcl)

$(ECO_VIEWS)/ldr_slice.sdc: sdc/ldr_slice_func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO_VIEWS)/ldr_slice.lef $(ECO_VIEWS)/ldr_slice_SS.lib &: $(ECO_VIEW_INPUTS)
	$(call eco_view,SS)
$(ECO_VIEWS)/ldr_slice_FF.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view,FF)
$(ECO_VIEWS)/ldr_slice_TT.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view,TT)

$(ECO_VIEWS)/ldr_slice.v: $(ECO_SLICE)/final.v
	cp $< $@
$(ECO_VIEWS)/ldr_slice.spef: $(ECO_SLICE)/final.spef
	cp $< $@

eco-views-slice: $(addprefix $(ECO_VIEWS)/ldr_slice,.lef _SS.lib _FF.lib _TT.lib .v .spef)

# EQUIVALENCE OF THE ECO NETLIST WITH THE PATCHED RTL
EQUIV_ECO_SLICE = $(CHECKS)/equiv_eco_slice

$(EQUIV_ECO_SLICE)/synth/synth.v: $(ECO_RTL_LIST) $(ECO)/rtl.hash sdc/ldr_slice_func.sdc tools/synth.tcl \
	tools/equiv/synth_stages.tcl
	@rm -rf $(EQUIV_ECO_SLICE)/synth $(EQUIV_ECO_SLICE)/in/stages
	@mkdir -p $(EQUIV_ECO_SLICE)/synth $(EQUIV_ECO_SLICE)/in
	$(call run_stage,$(EQUIV_ECO_SLICE)/synth,synth,DESIGN=ldr_slice RTL_LIST=$(ECO_RTL_LIST) \
		SDC_FILE=sdc/ldr_slice_func.sdc RESULTS=$(EQUIV_ECO_SLICE)/synth STAGES=$(EQUIV_ECO_SLICE)/in/stages \
		LIBERTY="$(SLICE_LIBS_SYNTH)" LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" \
		THREADS=$(THREADS) $(call synthesize_stages,$(EQUIV_ECO_SLICE)/synth))

equiv-eco-slice:
	@mkdir -p $(CHECKS); $(call prepare_check,EQUIV_ECO_SLICE,$(EQUIV_ECO_SLICE)/synth/synth.v,synthesis with stages failed)
	@$(call equiv,EQUIV_ECO_SLICE,ldr_slice,$(ECO_RTL_LIST),$(EQUIV_SLICE_LIBS),$(ECO_SLICE)/final.v,$(EQUIV_ECO_SLICE),\
		--rename $(ECO_SLICE)/registers.txt)

# The base revision's netlist against the patched RTL. The proof must not pass.
EQUIV_ECO_BAD = $(CHECKS)/equiv_eco_slice_bad
equiv-eco-slice-bad:
	@mkdir -p $(CHECKS); $(call prepare_check,EQUIV_ECO_SLICE_BAD,$(EQUIV_ECO_SLICE)/synth/synth.v,synthesis with stages failed)
	@rm -rf $(EQUIV_ECO_BAD); mkdir -p $(EQUIV_ECO_BAD)/in; cp -r $(EQUIV_ECO_SLICE)/in/stages $(EQUIV_ECO_BAD)/in/
	@if ($(call equiv,EQUIV_ECO_SLICE,ldr_slice,$(ECO_RTL_LIST),$(EQUIV_SLICE_LIBS),$(SLICE)/final.v,$(EQUIV_ECO_BAD))) \
		> $(EQUIV_ECO_BAD)/result.txt; then \
		cat $(EQUIV_ECO_BAD)/result.txt; echo "EQUIV_ECO_SLICE_BAD FAIL: the base netlist passed as the ECO"; exit 1; \
	elif grep -Eq "exit ($(EQUIV_DIFFERENT)|$(EQUIV_UNDECIDED))," $(EQUIV_ECO_BAD)/result.txt; then \
		cat $(EQUIV_ECO_BAD)/result.txt; echo "EQUIV_ECO_SLICE_BAD PASS (the proof fails on the base netlist)"; \
	else \
		cat $(EQUIV_ECO_BAD)/result.txt; echo "EQUIV_ECO_SLICE_BAD FAIL: the proof did not run on the bad input"; exit 1; \
	fi

# SCAN SHIFT THROUGH THE ECO NETLIST
# The chain lengths after the new flops are taken from the layout stage's log.
scan-shift-eco:
	@mkdir -p $(CHECKS); $(call prepare_check,SCAN_SHIFT,$(CHECKS)/cells.v,no cell models)
	@$(call scan_shift,ldr_slice,ldr_slice,$(ECO_SLICE)/final.v,$(ECO_SLICE)/apply.log,$(CHECKS)/scan_eco_slice)

# REFERENCE MODEL OF THE ECO REVISION
.PHONY: model-eco
model-eco: $(ECO_RTL_LIST)
	cd $(ECO_SRC) && python3 -m pytest -q tests/test_ref_model.py

# REDUCED LANE COUNTS ON THE PATCHED SOURCES
# The patched lane bench ends with an ECN phase. Both lane counts are rebuilt on every call.
ECO_LANE_BENCH = $(addprefix $(ECO_SRC)/tb/,ldr_ref_pkg.sv ldr_traffic_pkg.sv ldr_slice_lanes_tb.sv)
.PHONY: lanes-eco lanes-eco-bad

# $(call eco_lanes,RTL_FILES,FOLDER) builds and runs the bench at each lane count.
define eco_lanes
	failed=0; for lanes in $(LANE_COUNTS); do \
		mkdir -p $(2)/$$lanes; \
		if ! $(VERILATOR_BUILD) --top-module ldr_slice_lanes_tb -GLANES=$$lanes --Mdir $(2)/$$lanes \
			$(1) $(BENCH_MODELS) $(ECO_LANE_BENCH) > $(2)/$$lanes.build.log 2>&1; then \
			echo "LANES_ECO FAIL: no build at $$lanes lanes, see $(2)/$$lanes.build.log"; failed=1; continue; \
		fi; \
		$(2)/$$lanes/Vldr_slice_lanes_tb +seed=1 > $(2)/$$lanes.log 2>&1; \
		grep "^lanes" $(2)/$$lanes.log; \
		if grep -qx "BENCH PASS" $(2)/$$lanes.log && ! grep -q "BENCH FAIL" $(2)/$$lanes.log; then \
			echo "LANES_ECO PASS at $$lanes lanes"; \
		else \
			echo "LANES_ECO FAIL at $$lanes lanes: $$(grep -m1 "BENCH FAIL" $(2)/$$lanes.log)"; failed=1; \
		fi; \
	done; exit $$failed
endef

lanes-eco: $(ECO_RTL_LIST)
	@$(call eco_lanes,$(shell cat $(ECO_RTL_LIST)),$(ECO)/lanes)

# The bad input is the base RTL under the patched bench. It has neither ECN_LIMIT nor the ECN
# handling, and the bench must fail on it at both lane counts.
lanes-eco-bad: $(ECO_RTL_LIST)
	@if ($(call eco_lanes,$(shell cat $(SLICE_RTL_LIST)),$(ECO)/lanes_bad)) > $(ECO)/lanes_bad.txt; then \
		cat $(ECO)/lanes_bad.txt; echo "LANES_ECO_BAD FAIL: the bench passed the base RTL"; exit 1; \
	elif [ $$(grep -c "^LANES_ECO FAIL at" $(ECO)/lanes_bad.txt) -eq $(words $(LANE_COUNTS)) ]; then \
		cat $(ECO)/lanes_bad.txt; echo "LANES_ECO_BAD PASS (the bench fails on the base RTL at every lane count)"; \
	else \
		cat $(ECO)/lanes_bad.txt; echo "LANES_ECO_BAD FAIL: the bench did not run on the base RTL"; exit 1; \
	fi

# REGISTER RESET AT THE SLICE'S PORT ON THE PATCHED SOURCES
# The base's sweep (make reg-reset-slice) with the patched bench and RTL, rebuilt on every call.
.PHONY: reg-reset-eco
reg-reset-eco: $(ECO_RTL_LIST)
	@mkdir -p $(ECO)/reg_reset/runs
	@$(VERILATOR_BUILD) --top-module ldr_slice_lanes_tb -GLANES=16 --Mdir $(ECO)/reg_reset/obj \
		$(shell cat $(ECO_RTL_LIST)) $(BENCH_MODELS) $(ECO_LANE_BENCH) > $(ECO)/reg_reset/build.log 2>&1 || \
		{ echo "REG_RESET ERROR: no build, see $(ECO)/reg_reset/build.log"; exit 1; }
	@$(call reg_reset_runs,$(ECO)/reg_reset/obj/Vldr_slice_lanes_tb,$(ECO)/reg_reset/runs,$(REG_RESET_PERIODS),) \
		| tee $(ECO)/reg_reset/runs.txt
	@test $$(grep -c "^REG_RESET PASS" $(ECO)/reg_reset/runs.txt) -eq $(words $(REG_RESET_PERIODS))

# PICTURE
# The routed ECO slice, as the base slice's pictures are drawn; doc/images holds a copy.
.PHONY: image-eco-slice
image-eco-slice: $(ECO_SLICE)/final.png
$(ECO_SLICE)/final.png: $(ECO_SLICE)/final.def flow/slice/image.tcl
	LEF_FILES="$(SLICE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/slice/image.tcl > $(ECO_SLICE)/image_final.log 2>&1

# TAPS OF THE HAND PATCH
# The base sources with a few of their nets kept (flow/eco/taps.patch), synthesized as the base
# revision is. Nothing of it is laid out: it names the functions that the hand patch finds in the
# base layout's netlist by value.
$(ECO_TAPS)/synth.hash: $(SLICE_RTL_LIST) $(SLICE_RTL) flow/eco/taps.patch sdc/ldr_slice_func.sdc tools/synth.tcl FORCE

$(ECO_TAPS)/synth.v &: $(ECO_TAPS)/synth.hash
	rm -rf $(ECO_TAPS)/src && mkdir -p $(ECO_TAPS)/src && cp -r rtl $(ECO_TAPS)/src/
	patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(ECO_TAPS)/src < flow/eco/taps.patch
	sed -e 's@^rtl/@$(ECO_TAPS)/src/rtl/@' $(SLICE_RTL_LIST) > $(ECO_TAPS)/ldr_slice.f
	$(call run_stage,$(ECO_TAPS),synth,DESIGN=ldr_slice RTL_LIST=$(ECO_TAPS)/ldr_slice.f \
		SDC_FILE=sdc/ldr_slice_func.sdc RESULTS=$(ECO_TAPS) LIBERTY="$(SLICE_LIBS_SYNTH)" \
		LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" THREADS=$(THREADS) $(call synthesize,$(ECO_TAPS)))

eco-taps: $(ECO_TAPS)/synth.v

# Base cells on the ECO layout's late paths, for the base's list of SLVT twins
# (flow/slice/eco_twins.txt). Run by hand after an ECO layout that misses setup.
LATE_MARGIN ?= 20
.PHONY: eco-late-cells
eco-late-cells:
	$(call run_stage,$(ECO_SLICE),late_cells,$(ECO_LAYOUT_ENV) ECO_DB=$(ECO_SLICE)/final.odb \
		ECO_SPEF=$(ECO_SLICE)/final.spef SDC_FILE=$(SLICE_FUNC_SDC) LATE_MARGIN=$(LATE_MARGIN) \
		LATE_CELLS=$(ECO_SLICE)/late_cells.txt $(LAYOUT) flow/eco/late_cells.tcl)
