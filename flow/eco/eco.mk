# SETTINGS
# The ECO revision is built from a patched copy of the sources, on the base revision's routed
# slice, which stays as make builds it.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_SLICE = $(ECO)/slice
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = rtl tb model tests designs design.json
ECO_RTL_LIST = $(ECO)/ldr_slice.f
ECO_LAYOUT_ENV = $(patsubst RESULTS=%,RESULTS=$(ECO_SLICE),$(SLICE_LAYOUT_ENV))

$(shell mkdir -p $(ECO_SLICE))

.PHONY: eco-rtl eco-synth eco-derive

# PATCHED SOURCES
# Every patch in eco/ applies in name order, and one that does not apply stops the stage. The
# file list names the patched copy, since the sources' own list names rtl/ in the checkout.
$(ECO)/rtl.hash: $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' 2>/dev/null) \
	$(ECO_PATCHES) FORCE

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
	sed -e 's@^rtl/@$(ECO_SRC)/rtl/@' $(ECO_SRC)/rtl/ldr_slice.f > $@

eco-rtl: $(ECO_RTL_LIST)

# SYNTHESIS
# The same stage as the base revision's, on the patched sources.
$(ECO_SLICE)/synth.hash: $(ECO_RTL_LIST) $(ECO)/rtl.hash sdc/ldr_slice_func.sdc tools/synth.tcl FORCE

$(ECO_SLICE)/synth.v $(ECO_SLICE)/synth_area.txt &: $(ECO_SLICE)/synth.hash
	$(call run_stage,$(ECO_SLICE),synth,DESIGN=ldr_slice RTL_LIST=$(ECO_RTL_LIST) \
		SDC_FILE=sdc/ldr_slice_func.sdc RESULTS=$(ECO_SLICE) LIBERTY="$(SLICE_LIBS_SYNTH)" \
		LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE_SYNTH)" THREADS=$(THREADS) $(call synthesize,$(ECO_SLICE)))

eco-synth: $(ECO_SLICE)/synth.v

# FUNCTIONAL PATCH
# The changed registers' cones, taken from the new netlist onto the base layout's netlist.
SETTINGS_derive = $(SLICE_LIBS_SS)
$(ECO_SLICE)/derive.hash: $(SLICE)/final.v $(ECO_SLICE)/synth.v flow/eco/derive.py scripts/scan_shift.py \
	scripts/liberty_models.py FORCE

$(ECO_SLICE)/edits.json $(ECO_SLICE)/edits.tcl &: $(ECO_SLICE)/derive.hash
	$(call run_stage,$(ECO_SLICE),derive,python3 flow/eco/derive.py --base $(SLICE)/final.v \
		--new $(ECO_SLICE)/synth.v --top ldr_slice --liberty $(SLICE_LIBS_SS) -o $@)

eco-derive: $(ECO_SLICE)/edits.json
