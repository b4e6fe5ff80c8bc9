# WHOLE SIGN-OFF
# Builds both revisions of both levels to GDS and runs the sign-off command on each, with its
# release bars, then the project's own checks. A top's run reads its slice's run, so it starts
# after it. The ECO revision of the slice is built from the base's routed database, so it runs
# beside the base top. Each step's verdict is kept, and the target fails at the end if any step
# failed. Run it with make -j4 to overlap the runs.
.PHONY: signoff signoff-slice signoff-top signoff-eco-slice signoff-eco-top own-checks own-checks-eco

SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --release

# $(call signoff_run,LEVEL,VARIANT,LOG) runs one configuration and keeps its verdict.
signoff_run = mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/$(1).toml -D variant=$(2) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
		> $(SIGNOFF_LOGS)/$(3).log 2>&1; \
	status=$$?; tail -3 $(SIGNOFF_LOGS)/$(3).log; exit $$status

signoff-slice: eco-slice views-slice
	@$(call signoff_run,ldr_slice,base,ldr_slice)

signoff-top: eco-top
	@$(MAKE) --no-print-directory signoff-slice-done
	@$(call signoff_run,ldr_top,base,ldr_top)

signoff-eco-slice: eco-slice-revision eco-views-slice
	@$(call signoff_run,ldr_slice,eco,ldr_slice_eco)

signoff-eco-top: eco-top-revision
	@$(MAKE) --no-print-directory signoff-eco-slice-done
	@$(call signoff_run,ldr_top,eco,ldr_top_eco)

# A top's run waits for its slice's report, whatever its verdict.
.PHONY: signoff-slice-done signoff-eco-slice-done
signoff-slice-done:
	@test -f $(BUILD)/signoff/ldr_slice/report.json
signoff-eco-slice-done:
	@test -f $(BUILD)/signoff/ldr_slice_eco/report.json

OWN_CHECKS = flat-timing check-targets scan-shift xprop equiv-slice equiv-top check-floorplan
OWN_CHECKS_ECO = model-eco equiv-eco-slice scan-shift-eco xprop-eco flat-timing-eco check-frozen-eco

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

# The slice's run goes first. The base top with the base's own checks, which read the top's bench
# logs, then runs beside the ECO revision, whose own checks come last. The ECO top takes over the
# base top's layout, which is built long before the ECO slice is signed off.
.PHONY: signoff-base-rest signoff-eco
signoff-base-rest:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

signoff-eco:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-eco-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-eco-top || failed=1; \
	$(MAKE) --no-print-directory own-checks-eco || failed=1; \
	exit $$failed

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-slice || failed=1; \
	$(MAKE) --no-print-directory -j2 signoff-base-rest signoff-eco || failed=1; \
	exit $$failed
