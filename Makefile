# ============================================================================
# Makefile: build and check targets for mainsheet_idb
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

THREADS       := 8
FLOW_BUILD    := build/flow
ORFS_WORK     := $(FLOW_BUILD)/orfs
ORFS_NETLIST  := $(ORFS_WORK)/results/asap7/mainsheet_idb/base/1_2_yosys.v
SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
OPENROAD      := openroad -no_init -exit -threads $(THREADS)

# The SDC takes at_mean_arrival from the sign-off tool's helper, found beside
# the installed command.
SIGNOFF_SDC_TCL ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

export FLOW_BUILD SYNTH_NETLIST SIGNOFF_SDC_TCL
export FLOW_SDC := constraints/func.sdc

RTL         := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/environment.sdc

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. Each hash file
# takes the hash of the stage before, so a change runs down the chain, and
# it is rewritten only when its value moves.
HASHES := $(FLOW_BUILD)/hash

define hash
	@mkdir -p $(HASHES)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

$(HASHES)/synth.sha: FORCE
	$(call hash,$(RTL) flow/config.mk flow/synth.tcl $(CONSTRAINTS))

$(HASHES)/floorplan.sha: $(HASHES)/synth.sha FORCE
	$(call hash,$< flow/floorplan.tcl flow/load.tcl)

$(HASHES)/pdn.sha: $(HASHES)/floorplan.sha FORCE
	$(call hash,$< flow/pdn.tcl)

$(HASHES)/scan.sha: $(HASHES)/pdn.sha FORCE
	$(call hash,$< flow/scan.tcl)

$(HASHES)/global_place.sha: $(HASHES)/scan.sha FORCE
	$(call hash,$< flow/global_place.tcl)

$(HASHES)/place.sha: $(HASHES)/global_place.sha FORCE
	$(call hash,$< flow/detail_place.tcl flow/report.tcl flow/picture.py)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# One stage: its script, its log, and the lines that fail it.
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(2).log; false; }
	@! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)|unconstrained endpoint|no clock|combinational loop" \
	  $(FLOW_BUILD)/logs/$(2).log
endef

$(SYNTH_NETLIST): $(HASHES)/synth.sha
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
	  NUM_CORES=$(THREADS) $(abspath $(ORFS_NETLIST)) > $(FLOW_BUILD)/synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/synth.log; false; }
	cp $(ORFS_NETLIST) $@

$(FLOW_BUILD)/2_floorplan.odb: $(HASHES)/floorplan.sha | $(SYNTH_NETLIST)
	$(call stage,flow/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_pdn.odb: $(HASHES)/pdn.sha | $(FLOW_BUILD)/2_floorplan.odb
	$(call stage,flow/pdn.tcl,3_pdn)

$(FLOW_BUILD)/4_1_scan.odb: $(HASHES)/scan.sha | $(FLOW_BUILD)/3_pdn.odb
	$(call stage,flow/scan.tcl,4_1_scan)

$(FLOW_BUILD)/4_2_global_place.odb: $(HASHES)/global_place.sha | $(FLOW_BUILD)/4_1_scan.odb
	$(call stage,flow/global_place.tcl,4_2_global_place)

$(FLOW_BUILD)/4_place.odb: $(HASHES)/place.sha | $(FLOW_BUILD)/4_2_global_place.odb
	$(call stage,flow/detail_place.tcl,4_3_detail_place)
	FLOW_SDC=constraints/func.sdc $(OPENROAD) flow/report.tcl > $(FLOW_BUILD)/logs/4_4_report_func.log 2>&1
	FLOW_SDC=constraints/shift.sdc $(OPENROAD) flow/report.tcl > $(FLOW_BUILD)/logs/4_4_report_shift.log 2>&1
	klayout -zz -r flow/picture.py > $(FLOW_BUILD)/logs/4_5_picture.log 2>&1

.PHONY: synth floorplan pdn global-place place check-floorplan ci-flow FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
global-place: $(FLOW_BUILD)/4_2_global_place.odb
place: $(FLOW_BUILD)/4_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(FLOW_BUILD)/4_2_global_place.odb

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Synthesis through global placement, as CI runs it. The stages fail on an
# SDC name that matches nothing, an unconstrained endpoint or an unconnected
# supply, and the floorplan check fails on an illegal macro.
ci-flow: global-place check-floorplan

# ----------------------------------------------------------------------------
# Other parts of the project
# ----------------------------------------------------------------------------

include $(wildcard mk/*.mk)
