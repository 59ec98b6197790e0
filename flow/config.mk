# ============================================================================
# config.mk: ORFS synthesis settings for mainsheet_idb
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = mainsheet_idb
export DESIGN_NICKNAME    = mainsheet_idb

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros (black boxes in synthesis)
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ----------------------------------------------------------------------------
# Libraries and cells
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The platform bars every xp cell and would replace this list without
# override. The HB delay cells stay barred here, because ABC takes them as
# buffers, and the flow frees them for hold repair. DFFHQx4 and DFFLQx4 have
# no scan twin, and latches come only from the lockup step. DFFASRHQNx1 stays
# for the reset synchronisers. ICG stays barred for ABC and dfflibmap, and
# clockgate instantiates it by name.
override export DONT_USE_CELLS = *x1p*_ASAP7* \
                                 A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                                 O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* HB*_ASAP7* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* \
                                 SDF* ICG*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# At 1 GHz the stock adder map and the early ABC pass left paths short, so
# adders go through ABC's delay script with the rest of the logic.
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL    = 0

# Every RAM is a macro behind its wrapper and every other table is flops by
# design. Implicit inference also turned the W buffer's net array into a
# memory with an unclocked write port, which no pass maps.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# ASAP7 has no enable flop, so each one would cost a mux. The project's
# script gates every enable that loads at least this many flops. The rows of
# the tag, end-record and tail-count tables keep six or seven live bits after
# optimisation, so a minimum of 8 would leave them all on muxes.
export SYNTH_SCRIPT         = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4
