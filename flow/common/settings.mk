# ============================================================================
# settings.mk
# ORFS settings shared by both levels
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PLATFORM      = asap7
export FLOW_VARIANT ?= base

# DFFHQx4 has no scan twin, so it must be barred from synthesis. The platform
# overwrites DONT_USE_CELLS, so it is given on make's command line.
ifeq ($(filter DFFHQx4%,$(DONT_USE_CELLS)),)
  $(error DONT_USE_CELLS must name DFFHQx4_ASAP7_75t_* on the command line)
endif

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock full and half adders map slowly at the slow corner, so adders go
# to ABC, whose delay script maps the rest. Multipliers are Booth encoded,
# because the partition's 12 x 12 weight product built as an array missed
# 943 ps by 68 ps after placement.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc -booth
export ABC_AREA                = 0
export ADDER_MAP_FILE          =

# Synchronizer wrappers: the stages of each instance stay plain flops, off
# the scan chains (scan_swap.tcl), at every level.
export SCAN_SYNC_MODULES = fg_bit_sync fg_reset_sync

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
