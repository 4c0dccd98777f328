# ============================================================================
# Makefile
# Partition flow targets, synthesis to hand-off views
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(PROJECT_ROOT)/build/bank_partition
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bank_partition/config.mk \
       WORK_HOME=$(WORK_HOME) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place place_report cts route final views clean \
        clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish

synth floorplan place cts route clean_synth clean_floorplan clean_place clean_cts clean_route:
	$(ORFS) $@

final:
	$(ORFS) finish

clean_finish:
	$(ORFS) clean_finish

place_report: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/place_report.tcl \
	        RUN_LOG_NAME_STEM=3_place_report

# Global placement, then the CI checks on its database
.PHONY: gp_checks
gp_checks:
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/gp_checks.tcl \
	        RUN_LOG_NAME_STEM=3_gp_checks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing views and parasitics are written one corner a session. They are
# written again only when the routed partition or a script or constraint
# that they read has changed: the top's flow reads them, and views written
# anew with the same content made the top's next make start again from
# synthesis (run R6). The GDS, copied last, stands for the whole set. The
# flow's GDS is left out of the inputs, since ORFS merges it again at every
# make: it follows from 6_final.odb.
VIEWS_DIR := $(WORK_HOME)/views
RESULTS   := $(WORK_HOME)/results/asap7/bank_partition/base
VIEW_RUN   = $(ORFS) run VIEWS_DIR=$(VIEWS_DIR)
VIEWS_LAST := $(VIEWS_DIR)/bank_partition.gds
VIEWS_INPUTS = $(RESULTS)/6_final.odb \
               $(PROJECT_ROOT)/flow/bank_partition/config.mk \
               $(wildcard $(PROJECT_ROOT)/constraints/bank_partition.*.sdc) \
               $(PROJECT_ROOT)/flow/common/write_views.tcl $(PROJECT_ROOT)/flow/common/write_mode_sdc.tcl \
               $(PROJECT_ROOT)/flow/common/scan_trace.tcl

# ORFS writes the GDS again at every make (with a new date in its header),
# and the top's sign-off check 'levels' wants the partition's GDS to be the
# one that the partition's own sign-off judged. The GDS view is therefore
# copied at every make; the top's stages read no date of it. Run R8 copied
# it only with the other views and failed 'levels'.
views: final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(VIEWS_LAST)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/bank_partition.gds

$(VIEWS_LAST): $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_RUN) VIEW_CORNER=SS RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_SS
	$(VIEW_RUN) VIEW_CORNER=TT RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_TT
	$(VIEW_RUN) VIEW_CORNER=FF RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=7_views_FF
	$(VIEW_RUN) VIEW_MODE=func RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_func
	$(VIEW_RUN) VIEW_MODE=shift RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_shift
	$(VIEW_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/scan_trace.tcl RUN_LOG_NAME_STEM=7_scan_trace
	cp $(RESULTS)/6_final.v   $(VIEWS_DIR)/bank_partition.v
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/bank_partition.gds

# Views of the global placement, for the top's early checks in CI
EARLY_VIEWS := $(WORK_HOME)/early_views

.PHONY: early_views
early_views:
	mkdir -p $(EARLY_VIEWS)
	for corner in SS TT FF; do \
	  $(ORFS) run VIEWS_DIR=$(EARLY_VIEWS) VIEW_STAGE=3_3_place_gp VIEW_CORNER=$$corner \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=3_early_views_$$corner || exit 1; \
	done

clean:
	$(ORFS) clean_all
