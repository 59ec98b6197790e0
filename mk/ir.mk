# ============================================================================
# ir.mk: static drop check of the power grid before routing
# ============================================================================

IR_ODB   ?= $(FLOW_BUILD)/4_place.odb
IR_POWER ?= build/signoff/mainsheet_idb/power/instances.tsv
IR_OUT   ?= $(FLOW_BUILD)/ir

.PHONY: check-ir

# The database is no prerequisite, so that the check never starts a flow
# stage. It reads the placed grid with the sign-off power table and feed
# points, and fails when either rail drops more than the limit.
check-ir:
	test -f $(IR_ODB)
	test -f $(IR_POWER)
	@mkdir -p $(IR_OUT)
	IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_SOURCES=signoff/power_sources.toml \
	  IR_LIMITS=signoff/mainsheet_idb.limits.toml IR_OUT=$(IR_OUT) \
	  $(OPENROAD) flow/ir.tcl > $(IR_OUT)/ir.log 2>&1 || { grep -E "^IR |Error" $(IR_OUT)/ir.log; false; }
	grep -E "^IR " $(IR_OUT)/ir.log
