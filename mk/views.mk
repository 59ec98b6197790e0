# ============================================================================
# views.mk: hand-off views of the final database and their acceptance
# ============================================================================

# The views are read from VIEWS_ODB and its GDS and written under VIEWS_DIR.
# No rule here names a flow target, so building the views never starts the
# flow: a database that does not exist stops the target instead.
VIEWS_ODB     ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS     ?= $(basename $(VIEWS_ODB)).gds
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 2
VIEWS_MODES   := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_SCENES  := $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))
VIEWS_SESSION := openroad -no_init -exit -threads $(VIEWS_THREADS)

# A port's slack on the abstract may differ from flat timing by 2 ps and
# 1 ps for each fF of the port's capacitance in the model, for the wire
# that the model lumps at the pin.
ACCEPT_DIR              := $(VIEWS_DIR)/accept
ACCEPT_MARGIN_PS        := 2
ACCEPT_MARGIN_PS_PER_FF := 1

VIEWS_MODELS := $(foreach scene,$(VIEWS_SCENES),$(VIEWS_DIR)/mainsheet_idb_$(scene).lib)
VIEWS_SDCS   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mainsheet_idb_$(mode).sdc)
VIEWS_ALL    := $(VIEWS_DIR)/mainsheet_idb.gds $(VIEWS_DIR)/physical.done $(VIEWS_MODELS) $(VIEWS_SDCS) \
                $(VIEWS_DIR)/hold_buffers.rpt

.PHONY: views accept

views: $(VIEWS_ALL)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The hash of the database and of the GDS, rewritten only when it moves, so
# that each view is rebuilt when its source changes.
define views_hash
	@test -f $(1) || { echo "views: $(1) does not exist"; false; }
	@mkdir -p $(VIEWS_DIR)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

$(VIEWS_DIR)/odb.sha: FORCE
	$(call views_hash,$(VIEWS_ODB))

$(VIEWS_DIR)/gds.sha: FORCE
	$(call views_hash,$(VIEWS_GDS))

# ----------------------------------------------------------------------------
# GDS, abstract, netlists and SPEF
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/mainsheet_idb.gds: $(VIEWS_DIR)/gds.sha
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/physical.done: $(VIEWS_DIR)/odb.sha flow/views.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_SESSION) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || \
	  { tail -n 30 $(VIEWS_DIR)/views.log; false; }
	@! grep -E "\[ERROR" $(VIEWS_DIR)/views.log
	touch $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The models are written from the signed-off SDC without set_driving_cell.
# The copy must differ from constraints/environment.sdc by that line alone.
$(VIEWS_DIR)/model_sdc/environment.sdc: constraints/environment.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell ' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1

$(VIEWS_DIR)/model_sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# Each mode's SDC as sign-off reads it, written out resolved.
$(VIEWS_SDCS): $(VIEWS_DIR)/mainsheet_idb_%.sdc: $(VIEWS_DIR)/physical.done flow/views_sdc.tcl $(CONSTRAINTS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$* $(VIEWS_SESSION) flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/sdc_$*.log; false; }
	@! grep -v "STA-1111" $(VIEWS_DIR)/sdc_$*.log | grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One session for each mode and corner, with that corner's libraries alone,
# writes the late model and its early twin, mainsheet_idb_MODE_CORNER_early.lib.
$(VIEWS_MODELS): $(VIEWS_DIR)/mainsheet_idb_%.lib: $(VIEWS_DIR)/physical.done flow/views_model.tcl flow/views_lib.tcl \
                 $(addprefix $(VIEWS_DIR)/model_sdc/,func.sdc shift.sdc environment.sdc)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(word 2,$(subst _, ,$*)) $(VIEWS_SESSION) flow/views_model.tcl \
	  > $(VIEWS_DIR)/model_$*.log 2>&1 || { tail -n 30 $(VIEWS_DIR)/model_$*.log; false; }
	@! grep -v "STA-1111" $(VIEWS_DIR)/model_$*.log | grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)"
	@grep "^views_model:" $(VIEWS_DIR)/model_$*.log

# ----------------------------------------------------------------------------
# Hold-buffer report
# ----------------------------------------------------------------------------

# Written even when the check fails, as hold_buffers.rpt.failed.
$(VIEWS_DIR)/hold_buffers.rpt: $(VIEWS_DIR)/physical.done scripts/check_hold_buffers.tcl flow/views_lib.tcl
	CHECK_ODB=$(VIEWS_ODB) SPEF=$(VIEWS_DIR)/mainsheet_idb.spef $(VIEWS_SESSION) scripts/check_hold_buffers.tcl \
	  > $@.failed 2>&1 || { tail -n 30 $@.failed; false; }
	grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $@.failed > $@
	rm $@.failed
	cat $@

# ----------------------------------------------------------------------------
# Acceptance at the top
# ----------------------------------------------------------------------------

# A top with a register at every signal port is timed in both modes at SS,
# TT and FF around the block's abstract and flat with the block's netlist
# and SPEF; the port slacks must agree within ACCEPT_MARGIN_PS. The LEF's
# pins must match the GDS's.
ACCEPT_RUNS := $(foreach scene,$(VIEWS_SCENES),$(ACCEPT_DIR)/abstract_$(scene).txt $(ACCEPT_DIR)/flat_$(scene).txt)

$(ACCEPT_DIR)/accept_top.v: scripts/accept_top.tcl $(VIEWS_DIR)/physical.done
	mkdir -p $(ACCEPT_DIR)
	ACCEPT_DIR=$(ACCEPT_DIR) ACCEPT_NETLIST=$(VIEWS_DIR)/mainsheet_idb.v ACCEPT_SPEF=$(VIEWS_DIR)/mainsheet_idb.spef \
	  $(VIEWS_SESSION) scripts/accept_top.tcl > $(ACCEPT_DIR)/accept_top.log 2>&1 || { tail -n 30 $(ACCEPT_DIR)/accept_top.log; false; }
	@grep "^accept_top:" $(ACCEPT_DIR)/accept_top.log

$(ACCEPT_DIR)/abstract_%.txt: $(ACCEPT_DIR)/accept_top.v $(VIEWS_DIR)/mainsheet_idb_%.lib scripts/accept_timing.tcl \
                              scripts/accept_func.sdc scripts/accept_shift.sdc
	ACCEPT_DIR=$(ACCEPT_DIR) VIEWS_DIR=$(VIEWS_DIR) ACCEPT_VIEW=abstract ACCEPT_MODE=$(word 1,$(subst _, ,$*)) \
	  ACCEPT_CORNER=$(word 2,$(subst _, ,$*)) openroad -no_init -exit -threads 1 scripts/accept_timing.tcl \
	  > $(ACCEPT_DIR)/abstract_$*.log 2>&1 || { tail -n 30 $(ACCEPT_DIR)/abstract_$*.log; false; }

$(ACCEPT_DIR)/flat_%.txt: $(ACCEPT_DIR)/abstract_%.txt
	ACCEPT_DIR=$(ACCEPT_DIR) VIEWS_DIR=$(VIEWS_DIR) ACCEPT_VIEW=flat ACCEPT_MODE=$(word 1,$(subst _, ,$*)) \
	  ACCEPT_CORNER=$(word 2,$(subst _, ,$*)) sta -no_init -exit -threads 1 scripts/accept_timing.tcl \
	  > $(ACCEPT_DIR)/flat_$*.log 2>&1 || { tail -n 30 $(ACCEPT_DIR)/flat_$*.log; false; }

accept: $(VIEWS_DIR)/mainsheet_idb.gds $(ACCEPT_RUNS)
	$(PYTHON_EXE) scripts/accept_pins.py $(VIEWS_DIR)/mainsheet_idb.lef $(VIEWS_DIR)/mainsheet_idb.gds
	ACCEPT_DIR=$(ACCEPT_DIR) VIEWS_DIR=$(VIEWS_DIR) ACCEPT_MARGIN_PS=$(ACCEPT_MARGIN_PS) \
	  ACCEPT_MARGIN_PS_PER_FF=$(ACCEPT_MARGIN_PS_PER_FF) $(VIEWS_SESSION) scripts/accept_compare.tcl
