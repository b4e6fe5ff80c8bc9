# SETTINGS
# This file is read before the Makefile defines its source lists, so rules here name their own.
CHECKS = $(BUILD)/checks
CHECK_MODELS = $(wildcard tb/models/*.sv)
CHECK_SLICE_RTL = $(shell cat rtl/ldr_slice.f)
SCAN_SLICE_NETLIST ?= $(SLICE)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v
SCAN_SLICE_RECORD ?= $(SLICE)/eco.log
SCAN_TOP_RECORD ?= $(TOP)/route.log

# $(call prepare_check,NAME,TARGET,REASON) builds what a check needs, so that a failure there
# still ends in the check's own FAIL line.
prepare_check = $(MAKE) --no-print-directory $(2) > $(CHECKS)/$(1).prepare.log 2>&1 || \
	{ tail -5 $(CHECKS)/$(1).prepare.log; echo "$(1) FAIL: $(3)"; exit 1; }

.PHONY: scan-shift scan-shift-bad netlist-slice netlist-top xprop xprop-bad

# NETLISTS FROM PLACED LAYOUTS
# The router's flow writes final.v. Until then a netlist is written from the placed DEF.
netlist-slice: $(SLICE)/placed.v
netlist-top: $(TOP)/placed.v

$(SLICE)/placed.v: $(SLICE)/placed.def scripts/def_netlist.tcl
	LEF_FILES="$(SLICE_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -exit -no_init -threads $(THREADS) scripts/def_netlist.tcl > $(SLICE)/placed_netlist.log 2>&1

$(TOP)/placed.v: $(TOP)/placed.def $(SLICE)/views/ldr_slice.lef scripts/def_netlist.tcl
	LEF_FILES="$(TOP_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -exit -no_init -threads $(THREADS) scripts/def_netlist.tcl > $(TOP)/placed_netlist.log 2>&1

# CELL MODELS
# Flops are modelled with nonblocking updates, so that a zero-delay shift has no races
# across clock gates and unbalanced clock nets. Cells that the bench models itself are left out.
$(CHECKS)/cells.v $(CHECKS)/cells.json &: scripts/liberty_models.py $(CHECK_MODELS)
	@mkdir -p $(CHECKS)
	python3 scripts/liberty_models.py $(call asap7_libs,SS,R L SL) \
		--skip $(basename $(notdir $(CHECK_MODELS))) \
		-o $(CHECKS)/cells.v --json $(CHECKS)/cells.json > $(CHECKS)/cells.log

# SCAN SHIFT
# $(call scan_shift,LABEL,TOP,NETLISTS,RECORDS,FOLDER) traces the chains, shifts a random
# pattern through all of them at once and judges the run.
define scan_shift
	rm -rf $(5); mkdir -p $(5); \
	python3 scripts/scan_shift.py prepare --cells $(CHECKS)/cells.json --netlist $(3) --top $(2) \
		--record $(4) --sources $(CHECKS)/cells.v $(CHECK_MODELS) $(3) tb/scan_shift_tb.sv \
		--out $(5) > $(5)/prepare.log 2>&1; \
	cat $(5)/prepare.log; \
	if grep -q "cannot read" $(5)/problems.txt; then \
		echo missing > $(5)/sim.status; \
	else \
		timeout $(SIMULATE_TIMEOUT) $(call simulate_netlist,$(5)/bench.f,scan_shift_tb,+chains=$(5)/chains.mem) \
			> $(5)/sim.log 2>&1; echo $$? > $(5)/sim.status; \
	fi; \
	python3 scripts/scan_shift.py judge --out $(5) --log $(5)/sim.log --status $(5)/sim.status --label $(1)
endef

SCAN_TOP_RECORDS = 0=$(SCAN_SLICE_RECORD) 16=$(SCAN_SLICE_RECORD) 32=$(SCAN_SLICE_RECORD) \
	48=$(SCAN_SLICE_RECORD) $(SCAN_TOP_RECORD)

scan-shift:
	@mkdir -p $(CHECKS); $(call prepare_check,SCAN_SHIFT,$(CHECKS)/cells.v,no cell models)
	@$(call scan_shift,ldr_slice,ldr_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_RECORD),$(CHECKS)/scan_slice) || true
	@$(call scan_shift,ldr_top,ldr_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_RECORDS),$(CHECKS)/scan_top) || true
	@python3 scripts/scan_shift.py summary $(CHECKS)/scan_slice $(CHECKS)/scan_top

# Two faults planted in copies of the slice's netlist: two flops of chain 3 take each
# other's scan inputs, and chain 5 is cut. The check must fail on both.
SCAN_BAD = $(CHECKS)/scan_bad
scan-shift-bad:
	@mkdir -p $(CHECKS); $(call prepare_check,SCAN_SHIFT_BAD,$(CHECKS)/cells.v,no cell models)
	@rm -rf $(SCAN_BAD); mkdir -p $(SCAN_BAD)
	@for fault in swap cut; do \
		chain=$$([ $$fault = swap ] && echo 3 || echo 5); \
		python3 scripts/scan_shift.py plant --cells $(CHECKS)/cells.json --netlist $(SCAN_SLICE_NETLIST) \
			--top ldr_slice --fault $$fault --chain $$chain --out $(SCAN_BAD)/$$fault.v || exit 1; \
	done
	@$(call scan_shift,swap,ldr_slice,$(SCAN_BAD)/swap.v,$(SCAN_SLICE_RECORD),$(SCAN_BAD)/swap) || true
	@$(call scan_shift,cut,ldr_slice,$(SCAN_BAD)/cut.v,$(SCAN_SLICE_RECORD),$(SCAN_BAD)/cut) || true
	@python3 scripts/scan_shift.py summary $(SCAN_BAD)/swap > $(SCAN_BAD)/swap.txt; \
	python3 scripts/scan_shift.py summary $(SCAN_BAD)/cut > $(SCAN_BAD)/cut.txt; \
	if grep -q "SCAN_SHIFT FAIL" $(SCAN_BAD)/swap.txt && grep -q "SCAN_SHIFT FAIL" $(SCAN_BAD)/cut.txt \
		&& ! grep -q "cannot read" $(SCAN_BAD)/swap.txt $(SCAN_BAD)/cut.txt; then \
		cat $(SCAN_BAD)/swap.txt $(SCAN_BAD)/cut.txt; \
		echo "SCAN_SHIFT_BAD PASS (the check fails on both planted faults)"; \
	else \
		cat $(SCAN_BAD)/swap.txt $(SCAN_BAD)/cut.txt; \
		echo "SCAN_SHIFT_BAD FAIL: the check passed a broken chain"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
# $(call xprop,RTL_FOLDER,FOLDER[,NETLIST]) runs the reset bench on the RTL under RTL_FOLDER, every
# register and memory starting at X, and judges the run. With NETLIST the four slices are that
# netlist, on the cell models from Liberty.
XPROP_RTL = $(shell cat rtl/ldr_slice.f rtl/ldr_top.f)

define xprop
	rm -rf $(2); mkdir -p $(2); \
	printf '%s\n' $(patsubst rtl/%,$(1)/%,$(if $(3),$(filter-out rtl/ldr_slice.sv,$(XPROP_RTL)),$(XPROP_RTL))) \
		$(CHECK_MODELS) $(if $(3),$(CHECKS)/cells.v $(3)) tb/xprop_tb.sv > $(2)/files.f; \
	timeout $(SIMULATE_TIMEOUT) $(call $(if $(3),simulate_netlist,simulate_4state),$(2)/files.f,xprop_tb) \
		> $(2)/sim.log 2>&1; \
	status=$$?; \
	done_line=$$(grep -m1 "^XPROP DONE" $(2)/sim.log); \
	if [ $$status -eq 0 ] && echo "$$done_line" | grep -q " 0 unknown"; then \
		echo "XPROP PASS ($${done_line#XPROP DONE })"; \
	else \
		reason=$$(grep -m1 "XPROP ERROR" $(2)/sim.log | sed 's/.*XPROP ERROR: //'); \
		echo "XPROP FAIL: $${reason:-simulation exit $$status, no result}$${done_line:+ ($${done_line#XPROP DONE })}"; \
		exit 1; \
	fi
endef

xprop:
	@$(call xprop,rtl,$(CHECKS)/xprop)

# The bad input removes the reset of the sweep's done flag, behind both ready outputs, in a
# copy of the RTL. The check must fail on it.
XPROP_BAD = $(CHECKS)/xprop_bad
xprop-bad:
	@rm -rf $(XPROP_BAD); mkdir -p $(XPROP_BAD)
	@cp -r rtl $(XPROP_BAD)/rtl
	@patch -s -p1 -d $(XPROP_BAD) < tests/cases/xprop_reset_removed/init_sweep.patch
	@if ($(call xprop,$(XPROP_BAD)/rtl,$(XPROP_BAD)/run)) > $(XPROP_BAD)/result.txt; then \
		cat $(XPROP_BAD)/result.txt; echo "XPROP_BAD FAIL: the check passed RTL with a reset removed"; exit 1; \
	else \
		cat $(XPROP_BAD)/result.txt; echo "XPROP_BAD PASS (the check fails on the removed reset)"; \
	fi

# FOUR-STATE RESET CHECK ON THE LAYOUT NETLIST
# The top's RTL around four copies of the slice's final netlist.
XPROP_NETLIST ?= $(SLICE)/final.v
XPROP_NETLIST_BAD = $(CHECKS)/xprop_netlist_bad
.PHONY: xprop-netlist xprop-netlist-bad

xprop-netlist:
	@mkdir -p $(CHECKS); $(call prepare_check,XPROP,$(CHECKS)/cells.v,no cell models)
	@test -f $(XPROP_NETLIST) || { echo "XPROP FAIL: no netlist $(XPROP_NETLIST)"; exit 1; }
	@$(call xprop,rtl,$(CHECKS)/xprop_netlist,$(XPROP_NETLIST))

# The bad input ties off the reset term of the sweep's done flag in a copy of the netlist. The
# check must fail on it.
xprop-netlist-bad:
	@mkdir -p $(CHECKS); $(call prepare_check,XPROP_BAD,$(CHECKS)/cells.v,no cell models)
	@rm -rf $(XPROP_NETLIST_BAD); mkdir -p $(XPROP_NETLIST_BAD)
	@python3 scripts/remove_reset.py --cells $(CHECKS)/cells.json --netlist $(XPROP_NETLIST) \
		--flop u_sweep.done_q --reset u_main_reset -o $(XPROP_NETLIST_BAD)/final.v || \
		{ echo "XPROP_BAD FAIL: no netlist with the reset removed"; exit 1; }
	@if ($(call xprop,rtl,$(XPROP_NETLIST_BAD)/run,$(XPROP_NETLIST_BAD)/final.v)) \
		> $(XPROP_NETLIST_BAD)/result.txt; then \
		cat $(XPROP_NETLIST_BAD)/result.txt; echo "XPROP_BAD FAIL: the check passed a netlist with a reset removed"; exit 1; \
	else \
		cat $(XPROP_NETLIST_BAD)/result.txt; echo "XPROP_BAD PASS (the check fails on the removed reset)"; \
	fi

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# The slice is proved on its own; at the top the slices are boxes at their pins, as are the
# register files and SRAMs at both levels.
EQUIV_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
EQUIV_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
EQUIV_BUDGET_S ?= 3600
EQUIV_SLICE = $(CHECKS)/equiv_slice
EQUIV_TOP = $(CHECKS)/equiv_top

.PHONY: equiv-slice equiv-top equiv-slice-bad

$(EQUIV_SLICE)/synth/synth.v: rtl/ldr_slice.f $(CHECK_SLICE_RTL) $(SLICE_SYNTH_SDC) tools/synth.tcl \
	tools/equiv/synth_stages.tcl
	@rm -rf $(EQUIV_SLICE)/synth $(EQUIV_SLICE)/in/stages; mkdir -p $(EQUIV_SLICE)/synth $(EQUIV_SLICE)/in
	$(call run_stage,$(EQUIV_SLICE)/synth,synth,DESIGN=ldr_slice RTL_LIST=$(SLICE_RTL_LIST) \
		SDC_FILE=$(SLICE_SYNTH_SDC) RESULTS=$(EQUIV_SLICE)/synth STAGES=$(EQUIV_SLICE)/in/stages \
		LIBERTY="$(SLICE_LIBS_SYNTH)" LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" \
		THREADS=$(THREADS) $(call synthesize_stages,$(EQUIV_SLICE)/synth))

$(EQUIV_TOP)/synth/synth.v: $(TOP)/rtl.f $(TOP_RTL) $(TOP_SYNTH_SDC) tools/synth.tcl \
	tools/equiv/synth_stages.tcl
	@rm -rf $(EQUIV_TOP)/synth $(EQUIV_TOP)/in/stages; mkdir -p $(EQUIV_TOP)/synth $(EQUIV_TOP)/in
	$(call run_stage,$(EQUIV_TOP)/synth,synth,DESIGN=ldr_top RTL_LIST=$(TOP)/rtl.f \
		SDC_FILE=$(TOP_SYNTH_SDC) RESULTS=$(EQUIV_TOP)/synth STAGES=$(EQUIV_TOP)/in/stages \
		LIBERTY="$(TOP_LIBS_SYNTH)" LEF_FILES="$(TOP_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" \
		THREADS=$(THREADS) $(call synthesize_stages,$(EQUIV_TOP)/synth))

# $(call equiv,NAME,TOP,RTL_LIST,LIBERTY,NETLIST,FOLDER,CHANGE) writes the reference, a copy
# of the netlist without the scan outputs (and with CHANGE, a planted fault), the job, and
# proves them. The proof runs in the real path of FOLDER.
define equiv
	mkdir -p $(6)/in; rm -rf $(6)/in/ref.v* $(6)/in/net.v $(6)/report.json $(6)/proof.log $(6)/verdict.txt; \
	if ! $(call equiv_reference,$(2),$(4),$(3),$(6)/in/ref.v) > $(6)/reference.log 2>&1; then \
		echo "$(1) FAIL: no reference, see $(6)/reference.log"; exit 1; \
	fi; \
	if ! python3 scripts/equiv_netlist.py $(5) --top $(2) --drop-output scan_out $(7) -o $(6)/in/net.v \
		> $(6)/netlist.log 2>&1; then \
		echo "$(1) FAIL: no netlist copy: $$(tail -1 $(6)/netlist.log)"; exit 1; \
	fi; \
	cat $(6)/netlist.log; \
	$(call equiv_job,$(2),$(4),$(EQUIV_BUDGET_S),$(THREADS)) > $(6)/job.yaml; \
	cd "$$(realpath $(6))" && timeout $$(( $(EQUIV_BUDGET_S) + 600 )) $(EQUIVALENCE) job.yaml > run.log 2>&1; \
	status=$$?; cd - > /dev/null; \
	verdict=$$(grep -o "Verdict: [A-Z-]* (exit [0-9]*)" $(6)/run.log | tail -1); \
	boxes=$$(grep -o "compared at their pins alone: [0-9]*" $(6)/run.log | tail -1 | grep -o "[0-9]*$$"); \
	points=$$(grep -o '"compare_points_compared": *[0-9]*' $(6)/report.json 2>/dev/null | grep -o "[0-9]*$$"); \
	verdict="$${verdict#Verdict: }$${points:+, $$points points compared}$${boxes:+, $$boxes boxes at their pins}"; \
	echo "$$status $$verdict" > $(6)/verdict.txt; \
	if [ $$status -eq 0 ]; then \
		echo "$(1) PASS ($$verdict)"; \
	else \
		echo "$(1) FAIL: exit $$status, $${verdict:-no verdict, see $(6)/run.log}"; exit 1; \
	fi
endef

# The checker runs in the job folder, so every library is named by its absolute path.
EQUIV_SLICE_LIBS = $(abspath $(SLICE_LIBS_SS))
EQUIV_TOP_LIBS = $(abspath $(TOP_LIBS_SS))

equiv-slice:
	@mkdir -p $(CHECKS); $(call prepare_check,EQUIV_SLICE,$(EQUIV_SLICE)/synth/synth.v,synthesis with stages failed)
	@$(call equiv,EQUIV_SLICE,ldr_slice,$(SLICE_RTL_LIST),$(EQUIV_SLICE_LIBS),$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE))

equiv-top:
	@mkdir -p $(CHECKS); $(call prepare_check,EQUIV_TOP,$(EQUIV_TOP)/synth/synth.v,synthesis with stages failed)
	@$(call equiv,EQUIV_TOP,ldr_top,$(TOP)/rtl.f,$(EQUIV_TOP_LIBS),$(EQUIV_TOP_NETLIST),$(EQUIV_TOP))

# The bad input changes one AND gate of the slice's netlist into an OR gate. The proof must
# find the difference (exit 1) or at least give no answer (exit 2).
EQUIV_BAD = $(CHECKS)/equiv_slice_bad
equiv-slice-bad:
	@mkdir -p $(CHECKS); $(call prepare_check,EQUIV_SLICE_BAD,$(EQUIV_SLICE)/synth/synth.v,synthesis with stages failed)
	@rm -rf $(EQUIV_BAD); mkdir -p $(EQUIV_BAD)/in; cp -r $(EQUIV_SLICE)/in/stages $(EQUIV_BAD)/in/
	@if ($(call equiv,EQUIV_SLICE,ldr_slice,$(SLICE_RTL_LIST),$(EQUIV_SLICE_LIBS),$(EQUIV_SLICE_NETLIST),$(EQUIV_BAD),\
		--change-gate AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R --instance-index 10)) > $(EQUIV_BAD)/result.txt; then \
		cat $(EQUIV_BAD)/result.txt; echo "EQUIV_SLICE_BAD FAIL: the proof passed a changed gate"; exit 1; \
	elif grep -Eq "exit ($(EQUIV_DIFFERENT)|$(EQUIV_UNDECIDED))," $(EQUIV_BAD)/result.txt; then \
		cat $(EQUIV_BAD)/result.txt; echo "EQUIV_SLICE_BAD PASS (the proof fails on the changed gate)"; \
	else \
		cat $(EQUIV_BAD)/result.txt; echo "EQUIV_SLICE_BAD FAIL: the proof did not run on the bad input"; exit 1; \
	fi

# ECO REVISION: FOUR-STATE RESET CHECK
# The same bench on the patched copy of the RTL.
ECO_SOURCE_RTL ?= $(BUILD)/eco/src/rtl
.PHONY: xprop-eco
xprop-eco:
	@test -d $(ECO_SOURCE_RTL) || { echo "XPROP FAIL: no patched RTL in $(ECO_SOURCE_RTL)"; exit 1; }
	@$(call xprop,$(ECO_SOURCE_RTL),$(CHECKS)/xprop_eco)

# ECO REVISION: FOUR-STATE RESET CHECK ON THE LAYOUT NETLIST
# The patched top around four copies of the ECO slice's final netlist.
XPROP_ECO_NETLIST ?= $(ECO_SLICE)/final.v
XPROP_ECO_NETLIST_BAD = $(CHECKS)/xprop_eco_netlist_bad
.PHONY: xprop-eco-netlist xprop-eco-netlist-bad

xprop-eco-netlist:
	@mkdir -p $(CHECKS); $(call prepare_check,XPROP,$(CHECKS)/cells.v $(ECO_RTL_LIST),no cell models or patched RTL)
	@test -f $(XPROP_ECO_NETLIST) || { echo "XPROP FAIL: no netlist $(XPROP_ECO_NETLIST)"; exit 1; }
	@$(call xprop,$(ECO_SOURCE_RTL),$(CHECKS)/xprop_eco_netlist,$(XPROP_ECO_NETLIST))

# The bad input ties off the reset term of the sweep's done flag in a copy of the netlist, the
# fault of the RTL check's bad input. The check must fail on it.
xprop-eco-netlist-bad:
	@mkdir -p $(CHECKS); $(call prepare_check,XPROP_BAD,$(CHECKS)/cells.v $(ECO_RTL_LIST),no cell models or patched RTL)
	@rm -rf $(XPROP_ECO_NETLIST_BAD); mkdir -p $(XPROP_ECO_NETLIST_BAD)
	@python3 scripts/remove_reset.py --cells $(CHECKS)/cells.json --netlist $(XPROP_ECO_NETLIST) \
		--flop u_sweep.done_q --reset u_main_reset -o $(XPROP_ECO_NETLIST_BAD)/final.v || \
		{ echo "XPROP_BAD FAIL: no netlist with the reset removed"; exit 1; }
	@if ($(call xprop,$(ECO_SOURCE_RTL),$(XPROP_ECO_NETLIST_BAD)/run,$(XPROP_ECO_NETLIST_BAD)/final.v)) \
		> $(XPROP_ECO_NETLIST_BAD)/result.txt; then \
		cat $(XPROP_ECO_NETLIST_BAD)/result.txt; echo "XPROP_BAD FAIL: the check passed a netlist with a reset removed"; exit 1; \
	else \
		cat $(XPROP_ECO_NETLIST_BAD)/result.txt; echo "XPROP_BAD PASS (the check fails on the removed reset)"; \
	fi
