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

# The flow runs first and must reach the GDS. The sign-off command and the
# project's own checks then all run, and the last line counts them.
signoff: gds picture unit-picture
	@passed=0; failed=0; \
	step() { \
	  name="$$1"; shift; \
	  echo "=== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); else echo "FAILED: $$name"; failed=$$((failed + 1)); fi; \
	}; \
	step "scan chains" $(MAKE) --no-print-directory scan-check CHECK_ODB=$(FLOW_BUILD)/6_final.odb; \
	step "scan shift simulation" $(MAKE) --no-print-directory scan-sim NETLIST=$(FLOW_BUILD)/6_final.v; \
	step "own targets" $(MAKE) --no-print-directory own-checks CHECK_ODB=$(FLOW_BUILD)/6_final.odb; \
	step "signoff" signoff run signoff/mainsheet_idb.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
