# WHOLE SIGN-OFF
# Builds both revisions of both levels to GDS, and the base revision at the 1.10 GHz grade, and
# runs the sign-off command on each, with its release bars, then the project's own checks. A
# top's run reads its slice's run, so it starts after it. Each step's verdict is kept, and the
# target fails at the end if any step failed.
.PHONY: signoff signoff-slice signoff-top signoff-eco-slice signoff-eco-top own-checks own-checks-eco

SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --release

# $(call signoff_run,LEVEL,VARIANT,LOG) runs one configuration and keeps its verdict.
signoff_run = mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/$(1).toml -D variant=$(2) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
		> $(SIGNOFF_LOGS)/$(3).log 2>&1; \
	status=$$?; tail -3 $(SIGNOFF_LOGS)/$(3).log; exit $$status

# Each run reads layouts that are already built, so that no two make processes ever judge the
# same content stamps at once.
.PHONY: signoff-run-slice signoff-run-top signoff-run-eco-slice signoff-run-eco-top
signoff-run-slice:
	@$(call signoff_run,ldr_slice,base,ldr_slice)
signoff-run-top:
	@test -f $(BUILD)/signoff/ldr_slice/report.json
	@$(call signoff_run,ldr_top,base,ldr_top)
signoff-run-eco-slice:
	@$(call signoff_run,ldr_slice,eco,ldr_slice_eco)
signoff-run-eco-top:
	@test -f $(BUILD)/signoff/ldr_slice_eco/report.json
	@$(call signoff_run,ldr_top,eco,ldr_top_eco)

signoff-slice: eco-slice views-slice
	@$(MAKE) --no-print-directory signoff-run-slice

signoff-top: eco-top
	@$(MAKE) --no-print-directory signoff-run-top

signoff-eco-slice: eco-slice-revision eco-views-slice
	@$(MAKE) --no-print-directory signoff-run-eco-slice

signoff-eco-top: eco-top-revision
	@$(MAKE) --no-print-directory signoff-run-eco-top

OWN_CHECKS = flat-timing check-targets scan-shift xprop reg-reset-slice equiv-slice equiv-top check-floorplan state-cone \
	stamp-proof
OWN_CHECKS_ECO = model-eco equiv-eco-slice scan-shift-eco xprop-eco xprop-eco-netlist lanes-eco reg-reset-eco flat-timing-eco \
	state-cone-eco check-frozen-eco

# $(call own_checks,LIST) runs each check into its log.
own_checks = @mkdir -p $(SIGNOFF_LOGS); failed=0; for check in $(1); do \
		if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
			echo "PASS $$check"; \
		else \
			echo "FAIL $$check: $$(tail -1 $(SIGNOFF_LOGS)/$$check.log)"; failed=1; \
		fi; \
	done; exit $$failed

own-checks:
	$(call own_checks,$(OWN_CHECKS))

own-checks-eco:
	$(call own_checks,$(OWN_CHECKS_ECO))

# The base levels are built first. The base runs then go beside the ECO revision's build and
# runs, which are the only make work left, and the own checks come last, one after the other.
.PHONY: signoff-base-runs signoff-eco signoff-own
signoff-base-runs:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-run-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-run-top || failed=1; \
	exit $$failed

signoff-eco:
	@failed=0; \
	$(MAKE) --no-print-directory eco-slice-revision eco-views-slice eco-top-revision || failed=1; \
	$(MAKE) --no-print-directory signoff-run-eco-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-run-eco-top || failed=1; \
	exit $$failed

signoff-own:
	@failed=0; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory own-checks-eco || failed=1; \
	exit $$failed

# The 1.10 GHz grade builds in a folder of its own and runs beside the ECO revision.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco-slice views-slice eco-top || failed=1; \
	$(MAKE) --no-print-directory -j3 signoff-base-runs signoff-eco signoff-fast || failed=1; \
	$(MAKE) --no-print-directory signoff-own || failed=1; \
	$(MAKE) --no-print-directory own-checks-fast || failed=1; \
	exit $$failed

# RELEASE
# The whole sign-off, then the hand-off of both revisions and of the fast grade from the same build.
.PHONY: release
release:
	@failed=0; \
	$(MAKE) --no-print-directory signoff || failed=1; \
	$(MAKE) --no-print-directory handoff REVISION=base || failed=1; \
	$(MAKE) --no-print-directory handoff REVISION=eco || failed=1; \
	$(MAKE) --no-print-directory handoff REVISION=fast || failed=1; \
	exit $$failed
