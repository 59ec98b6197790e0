# ============================================================================
# checks.mk: the project's own checks beside the sign-off command
# ============================================================================

# The database checks read the routed database unless CHECK_ODB is given on
# the command line or in the environment. The Makefile's own default is the
# globally placed database of the floorplan check, which these checks must not
# take.
OWN_CHECK_ODB := $(if $(filter command line environment,$(origin CHECK_ODB)),$(CHECK_ODB),$(FLOW_BUILD)/6_final.odb)
OWN_CHECKS    := check-hold-buffers check-vt-share check-clock-tree check-utilization reset-x

RESET_X_DIR  ?= build/checks/reset_x
RESET_X_ICG  := $(RESET_X_DIR)/icg_model.v
RESET_X_ELAB := $(RESET_X_DIR)/rtl_elaborated.v
RESET_X_RTL  ?= $(RESET_X_ELAB)

.PHONY: own-checks $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------

check-hold-buffers:
	CHECK_ODB=$(OWN_CHECK_ODB) $(OPENROAD) scripts/check_hold_buffers.tcl

check-vt-share:
	CHECK_ODB=$(OWN_CHECK_ODB) $(OPENROAD) scripts/check_vt_share.tcl

check-clock-tree:
	CHECK_ODB=$(OWN_CHECK_ODB) $(OPENROAD) scripts/check_clock_tree.tcl

check-utilization:
	CHECK_ODB=$(OWN_CHECK_ODB) $(OPENROAD) scripts/check_utilization.tcl

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# Icarus does not parse the RTL's struct literals and some constant
# expressions, so Yosys elaborates the RTL and RAM models into plain Verilog
# first, with the kit clock gate left as a black box. Processes become
# multiplexers there, which pass an unknown select on as unknown, so the
# check is if anything stricter than on the source.
$(RESET_X_ELAB): $(wildcard macros/*.sv) $(wildcard rtl/*.sv)
	mkdir -p $(RESET_X_DIR)
	printf 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(RESET_X_DIR)/icg_stub.v
	yosys -q -l $(RESET_X_DIR)/elaborate.log -p "read_verilog -lib $(RESET_X_DIR)/icg_stub.v; \
	  read_slang $(wildcard macros/*.sv) $(wildcard rtl/*.sv) --top mainsheet_idb; \
	  hierarchy -top mainsheet_idb; proc; opt_clean; bwmuxmap; opt_clean; write_verilog -noattr $@" > /dev/null

# The kit clock gate comes from the bench's own extraction rule, run into
# this folder. A compile error fails the target with Icarus's own lines.
reset-x: $(RESET_X_RTL)
	$(MAKE) --no-print-directory BENCH_DIR=$(RESET_X_DIR) $(RESET_X_ICG)
	iverilog -g2012 -o $(RESET_X_DIR)/reset_x.vvp -s reset_x_tb $(RESET_X_ICG) $(RESET_X_RTL) tb/reset_x_tb.sv \
	  > $(RESET_X_DIR)/compile.log 2>&1 || { cat $(RESET_X_DIR)/compile.log; false; }
	vvp -n $(RESET_X_DIR)/reset_x.vvp > $(RESET_X_DIR)/run.log 2>&1 || { tail -n 30 $(RESET_X_DIR)/run.log; false; }
	grep -v '^RESET_X FAIL at' $(RESET_X_DIR)/run.log
	grep -qx 'RESET_X PASS' $(RESET_X_DIR)/run.log

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

# Each check runs even when an earlier one failed, and the last line counts
# them.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_ODB=$(OWN_CHECK_ODB); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAILED: $$check"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
