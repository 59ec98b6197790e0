# ============================================================================
# ci.mk: checks that run on every landing
# ============================================================================

CI_OUT := build/ci

.PHONY: ci

# Each step runs even when an earlier one failed, and the last line counts
# them. The function checks (about 20 minutes, most of it mutants) run
# beside the flow steps (about 10), and their output follows once both are
# done.
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	step() { \
	  name="$$1"; shift; \
	  echo "=== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); else echo "FAILED: $$name"; failed=$$((failed + 1)); fi; \
	}; \
	{ signoff run signoff/mainsheet_idb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function \
	    > $(CI_OUT)/function.log 2>&1; echo $$? > $(CI_OUT)/function.rc; } & \
	function_pid=$$!; \
	step "flow through global placement" $(MAKE) --no-print-directory ci-flow; \
	step "scan chains on the stitched database" \
	  $(MAKE) --no-print-directory scan-check CHECK_ODB=$(FLOW_BUILD)/4_3_stitch.odb; \
	step "signoff early on the placed database" \
	  signoff run signoff/mainsheet_idb.toml --early $(FLOW_BUILD)/4_3_stitch.odb --out $(CI_OUT)/early; \
	step "route-fix and repair readers of the router's report and log" \
	  tests/cases/route_fix_report.sh $(CI_OUT)/route_fix_report; \
	wait $$function_pid; \
	step "signoff lock, design, bench, coverage and mutants" \
	  sh -c 'cat $(CI_OUT)/function.log; test "$$(cat $(CI_OUT)/function.rc 2>/dev/null)" = 0'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
