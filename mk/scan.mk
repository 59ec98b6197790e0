# ============================================================================
# scan.mk: scan chain check and shift simulation
# ============================================================================

SCAN_SIM_DIR := $(FLOW_BUILD)/scan_sim

.PHONY: scan-check scan-sim

# Both default to the final views. Give another database or netlist on the
# command line, for example CHECK_ODB=$(FLOW_BUILD)/4_3_stitch.odb.
scan-check: CHECK_ODB = $(FLOW_BUILD)/6_final.odb
scan-check:
	test -f $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_scan.tcl

scan-sim: NETLIST = $(FLOW_BUILD)/6_final.v
scan-sim:
	scripts/scan_shift.sh $(NETLIST) $(SCAN_SIM_DIR)
