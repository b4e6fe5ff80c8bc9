# FLAT TIMING
# The top and every slice copy are timed flat, one mode and corner a session. The layout tool
# ($(LAYOUT)) runs the same script in seconds, but it timed the functional paths in shift mode as
# well, so the open timer stays the reference.
.PHONY: flat-timing flat-timing-bad

FLAT_TIMER ?= sta -no_init -no_splash -threads 1 -exit
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final_{corner}.spef $(TOP)/final.spef
FLAT_SLICE_SPEF ?= $(SLICE)/final_{corner}.spef $(SLICE)/final.spef
FLAT_MODES ?= func:$(TOP_FUNC_SDC) shift:sdc/ldr_top_shift.sdc
FLAT_LIBS_SS = $(call asap7_libs,SS,R L SL) $(REGFILE_LIB) $(TOP_SRAM_LIBS)
FLAT_LIBS_FF = $(call asap7_libs,FF,R L SL) $(REGFILE_LIB) $(TOP_SRAM_LIBS)
FLAT_PENDING ?= signoff/pending

# $(call flat_timing,TOP NETLIST,SLICE NETLIST,TOP SPEFS,SLICE SPEFS,MODE:SDC LIST,PENDING,OUT)
flat_timing = python3 scripts/flat_timing.py --tool "$(FLAT_TIMER)" --jobs $(THREADS) \
	--top-netlist $(1) --slice-netlist $(2) \
	$(foreach spef,$(3),--top-spef '$(spef)') $(foreach spef,$(4),--slice-spef '$(spef)') \
	--liberty SS $(FLAT_LIBS_SS) --liberty FF $(FLAT_LIBS_FF) \
	$(foreach pair,$(5),--sdc $(subst :, ,$(pair))) --pending $(6) --out $(7)

flat-timing:
	$(call flat_timing,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_MODES),$(FLAT_PENDING),$(BUILD)/flat_timing)

# A small top whose slow chain into the first slice misses the clock by far, with no open items.
# It must fail.
FLAT_BAD_CASE = tests/cases/flat_timing_bad
flat-timing-bad:
	$(call flat_timing,$(FLAT_BAD_CASE)/ldr_top.v,$(FLAT_BAD_CASE)/ldr_slice.v,$(FLAT_BAD_CASE)/ldr_top.spef,$(FLAT_BAD_CASE)/ldr_slice.spef,func:$(FLAT_BAD_CASE)/ldr_top_func.sdc,$(FLAT_BAD_CASE)/pending,$(BUILD)/flat_timing_bad)

# TARGETS OUTSIDE SIGN-OFF
.PHONY: check-targets check-targets-bad check-targets-outline-bad

TARGET_SLICE_DEF ?= $(SLICE)/final.def
TARGET_TOP_DEF ?= $(TOP)/final.def
TARGET_SLICE_CLOCK ?= $(SLICE)/final_insertion.txt
TARGET_TOP_CLOCK ?= $(TOP)/final_levels.rpt
TARGET_BENCH_LOGS ?= $(BUILD)/signoff/ldr_top/bench/run.*.log
TARGET_LIMITS ?= signoff/ldr_top.limits.toml
TARGET_GROUPS ?=

check-targets:
	python3 scripts/check_targets.py --slice-def $(TARGET_SLICE_DEF) --top-def $(TARGET_TOP_DEF) --lef $(SLICE_LEF) \
		--slice-clock $(TARGET_SLICE_CLOCK) --top-clock $(TARGET_TOP_CLOCK) \
		$(foreach pattern,$(TARGET_BENCH_LOGS),--bench-log '$(pattern)') \
		$(foreach pair,$(FLAT_MODES),--sdc $(subst :, ,$(pair))) --flat-timing $(BUILD)/flat_timing \
		--period $(CLOCK_PERIOD_PS) --limits $(TARGET_LIMITS) $(if $(TARGET_GROUPS),--only $(TARGET_GROUPS))

# A small slice with one signal wire on M6. It must fail on its layers alone.
check-targets-bad:
	python3 scripts/check_targets.py --slice-def tests/cases/check_targets_bad/ldr_slice.def \
		--levels ldr_slice --only outline,slvt,layers

# The same small slice, which carries none of the slice's SLVT twins. It must fail on them.
.PHONY: check-targets-twins-bad
check-targets-twins-bad:
	python3 scripts/check_targets.py --slice-def tests/cases/check_targets_bad/ldr_slice.def \
		--levels ldr_slice --only twins

# The same small slice two rows short, which makes its die 1.50:1 at 68.5%. It must fail on its
# outline.
check-targets-outline-bad:
	python3 scripts/check_targets.py --slice-def tests/cases/check_targets_bad/ldr_slice_outline.def \
		--levels ldr_slice --only outline

# ECO REVISION: MACROS, OUTLINE AND GRID KEPT
# Sign-off's frozen check holds pins, outline and the clock tree. Macro placement and the
# special wiring of the supplies are compared here, since its placement item also counts
# every standard cell that the ECO moves.
.PHONY: check-frozen-eco check-frozen-bad
ECO_SLICE ?= $(BUILD)/eco/slice
ECO_TOP ?= $(BUILD)/eco/ldr_top

check-frozen-eco:
	python3 scripts/check_frozen.py --start $(SLICE)/final.def --final $(ECO_SLICE)/final.def
	python3 scripts/check_frozen.py --start $(TOP)/final.def --final $(ECO_TOP)/final.def --macro 'fake.*' --macro ldr_slice

# One macro moved and one strap gone. It must fail.
check-frozen-bad:
	! python3 scripts/check_frozen.py --start tests/cases/frozen_bad/start.def --final tests/cases/frozen_bad/final.def

# ECO REVISION: FLAT TIMING
.PHONY: flat-timing-eco
flat-timing-eco:
	$(call flat_timing,$(ECO_TOP)/final.v,$(ECO_SLICE)/final.v,$(ECO_TOP)/final.spef,$(ECO_SLICE)/final.spef,$(FLAT_MODES),$(FLAT_PENDING),$(BUILD)/flat_timing_eco)

# STATE THAT NO PORT SHOWS
# rttvar and the reordering depth feed only their own updates, and in the ECO revision so do the
# ECN-marked slots of the event in A3. Each is followed through the slice, its register files
# included, and must reach no port. srtt, which gives every request its srtt_log, must fail.
.PHONY: state-cone state-cone-eco state-cone-bad
STATE_CONE = python3 scripts/state_cone.py --models $(BENCH_MODELS)

state-cone:
	$(STATE_CONE) --list rtl/ldr_slice.f --work $(BUILD)/state_cone/base \
		--signal u_filter.rttvar --signal u_filter.rttvar_update --signal u_discriminator.a4_reorder

state-cone-eco: $(ECO_RTL_LIST)
	$(STATE_CONE) --list $(ECO_RTL_LIST) --work $(BUILD)/state_cone/eco \
		--signal u_filter.rttvar --signal u_filter.rttvar_update --signal u_discriminator.a4_reorder \
		--signal u_state.a3_ecn_slot

# The bad input must fail on the cone itself, not on a design that could not be read.
state-cone-bad:
	@mkdir -p $(BUILD)/state_cone
	@if $(STATE_CONE) --list rtl/ldr_slice.f --work $(BUILD)/state_cone/bad --signal u_filter.srtt \
		> $(BUILD)/state_cone/bad.log 2>&1; then cat $(BUILD)/state_cone/bad.log; echo "state-cone passed srtt"; exit 1; fi
	@cat $(BUILD)/state_cone/bad.log; grep -q '^FAIL u_filter.srtt: .* reaches ' $(BUILD)/state_cone/bad.log

# RING STAMPS
# The stamp register of the send writer is read only by ring writes, which take a record from the
# edge before, so a stamp loaded at every edge writes the same words. A stamp loaded only on
# edges without a record must fail.
.PHONY: stamp-proof stamp-proof-bad
stamp-proof:
	sby -f -d $(BUILD)/formal/stamp_on_write tests/formal/stamp_on_write.sby prove

# The bad task must end in a failed proof, not in a tool that could not run.
stamp-proof-bad:
	@mkdir -p $(BUILD)/formal
	@if sby -f -d $(BUILD)/formal/stamp_on_write_bad tests/formal/stamp_on_write.sby bad \
		> $(BUILD)/formal/stamp_bad.log 2>&1; then cat $(BUILD)/formal/stamp_bad.log; echo "stamp-proof-bad proved"; exit 1; fi
	@tail -3 $(BUILD)/formal/stamp_bad.log; grep -q 'DONE (FAIL' $(BUILD)/formal/stamp_bad.log

# THE 1.05 GHZ GRADE AS RELEASE 1.4 BUILT IT
# The synthesized netlists and the final layouts and netlists of both revisions must equal
# release 1.4's byte for byte. make grade-record writes the list from a build of that release.
# The check holds for the sources of commit 5db71de and is not among the own checks or in CI,
# since the RTL has changed since.
.PHONY: check-grade check-grade-bad grade-record
GRADE_RECORD ?= runs/release_1.4.sha256
GRADE_FILES = slice/synth.v ldr_top/synth.v eco/taps/synth.v eco/slice/synth.v eco/hand/patch.v \
	slice/final.def slice/final.v ldr_top/final.def ldr_top/final.v \
	eco/slice/final.def eco/slice/final.v eco/ldr_top/final.def eco/ldr_top/final.v

# $(call check_grade,LIST) compares the build with LIST.
check_grade = cd $(BUILD) && grep -v '^\#' $(abspath $(1)) | sha256sum --strict -c - && \
	echo "CHECK_GRADE PASS: $$(grep -vc '^\#' $(abspath $(1))) files equal release 1.4's"

check-grade:
	@$(call check_grade,$(GRADE_RECORD)) || { echo "CHECK_GRADE FAIL: the 1.05 GHz grade differs from release 1.4"; exit 1; }

# One hash changed in a copy of the list. It must fail on that file, not on a file left unbuilt.
check-grade-bad:
	@mkdir -p $(CHECKS)
	@if ($(call check_grade,tests/cases/grade_record_bad.sha256)) > $(CHECKS)/grade_bad.log 2>&1; then \
		echo "CHECK_GRADE_BAD FAIL: the check passed a changed hash"; exit 1; \
	fi
	@grep -qx "slice/synth.v: FAILED" $(CHECKS)/grade_bad.log || \
		{ echo "CHECK_GRADE_BAD FAIL: the check did not judge the changed file"; exit 1; }
	@echo "CHECK_GRADE_BAD PASS (the check fails on the changed hash of slice/synth.v)"

grade-record:
	@{ echo "# Generated by make grade-record from the build of release 1.4 (run 24)"; \
		cd $(BUILD) && sha256sum $(GRADE_FILES); } > $(GRADE_RECORD)
