# ============================================================================
# Makefile: build and check targets for mainsheet_idb
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
# A stage that fails leaves no target behind: run r37's first functional
# round stopped after its database was written, and the next make would
# have taken that database, with the patches still on it, as the round's.
.DELETE_ON_ERROR:

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

THREADS       := 12
FLOW_BUILD    := build/flow
ORFS_WORK     := $(FLOW_BUILD)/orfs
ORFS_NETLIST  := $(ORFS_WORK)/results/asap7/mainsheet_idb/base/1_2_yosys.v
SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
OPENROAD      := openroad -no_init -exit -threads $(THREADS)

# Detailed routing peaked at 35.2 GB with no swap at 14 threads (run r15),
# and its memory follows the share of the die walked, not the thread count.
# Run r30 came down to 2 violations by iteration 16 and kept 1 to iteration
# 53, in stubborn-tile iterations of up to 16 minutes each, so the route
# stops after ROUTE_ITERATIONS; the route-fix stage (flow/route_fix.tcl)
# clears what is left. ROUTE_ITERATIONS=1 on the command line stops after
# the second iteration, for a first look at a routed database.
ROUTE_THREADS    := 14
ROUTE_ITERATIONS ?= 20
ROUTE_FIX_ITERATIONS ?= 20
ROUTE_FIX_ATTEMPTS ?= 4
export ROUTE_ITERATIONS ROUTE_FIX_ITERATIONS

# Each post-route repair round routes the nets that its edits touched, and
# the router's iterations go on with the violations that the round left.
# ECO_ITERATIONS bounds them as ROUTE_ITERATIONS bounds the route.
ECO_ITERATIONS ?= 20
ECO_ATTEMPTS ?= 4
export ECO_ITERATIONS

# POST_ROUTE_REPAIR=1 runs the repair rounds (two in functional mode, then
# one in shift mode) and the threshold swaps after them, and finishes from
# their database; with 0 the flow
# finishes from the route-fix stage's, which clears what the route left
# (run r33: the route's 2 violations to 0 in 8 iterations, 26.9 min, 32.0
# GB, in its third attempt) but leaves its slack and slew misses (run r34).
POST_ROUTE_REPAIR ?= 1
ifeq ($(POST_ROUTE_REPAIR),1)
FINISH_FROM := 5_6_eco_vt
FINISH_HASH := eco_vt.sha
else
FINISH_FROM := 5_2_route_fix
FINISH_HASH := route_fix.sha
endif
export FINISH_FROM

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

$(HASHES)/stitch.sha: $(HASHES)/global_place.sha FORCE
	$(call hash,$< flow/scan_stitch.tcl)

$(HASHES)/place.sha: $(HASHES)/stitch.sha FORCE
	$(call hash,$< flow/detail_place.tcl flow/report.tcl flow/picture.py)

$(HASHES)/cts.sha: $(HASHES)/place.sha FORCE
	$(call hash,$< flow/cts.tcl flow/clock_tree.tcl)

$(HASHES)/cts_shift.sha: $(HASHES)/cts.sha FORCE
	$(call hash,$< flow/cts_shift.tcl constraints/shift.sdc)

$(HASHES)/global_route.sha: $(HASHES)/cts_shift.sha FORCE
	$(call hash,$< flow/global_route.tcl)

# The route stage's hash also takes its iteration limit.
$(HASHES)/route.sha: $(HASHES)/global_route.sha FORCE
	@mkdir -p $(HASHES)
	@{ sha256sum $< flow/detail_route.tcl; echo "iterations $(ROUTE_ITERATIONS)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(HASHES)/route_fix.sha: $(HASHES)/route.sha FORCE
	@mkdir -p $(HASHES)
	@{ sha256sum $< flow/route_fix.tcl flow/route_fix_lib.tcl flow/route_attempts.sh flow/route_unreached.sh flow/restore_wires.py flow/eco_lib.tcl; \
	   echo "iterations $(ROUTE_FIX_ITERATIONS) attempts $(ROUTE_FIX_ATTEMPTS)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# The repair rounds' hashes also take their iteration and attempt limits.
$(HASHES)/eco.sha: $(HASHES)/route_fix.sha FORCE
	@mkdir -p $(HASHES)
	@{ sha256sum $< flow/eco_extract.tcl flow/eco.tcl flow/eco_lib.tcl flow/eco_clearance.tcl flow/rule_clearance.py \
	     flow/rule_patches.py flow/route_attempts.sh flow/route_unreached.sh flow/restore_wires.py; \
	   echo "iterations $(ECO_ITERATIONS) attempts $(ECO_ATTEMPTS)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(HASHES)/eco2.sha: $(HASHES)/eco.sha FORCE
	$(call hash,$<)

$(HASHES)/eco_shift.sha: $(HASHES)/eco2.sha FORCE
	$(call hash,$< flow/eco_shift.tcl flow/eco_reference.tcl constraints/shift.sdc)

$(HASHES)/eco_vt.sha: $(HASHES)/eco_shift.sha FORCE
	$(call hash,$< flow/eco_vt.tcl flow/eco_vt_shift.tcl flow/eco_reference.tcl flow/eco_extract.tcl)

# The finish stage takes the post-route repair's database, or with
# POST_ROUTE_REPAIR=0 the route-fix stage's. The choice is part of the
# finish stage's inputs.
$(HASHES)/finish.sha: $(HASHES)/$(FINISH_HASH) FORCE
	$(call hash,$< flow/finish.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# One stage: its script, its log, the lines that fail it, and optionally a
# thread count of its own. The kit's FF release of the RVT SIMPLE library
# lacks some arcs of the SS release, which OpenSTA reports as STA-1111 "not
# found" once the fast corner is loaded; those lines are not the SDC's and
# are passed over.
# Every stage appends its wall time and peak resident memory to
# logs/stages.time, for the runs table.
timed = /usr/bin/time -a -o $(FLOW_BUILD)/logs/stages.time -f "$(1) %e s %M KB"

define stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(call timed,$(2)) openroad -no_init -exit -threads $(or $(3),$(THREADS)) $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(2).log; false; }
	@! grep -v "STA-1111" $(FLOW_BUILD)/logs/$(2).log | \
	  grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)|unconstrained endpoint|no clock|combinational loop"
endef

$(SYNTH_NETLIST): $(HASHES)/synth.sha
	rm -rf $(ORFS_WORK)
	@mkdir -p $(FLOW_BUILD)/logs
	$(call timed,1_synth) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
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

$(FLOW_BUILD)/4_3_stitch.odb: $(HASHES)/stitch.sha | $(FLOW_BUILD)/4_2_global_place.odb
	$(call stage,flow/scan_stitch.tcl,4_3_stitch)

$(FLOW_BUILD)/4_place.odb: $(HASHES)/place.sha | $(FLOW_BUILD)/4_3_stitch.odb
	$(call stage,flow/detail_place.tcl,4_3_detail_place)
	FLOW_SDC=constraints/func.sdc $(OPENROAD) flow/report.tcl > $(FLOW_BUILD)/logs/4_4_report_func.log 2>&1
	FLOW_SDC=constraints/shift.sdc $(OPENROAD) flow/report.tcl > $(FLOW_BUILD)/logs/4_4_report_shift.log 2>&1
	klayout -zz -r flow/picture.py > $(FLOW_BUILD)/logs/4_5_picture.log 2>&1

$(FLOW_BUILD)/5_cts.odb: $(HASHES)/cts.sha | $(FLOW_BUILD)/4_place.odb
	$(call stage,flow/cts.tcl,5_cts)

# Shift-mode repair on the placement estimate, before the global route.
$(FLOW_BUILD)/5_cts_shift.odb: $(HASHES)/cts_shift.sha | $(FLOW_BUILD)/5_cts.odb
	$(call stage,flow/cts_shift.tcl,5_0_cts_shift)

$(FLOW_BUILD)/5_1_global_route.odb: $(HASHES)/global_route.sha | $(FLOW_BUILD)/5_cts_shift.odb
	$(call stage,flow/global_route.tcl,5_1_global_route)

$(FLOW_BUILD)/5_2_route.odb: $(HASHES)/route.sha | $(FLOW_BUILD)/5_1_global_route.odb
	$(call stage,flow/detail_route.tcl,5_2_detail_route,$(ROUTE_THREADS))

# The violations that the route left, cleared on its database.
# Each attempt that the router stops on a pin without an access point is
# followed by one that releases that pin's net too (route_attempts.sh).
# A wire that the router only cut short, away from the edits, then gets its
# route stage's shape back (restore_wires.py; run r33 lost the M6 segment
# of the ilkn_clk port net).
$(FLOW_BUILD)/5_2_route_fix.odb: $(HASHES)/route_fix.sha | $(FLOW_BUILD)/5_2_route.odb
	flow/route_attempts.sh $(ROUTE_FIX_ATTEMPTS) $(ROUTE_THREADS) $(FLOW_BUILD) 5_2_route_fix flow/route_fix.tcl \
	  $(FLOW_BUILD)/5_2_route.odb
	$(call timed,5_2_route_fix_restore) openroad -python -exit flow/restore_wires.py $(FLOW_BUILD)/5_2_route.odb $@ \
	  > $(FLOW_BUILD)/logs/5_2_route_fix_restore.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/5_2_route_fix_restore.log; false; }
	@! grep -v "STA-1111" $(FLOW_BUILD)/logs/5_2_route_fix.log | \
	  grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)|unconstrained endpoint|no clock|combinational loop"

# Post-route repair: two rounds of slew, setup and hold in functional
# mode, then hold in shift mode. Each round takes the parasitics of the
# database before it, extracted in a session of its own, and routes its own
# edits. In run r35 the shift round ran first, and the functional rounds'
# edits then took shift hold from +5.06 to -21.99 ps on an input port's
# path (flow corners), since they time the functional mode only; the shift
# round now comes last and adds hold delay alone.
eco_extract = ECO_DB=$(1) $(call timed,$(1)_extract) openroad -no_init -exit -threads $(THREADS) flow/eco_extract.tcl \
	  > $(FLOW_BUILD)/logs/$(1)_extract.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(1)_extract.log; false; }

# A repair round (script $(1)) reads the database $(2) and writes $(3).
# Before it, the nets that the clock trunk rule leaves closer to its wires
# than the LEF allows, and the port stubs under it, are listed
# (flow/rule_clearance.py) for the round to route again, and the rule's wide
# segments are added as patches (flow/rule_patches.py), so that the router
# sees their full width. The round routes its edits as the route-fix stage
# does, in attempts (route_attempts.sh). After it, the wires that its
# router only cut short on nets whose pins it did not change come back
# (restore_wires.py), and the rule's nets get their wires from $(2) back.
define eco_round
	$(call eco_extract,$(2))
	@mkdir -p $(FLOW_BUILD)/reports
	$(call timed,$(3)_clearance) openroad -python -exit flow/rule_clearance.py $(FLOW_BUILD)/$(2).odb \
	  $(FLOW_BUILD)/reports/$(3)_clearance.txt > $(FLOW_BUILD)/logs/$(3)_clearance.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/$(3)_clearance.log; false; }
	$(call timed,$(3)_patches) openroad -python -exit flow/rule_patches.py add $(FLOW_BUILD)/$(2).odb \
	  $(FLOW_BUILD)/$(3)_in.odb > $(FLOW_BUILD)/logs/$(3)_patches.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/$(3)_patches.log; false; }
	ECO_IN=$(2) ECO_OUT=$(3) flow/route_attempts.sh $(ECO_ATTEMPTS) $(ROUTE_THREADS) $(FLOW_BUILD) $(3) $(1) \
	  $(FLOW_BUILD)/$(2).odb
	$(call timed,$(3)_restore) openroad -python -exit flow/restore_wires.py $(FLOW_BUILD)/$(2).odb $(FLOW_BUILD)/$(3).odb \
	  > $(FLOW_BUILD)/logs/$(3)_restore.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(3)_restore.log; false; }
	$(call timed,$(3)_strip) openroad -python -exit flow/rule_patches.py strip $(FLOW_BUILD)/$(2).odb \
	  $(FLOW_BUILD)/$(3).odb >> $(FLOW_BUILD)/logs/$(3)_patches.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/$(3)_patches.log; false; }
	rm -f $(FLOW_BUILD)/$(3)_in.odb
	@! grep -v "STA-1111" $(FLOW_BUILD)/logs/$(3).log | \
	  grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)|unconstrained endpoint|no clock|combinational loop"
endef

# Two functional rounds: the second repairs, on extracted parasitics, what
# the first one's routes left (run r35: -164.5 ps to -84.4 ps to -34.2 ps
# of setup on the flow's corners).
$(FLOW_BUILD)/5_3_eco.odb: $(HASHES)/eco.sha | $(FLOW_BUILD)/5_2_route_fix.odb
	$(call eco_round,flow/eco.tcl,5_2_route_fix,5_3_eco)

$(FLOW_BUILD)/5_4_eco.odb: $(HASHES)/eco2.sha | $(FLOW_BUILD)/5_3_eco.odb
	$(call eco_round,flow/eco.tcl,5_3_eco,5_4_eco)

$(FLOW_BUILD)/5_5_eco_shift.odb: $(HASHES)/eco_shift.sha | $(FLOW_BUILD)/5_4_eco.odb
	$(call eco_round,flow/eco_shift.tcl,5_4_eco,5_5_eco_shift)

# Threshold swaps, in place, for what the last round's routes left of
# functional setup and slew, on the final parasitics (flow/eco_vt.tcl),
# then a shift-mode session that puts back the swapped cells on shift
# hold paths short of the shift round's margins (flow/eco_vt_shift.tcl).
$(FLOW_BUILD)/5_6_eco_vt.odb: export ECO_IN = 5_5_eco_shift
$(FLOW_BUILD)/5_6_eco_vt.odb: export ECO_OUT = 5_6_eco_vt
$(FLOW_BUILD)/5_6_eco_vt.odb: $(HASHES)/eco_vt.sha | $(FLOW_BUILD)/5_5_eco_shift.odb
	$(call eco_extract,5_5_eco_shift)
	$(call stage,flow/eco_vt.tcl,5_6_eco_vt)
	$(call stage,flow/eco_vt_shift.tcl,5_6_eco_vt_shift)

$(FLOW_BUILD)/6_final.odb: $(HASHES)/finish.sha | $(FLOW_BUILD)/$(FINISH_FROM).odb
	$(call stage,flow/finish.tcl,6_finish)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's layer table with this block's LEFs, named relative to the
# DEF's folder, since KLayout reads them from there. The RAMs have no
# layout in the kit and stream as empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach ram,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(ram).lef)
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mainsheet_idb -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/6_gds.log; false; }
	@! grep -E "ERROR|LEF Cell .* has no matching GDS" $(FLOW_BUILD)/logs/6_gds.log | grep -v "fakeram"

# The routed picture, drawn from the GDS.
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.gds
	klayout -zz -r flow/route_picture.py > $(FLOW_BUILD)/logs/6_picture.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/6_picture.log; false; }

# The picture of the macros and the units' placement, from the final
# database: each cell's unit comes from its name or its neighbours'.
$(FLOW_BUILD)/6_units.tsv: $(FLOW_BUILD)/6_final.odb flow/unit_map.py
	openroad -python -exit flow/unit_map.py $< $@ > $(FLOW_BUILD)/logs/6_units.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/6_units.log; false; }

$(FLOW_BUILD)/6_units.png: $(FLOW_BUILD)/6_units.tsv flow/unit_picture.py
	klayout -zz -rd tsv=$< -rd png=$@ -r flow/unit_picture.py >> $(FLOW_BUILD)/logs/6_units.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/6_units.log; false; }

.PHONY: synth floorplan pdn global-place stitch place cts cts-shift global-route route route-fix eco-shift eco-vt eco finish gds picture unit-picture check-floorplan ci-flow FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
global-place: $(FLOW_BUILD)/4_2_global_place.odb
stitch: $(FLOW_BUILD)/4_3_stitch.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
cts-shift: $(FLOW_BUILD)/5_cts_shift.odb
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_2_route.odb
route-fix: $(FLOW_BUILD)/5_2_route_fix.odb
eco: $(FLOW_BUILD)/5_4_eco.odb
eco-shift: $(FLOW_BUILD)/5_5_eco_shift.odb
eco-vt: $(FLOW_BUILD)/5_6_eco_vt.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
picture: $(FLOW_BUILD)/6_final.png
unit-picture: $(FLOW_BUILD)/6_units.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(FLOW_BUILD)/4_2_global_place.odb

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Synthesis through global placement and scan stitching, as CI runs it. The
# stages fail on an SDC name that matches nothing, an unconstrained endpoint
# or an unconnected supply, and the floorplan check fails on an illegal
# macro.
ci-flow: stitch check-floorplan

# ----------------------------------------------------------------------------
# Other parts of the project
# ----------------------------------------------------------------------------

include $(wildcard mk/*.mk)
