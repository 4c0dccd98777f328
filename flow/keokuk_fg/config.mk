# ============================================================================
# config.mk
# ORFS configuration of the keokuk_fg top level
# ============================================================================

export DESIGN_NAME = keokuk_fg
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

TOP_FLOW         = $(PROJECT_ROOT)/flow/keokuk_fg
COMMON_FLOW      = $(PROJECT_ROOT)/flow/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/keokuk_fg
# Threads, pinned, since a run repeats exactly only at a fixed count. At 12
# the flow from an empty build to sign-off fits in one working session;
# detailed routing took most of the top's time at 6.
export NUM_CORES = 12

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition is a hardened block that the top reads as LEF and Liberty,
# by default from the partition's hand-off. Before that exists, stand-in
# views derived from its placed database serve instead:
# make partition_views place PARTITION_VIEWS=$(WORK_HOME)/partition_views
PARTITION_VIEWS       ?= $(PROJECT_ROOT)/build/bank_partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/bank_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/bank_partition_slow.lib
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/bank_partition.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/bank_partition_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/bank_partition_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fg_pkg.sv \
                       $(filter-out %/fg_pkg.sv %/fg_sram.sv, $(sort $(wildcard $(PROJECT_ROOT)/rtl/fg_*.sv))) \
                       $(PROJECT_ROOT)/rtl/keokuk_fg.sv
export SDC_FILE               = $(PROJECT_ROOT)/constraints/keokuk_fg.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# For the partition outline of 136.512 x 112.32 um, columns step by
# 145.152 um (84 x 1.728 um), which leaves 8.64 um channels and keeps every
# copy on the partition's own track repeat. Rows step by 120.42 um on the
# 0.27 um row grid, an 8.10 um channel. The die adds a 5.184 um margin east
# and west, 5.13 um south and the 50.22 um strip north. The core is inset by
# 1.08 um, whole sites and rows.
export DIE_AREA  = 0 0 582.336 288.09
export CORE_AREA = 1.08 1.08 581.256 287.01

export STRIP_HEIGHT      = 50.0
export PARTITION_MARGIN  = 5.0
export PARTITION_CHANNEL = 8.0
export COLUMN_GRID       = 1.728

# Both stages of every synchronizer stay plain flops, off the scan chains:
# scan_swap.tcl keeps each flop under an instance of SCAN_SYNC_MODULES
# (settings.mk), which hierarchical synthesis keeps as a module of its own.
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/partition_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/blockages.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The partition abstract blocks M1 to M6, so M7 is the only top layer over
# it. M8 and M9 carry power only.
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# Stations of the long buses named in STATION_ANCHORS are held at their
# places in the strip through global placement (station_anchor.tcl). With
# the middle station alone held (run T08), setup after the tree missed by
# 61.1 ps at SS, on pair sums that the placer had drawn 250 um from their
# column stations; with all five held (run T09) it met by 15.7 ps. The
# grid-load pin registers (pins) are held below their pins.
# The top's own chains are stitched once the cells have their places and
# before they are legalized, so that repair sees the scan wires.
export STATION_ANCHORS       = launch middle pair0 pair1 final reset pins
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/station_anchor.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair waits for the POST_CTS hook, which balances the partitions against
# the top's registers and reads the SDC again once the tree is built. The
# hold margin is in ps and covers the difference between the partition's
# view and flat timing.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export REPAIR_SDC_FILE        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15

# Repair margins against the routed wires. In run T05 the routed top missed
# setup by 16.4 ps at SS and 518 pins exceeded the 320 ps slew limit, where
# repair on the global route's estimate had left none, so repair after the
# tree and after global route aims 15 ps and 20% inside the limits.
export SETUP_SLACK_MARGIN     = 15
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW)/detail_route_layers.tcl

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The ECO on the routed database (make eco) repairs slew, setup and hold on
# extracted wires. Its margins cover the difference between repair, which
# sees the new nets unrouted, and the extraction after routing.
export ECO_PRE_REPAIR_TCL = $(TOP_FLOW)/eco_setup.tcl
# A hold margin of 20 ps put 1,170 endpoints of the routed top under repair
# in run T06, for about 1,190 buffers, where hold at FF already stood at
# +7.5 ps before the ECO. With 5 ps, routing the hold buffers of run T11
# took 12.6 ps more than repair expected and left 13 paths at -7.6 ps at
# FF, so it aims at 15 ps.
export ECO_SETUP_MARGIN   = 10
export ECO_HOLD_MARGIN    = 15

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl

# ----------------------------------------------------------------------------
# Reruns
# ----------------------------------------------------------------------------

# ORFS tracks its own inputs only. These make a change to a hook or to the
# settings rerun the flow from the stage that reads it.
TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
TOP_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(TOP_RESULTS)/clock_period.txt:          $(wildcard $(PROJECT_ROOT)/constraints/keokuk_fg.*.sdc)
$(TOP_RESULTS)/2_1_floorplan.odb:         $(POST_FLOORPLAN_TCL) $(TOP_FLOW)/pin_place.tcl \
                                          $(COMMON_FLOW)/scan_swap.tcl $(TOP_FLOW)/config.mk \
                                          $(COMMON_FLOW)/settings.mk
$(TOP_RESULTS)/2_2_floorplan_macro.odb:   $(POST_MACRO_PLACE_TCL)
$(TOP_RESULTS)/3_3_place_gp.odb:          $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
$(TOP_RESULTS)/3_3_place_gp.odb:          $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
                                          $(TOP_FLOW)/scan_stitch.tcl
$(TOP_RESULTS)/3_5_place_dp.odb:          $(POST_DETAIL_PLACE_TCL)
$(TOP_RESULTS)/4_1_cts.odb:               $(PRE_CTS_TCL) $(POST_CTS_TCL) $(COMMON_FLOW)/slvt_limit.tcl \
                                          $(TOP_FLOW)/partition_clock.tcl
$(TOP_RESULTS)/5_1_grt.odb:               $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(TOP_RESULTS)/5_2_route.odb:             $(PRE_DETAIL_ROUTE_TCL)
$(TOP_LOGS)/6_report.log:                 $(PRE_FINAL_REPORT_TCL)
