# ============================================================================
# config.mk
# ORFS configuration of the bank partition
# ============================================================================

export DESIGN_NAME = bank_partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

PARTITION_FLOW   = $(PROJECT_ROOT)/flow/bank_partition
COMMON_FLOW      = $(PROJECT_ROOT)/flow/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/bank_partition
# Threads, pinned, since a run repeats exactly only at a fixed count. At 12
# the flow from an empty build to sign-off fits in one working session;
# detailed routing took most of the top's time at 6.
export NUM_CORES = 12

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fg_pkg.sv \
                       $(PROJECT_ROOT)/rtl/fg_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/fg_sram.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/bp_*.sv)) \
                       $(PROJECT_ROOT)/rtl/bank_partition.sv
export SDC_FILE               = $(PROJECT_ROOT)/constraints/bank_partition.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width is 79 x 1.728 um and height 13 x 8.64 um, so that every routing pitch
# and the site repeat at the partition's edges and copies land on track. The
# core stops one row short of the south and north edges, where the cell rails
# would stick out of the die, while the SRAMs stand flush with the edges.
export DIE_AREA           = 0 0 136.512 112.32
export CORE_AREA          = 0 0.27 136.512 112.05
export MAX_ROUTING_LAYER  = M6
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

export PDN_TCL      = $(PARTITION_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_FLOW)/pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(PARTITION_FLOW)/port_registers.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/post_detail_place.tcl

# Chains are stitched once the cells have their places and before they are
# legalized, so that repair sees the scan wires.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_BAND_WIDTH       = 2.0
export SCAN_BUFFER           = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair waits for the POST_CTS hook, which reads the SDC again once the
# tree is built. The SRAMs need 50 ps of hold at every corner, and the
# margin covers the difference between this level's timing and the flat
# timing of the top.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(COMMON_FLOW)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl
export REPAIR_SDC_FILE        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/post_global_route.tcl

# ----------------------------------------------------------------------------
# Reruns
# ----------------------------------------------------------------------------

# ORFS tracks its own inputs only. These make a change to a hook or to the
# settings rerun the flow from the stage that reads it.
PARTITION_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(PARTITION_RESULTS)/clock_period.txt:      $(PROJECT_ROOT)/constraints/bank_partition.func.sdc
$(PARTITION_RESULTS)/2_1_floorplan.odb:     $(POST_FLOORPLAN_TCL) $(PARTITION_FLOW)/config.mk \
                                            $(COMMON_FLOW)/settings.mk
$(PARTITION_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(PARTITION_RESULTS)/3_3_place_gp.odb:      $(PRE_GLOBAL_PLACE_TCL)
$(PARTITION_RESULTS)/3_5_place_dp.odb:      $(POST_DETAIL_PLACE_TCL) $(COMMON_FLOW)/slvt_limit.tcl
$(PARTITION_RESULTS)/3_3_place_gp.odb:      $(POST_GLOBAL_PLACE_TCL)
$(PARTITION_RESULTS)/4_1_cts.odb:           $(PRE_CTS_TCL) $(POST_CTS_TCL) $(COMMON_FLOW)/slvt_limit.tcl
$(PARTITION_RESULTS)/5_1_grt.odb:           $(POST_GLOBAL_ROUTE_TCL) $(COMMON_FLOW)/slvt_limit.tcl
