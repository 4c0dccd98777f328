# ============================================================================
# Makefile
# Top flow targets, synthesis to GDS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(PROJECT_ROOT)/build/keokuk_fg
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/keokuk_fg/config.mk \
       WORK_HOME=$(WORK_HOME) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts route final clean_synth clean_floorplan clean_place \
        clean_cts clean_route clean_finish clean partition_views floorplan_check

synth floorplan place cts route clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish:
	$(ORFS) $@

final:
	$(ORFS) finish

clean:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The ECO repairs 5_route.odb of the base variant into 5_4_eco.odb. Finish
# runs in a variant of its own whose 5_route is that result, so the base
# stages stay as they are. Ahead of finish, the grid via that leaves its M6
# strap is replaced (grid_vias.tcl), the scan_out port nets take their
# ports' names (port_nets.tcl), and hold misses that the ECO left on scan
# links are mended by a slower flavour of the launching register
# (vt_hold.tcl). Options go on the command line, for example
# make eco ECO_HOLD_MARGIN=20.
ECO_VARIANT  ?= eco
BASE_RESULTS  = $(WORK_HOME)/results/asap7/keokuk_fg/base
ECO_RESULTS   = $(WORK_HOME)/results/asap7/keokuk_fg/$(ECO_VARIANT)

ECO_FINAL     = $(ECO_RESULTS)/6_final.odb
ECO_INPUTS    = $(BASE_RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/common/eco.tcl \
                $(PROJECT_ROOT)/flow/keokuk_fg/eco_setup.tcl $(PROJECT_ROOT)/flow/keokuk_fg/grid_vias.tcl \
                $(PROJECT_ROOT)/flow/keokuk_fg/port_nets.tcl $(PROJECT_ROOT)/flow/keokuk_fg/vt_hold.tcl \
                $(PROJECT_ROOT)/flow/keokuk_fg/partition_clock.tcl $(PROJECT_ROOT)/flow/keokuk_fg/port_skew.tcl \
                $(PROJECT_ROOT)/flow/keokuk_fg/south_hop_slew.tcl \
                $(PROJECT_ROOT)/flow/keokuk_fg/port_budgets.tcl

# The base flow is brought up to date through routing first; the ECO then
# reruns only when its input database or one of its scripts is newer.
.PHONY: eco
eco:
	$(ORFS) route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(ECO_FINAL)

$(ECO_FINAL): $(ECO_INPUTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(BASE_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	GRID_VIAS_DB=$(ECO_RESULTS)/5_route.odb openroad -exit -no_splash -threads 1 \
	  $(PROJECT_ROOT)/flow/keokuk_fg/grid_vias.tcl
	PORT_NETS_DB=$(ECO_RESULTS)/5_route.odb openroad -exit -no_splash -threads 1 \
	  $(PROJECT_ROOT)/flow/keokuk_fg/port_nets.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/keokuk_fg/vt_hold.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt_hold
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# An ECO pass on a finished result (eco.tcl, then the grid vias, the port
# net names, the hold flavours and finish) runs at the flow's pinned thread
# count (8 up to run R8). Arguments: the results folder of the input, the
# variant of the pass, and its settings for eco.tcl.
#
# A slew pass, with the hop script alone ahead of repair and a target of
# 310 ps, gives a repeater to each hop that the previous pass's extraction
# put under its target and sign-off over the 320 ps limit (run R2:
# u_part5/bcast_data[155], 330.5 ps).
RESULTS_ROOT = $(WORK_HOME)/results/asap7/keokuk_fg

define eco_pass
	mkdir -p $(RESULTS_ROOT)/$(2)
	cp $(1)/6_final.odb $(RESULTS_ROOT)/$(2)/5_route.odb
	cp $(1)/5_route.sdc $(RESULTS_ROOT)/$(2)/5_route.sdc
	cp $(1)/scan_chains.txt $(RESULTS_ROOT)/$(2)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=$(2) run $(3) ECO_INPUT=5_route.odb ECO_OUTPUT=5_4_eco.odb \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS_ROOT)/$(2)/5_4_eco.odb $(RESULTS_ROOT)/$(2)/5_route.odb
	cp $(RESULTS_ROOT)/$(2)/5_4_eco.sdc $(RESULTS_ROOT)/$(2)/5_route.sdc
	GRID_VIAS_DB=$(RESULTS_ROOT)/$(2)/5_route.odb openroad -exit -no_splash -threads 1 \
	  $(PROJECT_ROOT)/flow/keokuk_fg/grid_vias.tcl
	PORT_NETS_DB=$(RESULTS_ROOT)/$(2)/5_route.odb openroad -exit -no_splash -threads 1 \
	  $(PROJECT_ROOT)/flow/keokuk_fg/port_nets.tcl
	$(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/keokuk_fg/vt_hold.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt_hold
	$(ORFS) FLOW_VARIANT=$(2) do-finish do-gds
endef

define slew_pass
	$(call eco_pass,$(1),$(2),ECO_PRE_REPAIR_TCL=$(PROJECT_ROOT)/flow/keokuk_fg/south_hop_slew.tcl HOP_SLEW_TARGET=310)
endef

# The second pass runs on the finished ECO result (variant eco_slew). In run
# R5 it left 2 pins over the limit (wire20918/A 346.6 ps); the third pass
# (variant eco_slew3) left 1 pin at 320.4 ps.
SLEW_VARIANT  ?= eco_slew
SLEW_RESULTS   = $(RESULTS_ROOT)/$(SLEW_VARIANT)
SLEW_FINAL     = $(SLEW_RESULTS)/6_final.odb
SLEW3_VARIANT ?= eco_slew3
SLEW3_RESULTS  = $(RESULTS_ROOT)/$(SLEW3_VARIANT)
SLEW3_FINAL    = $(SLEW3_RESULTS)/6_final.odb

.PHONY: eco_slew
eco_slew: eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FLAVOUR_FINAL)

$(SLEW_FINAL): $(ECO_FINAL)
	$(call slew_pass,$(ECO_RESULTS),$(SLEW_VARIANT))

$(SLEW3_FINAL): $(SLEW_FINAL)
	$(call slew_pass,$(SLEW_RESULTS),$(SLEW3_VARIANT))

# The corridor stage (variant eco_corridor) routes again the bus nets that
# leave the bus plan's corridors, as scripts/bus_plan.py finds them on the
# third pass's result, with the column channels and margins closed to them
# (bus_corridors.tcl, corridor_stage.tcl). In run R6 the plan was broken 30
# times, on 17 nets. The same pass trims the partitions' clock arrivals at
# SS (clock_trim.tcl) and repairs against the port budgets again.
CORRIDOR_VARIANT ?= eco_corridor
CORRIDOR_RESULTS  = $(RESULTS_ROOT)/$(CORRIDOR_VARIANT)
CORRIDOR_FINAL    = $(CORRIDOR_RESULTS)/6_final.odb
CORRIDOR_INPUTS   = $(SLEW3_FINAL) $(PROJECT_ROOT)/scripts/bus_plan.py \
                    $(PROJECT_ROOT)/flow/keokuk_fg/bus_corridors.tcl $(PROJECT_ROOT)/flow/keokuk_fg/corridor_stage.tcl \
                    $(PROJECT_ROOT)/flow/keokuk_fg/clock_trim.tcl

$(CORRIDOR_FINAL): $(CORRIDOR_INPUTS)
	mkdir -p $(CORRIDOR_RESULTS)
	rm -f $(CORRIDOR_RESULTS)/corridor_nets.txt
	openroad -python -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/bus_plan.py --no-slack \
	  --nets-out $(CORRIDOR_RESULTS)/corridor_nets.txt $(SLEW3_FINAL) >$(CORRIDOR_RESULTS)/bus_plan_input.txt || true
	test -f $(CORRIDOR_RESULTS)/corridor_nets.txt
	$(call eco_pass,$(SLEW3_RESULTS),$(CORRIDOR_VARIANT),ECO_PRE_REPAIR_TCL=$(PROJECT_ROOT)/flow/keokuk_fg/corridor_stage.tcl \
	  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/keokuk_fg/bus_corridors.tcl ECO_REPAIR_DESIGN=0 \
	  CORRIDOR_NETS=$(CORRIDOR_RESULTS)/corridor_nets.txt)

# The last stage swaps the driver of each net still over 318 ps at SS on
# the extracted wires to its SLVT twin, with no wire changed
# (slew_flavour.tcl), draws the top's port registers into the clock window
# at SS by flavour swaps of their leaf clock buffers (port_window.tcl),
# brings the paths left under the setup and hold targets up by flavour
# swaps of their data cells and registers, and the SLVT share back under its
# ceiling (margin_flavour.tcl), and writes the GDS again. Its result, in the
# variant eco_flavour, is the top that is signed off.
FLAVOUR_VARIANT ?= eco_flavour
FLAVOUR_RESULTS  = $(RESULTS_ROOT)/$(FLAVOUR_VARIANT)
FLAVOUR_FINAL    = $(FLAVOUR_RESULTS)/6_final.odb

$(FLAVOUR_FINAL): $(CORRIDOR_FINAL) $(PROJECT_ROOT)/flow/keokuk_fg/slew_flavour.tcl \
                  $(PROJECT_ROOT)/flow/keokuk_fg/port_window.tcl $(PROJECT_ROOT)/flow/keokuk_fg/port_registers.tcl \
                  $(PROJECT_ROOT)/flow/keokuk_fg/margin_flavour.tcl
	mkdir -p $(FLAVOUR_RESULTS)
	cp $(CORRIDOR_RESULTS)/6_final.odb $(FLAVOUR_RESULTS)/input.odb
	cp $(CORRIDOR_RESULTS)/5_route.sdc $(FLAVOUR_RESULTS)/5_route.sdc
	cp $(CORRIDOR_RESULTS)/scan_chains.txt $(FLAVOUR_RESULTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=$(FLAVOUR_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl \
	  ECO_EXTRACT="$(FLAVOUR_RESULTS)/input.odb $(FLAVOUR_RESULTS)/input.spef" RUN_LOG_NAME_STEM=5_6_extract
	$(ORFS) FLOW_VARIANT=$(FLAVOUR_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/keokuk_fg/slew_flavour.tcl \
	  SLEW_FLAVOUR_INPUT=$(FLAVOUR_RESULTS)/input.odb SLEW_FLAVOUR_SPEF=$(FLAVOUR_RESULTS)/input.spef \
	  SLEW_FLAVOUR_OUTPUT=$(FLAVOUR_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=5_6_slew_flavour
	$(ORFS) FLOW_VARIANT=$(FLAVOUR_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/keokuk_fg/port_window.tcl \
	  PORT_WINDOW_DB=$(FLAVOUR_RESULTS)/5_route.odb PORT_WINDOW_SPEF=$(FLAVOUR_RESULTS)/input.spef \
	  RUN_LOG_NAME_STEM=5_7_port_window
	$(ORFS) FLOW_VARIANT=$(FLAVOUR_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/keokuk_fg/margin_flavour.tcl \
	  MARGIN_FLAVOUR_DB=$(FLAVOUR_RESULTS)/5_route.odb MARGIN_FLAVOUR_SPEF=$(FLAVOUR_RESULTS)/input.spef \
	  RUN_LOG_NAME_STEM=5_8_margin_flavour
	$(ORFS) FLOW_VARIANT=$(FLAVOUR_VARIANT) do-finish do-gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are those of the flavour stage, the top that is signed off. One
# corner a session, each with the partition's view of that corner. The
# netlist and parasitics here are what flat timing and the bus-plan check read.
FINAL_DIR      := $(WORK_HOME)/final
FINAL_RESULTS  := $(FLAVOUR_RESULTS)
PARTITION_LIB   = $(or $(PARTITION_VIEWS),$(PROJECT_ROOT)/build/bank_partition/views)/bank_partition
VIEW_RUN        = $(ORFS) FLOW_VARIANT=$(FLAVOUR_VARIANT) run VIEWS_DIR=$(FINAL_DIR)

.PHONY: views
views: eco_slew
	mkdir -p $(FINAL_DIR)
	$(VIEW_RUN) VIEW_CORNER=SS VIEW_LIBS_SS=$(PARTITION_LIB)_slow.lib \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_SS
	$(VIEW_RUN) VIEW_CORNER=TT VIEW_LIBS_TT=$(PARTITION_LIB)_typical.lib \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_TT
	$(VIEW_RUN) VIEW_CORNER=FF VIEW_LIBS_FF=$(PARTITION_LIB)_fast.lib \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_FF
	$(VIEW_RUN) VIEW_MODE=func VIEW_LIBS_TT=$(PARTITION_LIB)_typical.lib \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_func
	$(VIEW_RUN) VIEW_MODE=shift VIEW_LIBS_TT=$(PARTITION_LIB)_typical.lib \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_shift
	$(VIEW_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/scan_trace.tcl RUN_LOG_NAME_STEM=7_scan_trace
	cp $(FINAL_RESULTS)/6_final.v   $(FINAL_DIR)/keokuk_fg.v
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_DIR)/keokuk_fg.gds

floorplan_check: place
	openroad -python -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  $(WORK_HOME)/results/asap7/keokuk_fg/$(or $(FLOW_VARIANT),base)/3_place.odb \
	  --config $(PROJECT_ROOT)/flow/keokuk_fg/config.mk --scan

# ----------------------------------------------------------------------------
# Partition stand-in views
# ----------------------------------------------------------------------------

# Until the partition hands off its own views, an abstract and one Liberty
# view per corner are derived from its database at PARTITION_STAGE. Each
# corner is written in a session of its own, because with both loaded the
# fast view takes the slow clock-to-output. The copied SDC drops
# set_driving_cell, which write_timing_model would add into every arc.
PARTITION_WORK  ?= $(PROJECT_ROOT)/build/bank_partition
PARTITION_STAGE ?= 3_place
VIEWS            = $(WORK_HOME)/partition_views
VIEW_RESULTS     = $(VIEWS)/results/asap7/bank_partition/base
PART_RESULTS     = $(PARTITION_WORK)/results/asap7/bank_partition/base

PARTITION_ORFS = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bank_partition/config.mk \
                 WORK_HOME=$(VIEWS) DONT_USE_CELLS='$(DONT_USE)' \
                 ABSTRACT_SOURCE=$(PARTITION_STAGE)

partition_views:
	mkdir -p $(VIEW_RESULTS)
	cp $(PART_RESULTS)/$(PARTITION_STAGE).odb $(VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(PART_RESULTS)/$(PARTITION_STAGE).sdc > $(VIEW_RESULTS)/$(PARTITION_STAGE).sdc
	$(PARTITION_ORFS) CORNERS=slow do-generate_abstract
	$(PARTITION_ORFS) CORNERS=fast do-generate_abstract
	cp $(VIEW_RESULTS)/bank_partition.lef $(VIEW_RESULTS)/bank_partition_slow.lib \
	   $(VIEW_RESULTS)/bank_partition_fast.lib $(VIEWS)/
