# ECO REVISION OF THE TOP
# The ECO changes nothing at the top's ports or in its own logic, so the top's routed layout is
# taken over as it is and only its GDS is merged again with the ECO slice. Sign-off's frozen
# check shows the netlist, placement and wiring unchanged, and times the top on the ECO
# slice's views.
.PHONY: eco-top-revision
ECO_SLICE ?= $(BUILD)/eco/slice
ECO_TOP ?= $(BUILD)/eco/ldr_top
ECO_SLICE_LEF = $(ECO_SLICE)/views/ldr_slice.lef
ECO_SLICE_GDS = $(ECO_SLICE)/final.gds
ECO_TOP_LEFS = $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(ECO_SLICE_LEF)

$(ECO_TOP)/final.%: $(TOP)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE_GDS) $(ECO_SLICE_LEF) flow/top/gds_merge.py
	$(call run_stage,$(ECO_TOP),gds,$(or $(KLAYOUT_PYTHON),python3) flow/top/gds_merge.py \
		--def $(ECO_TOP)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_TOP_LEFS) \
		--gds $(CELL_GDS) $(ECO_SLICE_GDS) --allow-empty 'fakeram*' 'fakeregfile*' --top ldr_top \
		--out $(ECO_TOP)/final.gds)

eco-top-revision: $(foreach kind,def odb v spef gds,$(ECO_TOP)/final.$(kind))
