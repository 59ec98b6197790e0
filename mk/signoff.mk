# ============================================================================
# signoff.mk: full build to GDS and every sign-off check
# ============================================================================

SIGNOFF_OUT := build/signoff/mainsheet_idb

# Cores for the sign-off command. At full width its checks ran side by
# side past the machine's 48 GB (run r18: the routing check alone held
# 24.7 GB). At eight the kernel stopped it beside a 2 GB probe, its own
# process at 14.3 GB and three Yosys proofs at 28 GB; at six the machine's
# use peaked at 43.5 GB (run r34), so it takes six.
SIGNOFF_JOBS ?= 6

.PHONY: signoff

# The flow runs first and must reach the GDS. The project's own checks
# (about 53 min and 3.5 GB on run r34) then run beside the sign-off
# command, each writing its output to a log of its own under
# SIGNOFF_OWN_LOGS, which is printed after the sign-off command ends; the
# last line counts all four.
SIGNOFF_OWN_LOGS := $(FLOW_BUILD)/logs/own

signoff: gds picture unit-picture
	@mkdir -p $(SIGNOFF_OWN_LOGS); rm -f $(SIGNOFF_OWN_LOGS)/*; \
	own() { \
	  name="$$1"; shift; \
	  if "$$@" > $(SIGNOFF_OWN_LOGS)/$$name.log 2>&1; then echo pass > $(SIGNOFF_OWN_LOGS)/$$name.rc; \
	  else echo fail > $(SIGNOFF_OWN_LOGS)/$$name.rc; fi; \
	}; \
	( own scan_chains $(MAKE) --no-print-directory scan-check CHECK_ODB=$(FLOW_BUILD)/6_final.odb; \
	  own scan_shift_simulation $(MAKE) --no-print-directory scan-sim NETLIST=$(FLOW_BUILD)/6_final.v; \
	  own own_targets $(MAKE) --no-print-directory own-checks CHECK_ODB=$(FLOW_BUILD)/6_final.odb ) & \
	echo "=== signoff"; \
	if signoff run signoff/mainsheet_idb.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT); then signoff=pass; else signoff=fail; fi; \
	wait; \
	passed=0; failed=0; \
	for name in scan_chains scan_shift_simulation own_targets; do \
	  echo "=== $$name"; cat $(SIGNOFF_OWN_LOGS)/$$name.log; \
	  if [ "$$(cat $(SIGNOFF_OWN_LOGS)/$$name.rc 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else echo "FAILED: $$name"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$signoff = pass ]; then passed=$$((passed + 1)); else echo "FAILED: signoff"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
