# WHOLE SIGN-OFF
# Builds both levels to GDS, runs the sign-off command on the slice and then on the top, which
# reads the slice's run, and then the project's own checks. Each step's verdict is kept, and the
# target fails at the end if any step failed.
.PHONY: signoff signoff-slice signoff-top own-checks

SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 4

signoff-slice: eco-slice views-slice
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/ldr_slice.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/ldr_slice.log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_LOGS)/ldr_slice.log; exit $$status

signoff-top: eco-top
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/ldr_top.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/ldr_top.log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_LOGS)/ldr_top.log; exit $$status

OWN_CHECKS = flat-timing check-targets scan-shift xprop equiv-slice equiv-top check-floorplan

own-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
			echo "PASS $$check"; \
		else \
			echo "FAIL $$check: $$(tail -1 $(SIGNOFF_LOGS)/$$check.log)"; failed=1; \
		fi; \
	done; exit $$failed

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-slice || failed=1; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed
