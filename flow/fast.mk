# SPEED GRADE 1.10 GHZ
# The base revision at 909 ps is built by the base rules in $(BUILD)/fast: make fast-TARGET runs
# TARGET there with the grade's constraints and settings. Sign-off reads that folder through the
# project's build folder, as ldr_slice_fast and ldr_top_fast.
.PHONY: signoff-fast signoff-run-fast-slice signoff-run-fast-top own-checks-fast

FAST_BUILD = $(BUILD)/fast
FAST_TARGET_GROUPS = outline,channels,slvt,clock,latency,layers,clock_slew
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast BUILD=$(FAST_BUILD) \
	TARGET_BENCH_LOGS='$(BUILD)/signoff/ldr_top_fast/bench/run.*.log' \
	TARGET_LIMITS=signoff/ldr_top_fast.limits.toml TARGET_GROUPS=$(FAST_TARGET_GROUPS)

fast-%: FORCE
	@$(FAST_MAKE) $*

# $(call signoff_run_fast,NAME) runs one configuration of the grade and keeps its verdict.
signoff_run_fast = mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/$(1).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
		> $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; tail -3 $(SIGNOFF_LOGS)/$(1).log; exit $$status

signoff-run-fast-slice:
	@$(call signoff_run_fast,ldr_slice_fast)
signoff-run-fast-top:
	@test -f $(BUILD)/signoff/ldr_slice_fast/report.json
	@$(call signoff_run_fast,ldr_top_fast)

# The grade's own checks: the SLVT twins belong to the 1.05 GHz base, and the RTL proofs and the
# RTL's four-state run are those of the base, so the four-state run takes the grade's netlist.
OWN_CHECKS_FAST = flat-timing check-targets scan-shift xprop-netlist equiv-slice equiv-top check-floorplan
own-checks-fast:
	@$(FAST_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS_FAST)"

signoff-fast:
	@failed=0; \
	$(FAST_MAKE) eco-slice views-slice eco-top || failed=1; \
	$(MAKE) --no-print-directory signoff-run-fast-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-run-fast-top || failed=1; \
	exit $$failed
