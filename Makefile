# ============================================================================
# Makefile
# Builds, checks and sign-off of Keokuk-FG
# ============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
JOBS    ?= 8
SIGNOFF ?= signoff

PARTITION_RESULTS = build/bank_partition/results/asap7/bank_partition/base
TOP_RESULTS       = build/keokuk_fg/results/asap7/keokuk_fg/base
TOP_ECO_RESULTS   = build/keokuk_fg/results/asap7/keokuk_fg/eco_flavour
EARLY_VIEWS       = $(ROOT)/build/bank_partition/early_views

.PHONY: check cases fourstate cdc function partition_place top_synth top_place \
        early views partition_signoff partition_checks top_signoff top_checks flat signoff stamps_restore stamps_record clean

# ----------------------------------------------------------------------------
# CI: the checks that every landing runs
# ----------------------------------------------------------------------------

check: stamps_restore
	scripts/run_checks.sh \
	  "tools=scripts/check_tools.sh" \
	  "lock=$(SIGNOFF) lock" \
	  "top_function=$(SIGNOFF) run signoff/keokuk_fg.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/keokuk_fg" \
	  "partition_function=$(SIGNOFF) run signoff/bank_partition.toml --only lock,design,bench,mutants -j $(JOBS) --out build/ci/bank_partition" \
	  "fourstate=tests/fourstate/run.sh" \
	  "cdc=tests/cdc/run.sh" \
	  "scan_sync_rule=python3 tests/scan/sync_rule_test.py" \
	  "partition_gp=$(MAKE) -C flow/bank_partition gp_checks" \
	  "partition_early=$(SIGNOFF) run signoff/bank_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/ci/bank_partition.early" \
	  "floorplan=openroad -python -no_init -exit scripts/check_floorplan.py $(PARTITION_RESULTS)/3_3_place_gp.odb --config flow/bank_partition/config.mk --util-min 50 --util-max 62 --scan" \
	  "partition_views=$(MAKE) -C flow/bank_partition early_views" \
	  "top_synth=$(MAKE) -C flow/keokuk_fg synth PARTITION_VIEWS=$(EARLY_VIEWS)" \
	  "top_early=$(SIGNOFF) run signoff/keokuk_fg.toml --early $(TOP_RESULTS)/1_2_yosys.v -D partition=build/bank_partition/early_views -j $(JOBS) --out build/ci/keokuk_fg.early"
	$(MAKE) stamps_record

# ----------------------------------------------------------------------------
# Generated test inputs and own simulations
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

fourstate:
	tests/fourstate/run.sh

cdc:
	tests/cdc/run.sh

function:
	$(SIGNOFF) run signoff/keokuk_fg.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/function/keokuk_fg
	$(SIGNOFF) run signoff/bank_partition.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/function/bank_partition

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

partition_place: stamps_restore
	$(MAKE) -C flow/bank_partition place_report

top_synth: stamps_restore
	$(MAKE) -C flow/keokuk_fg synth

top_place: partition_place
	$(MAKE) -C flow/keokuk_fg partition_views
	$(MAKE) -C flow/keokuk_fg place

# ----------------------------------------------------------------------------
# Sign-off: every level to GDS, the signoff command and the own scripts
# ----------------------------------------------------------------------------

PARTITION_VIEWS = build/bank_partition/views

# Hand-off views of both levels: GDS, abstract, Liberty and SPEF by corner,
# netlist, SDC by mode
views: stamps_restore
	$(MAKE) -C flow/bank_partition views
	$(MAKE) -C flow/keokuk_fg views

partition_signoff: stamps_restore
	$(MAKE) -C flow/bank_partition views
	$(MAKE) partition_checks

partition_checks:
	scripts/run_checks.sh \
	  "partition_signoff=$(SIGNOFF) run signoff/bank_partition.toml -j $(JOBS) --out build/signoff/bank_partition" \
	  "partition_scan_shift=python3 scripts/scan_shift_sim.py $(PARTITION_VIEWS)/bank_partition.v $(PARTITION_VIEWS)/bank_partition_scan_chains.txt --tie rst_n=1" \
	  "partition_slvt=openroad -python -no_init -exit scripts/slvt_share.py $(PARTITION_RESULTS)/6_final.odb" \
	  "partition_floorplan=openroad -python -no_init -exit scripts/check_floorplan.py $(PARTITION_RESULTS)/6_final.odb --config flow/bank_partition/config.mk --util-min 55.5 --util-max 57 --scan" \
	  "partition_wire_density=openroad -python -no_init -exit scripts/wire_density.py $(PARTITION_RESULTS)/3_place.odb --png build/checks/partition_wire_density.png"; \
	status=$$?; $(MAKE) stamps_record; exit $$status

# Flat timing of both levels, on the final top's netlist and parasitics
TOP_FINAL = build/keokuk_fg/final

flat:
	scripts/flat_timing.sh --top-netlist $(TOP_FINAL)/keokuk_fg.v \
	  --top-spef-ss $(TOP_FINAL)/keokuk_fg_SS.spef --top-spef-ff $(TOP_FINAL)/keokuk_fg_FF.spef \
	  --partition-views $(PARTITION_VIEWS) --out build/flat --jobs 4

# The top, on the partition's hand-off views and its sign-off report. The
# shift simulation first checks that the stages of every synchronizer wrapper
# are plain flops on no chain.
SCAN_SYNC_MODULES := $(shell sed -n 's/^export SCAN_SYNC_MODULES *= *//p' flow/common/settings.mk)
TOP_SCAN_SYNC     = --synthesis $(TOP_RESULTS)/1_2_yosys.v $(addprefix --sync-module ,$(SCAN_SYNC_MODULES))
TOP_SCAN_BLOCKS = $(foreach index,0 1 2 3 4 5 6 7,--block u_part$(index):$(shell echo $$(($(index) * 4))):$(PARTITION_VIEWS)/bank_partition_scan_chains.txt)

top_signoff: stamps_restore
	$(MAKE) -C flow/keokuk_fg views
	$(MAKE) top_checks

# The top's sign-off run and the own checks run side by side: the sign-off
# run (about 40 minutes, most of it DRC) reads none of their results. The
# input stamps are recorded whatever the checks give, since the build is
# valid either way (run R6 ended on a failed check and left them unrecorded).
TOP_OWN_CHECKS = \
	  "top_flat=$(MAKE) flat" \
	  "top_bus_plan=openroad -python -no_init -no_splash -exit scripts/bus_plan.py --flat build/flat $(TOP_ECO_RESULTS)/6_final.odb" \
	  "top_scan_shift=python3 scripts/scan_shift_sim.py $(TOP_FINAL)/keokuk_fg.v $(TOP_FINAL)/keokuk_fg_scan_chains.txt $(TOP_SCAN_SYNC) --netlist $(PARTITION_VIEWS)/bank_partition.v $(TOP_SCAN_BLOCKS) --clock clk --clock ring_clk --enable scan_en --enable scan_mode --tie rst_n=1 --tie ring_rst_n=1 --work build/scan_sim/top_final" \
	  "top_slvt=openroad -python -no_init -exit scripts/slvt_share.py $(TOP_ECO_RESULTS)/6_final.odb" \
	  "top_floorplan=openroad -python -no_init -exit scripts/check_floorplan.py $(TOP_ECO_RESULTS)/6_final.odb --config flow/keokuk_fg/config.mk --scan" \
	  "top_wire_density=openroad -python -no_init -exit scripts/wire_density.py $(TOP_RESULTS)/3_place.odb --png build/checks/top_wire_density.png"

top_checks:
	mkdir -p build/logs
	scripts/run_checks.sh $(TOP_OWN_CHECKS) >build/logs/top_own_checks.log 2>&1 & own=$$!; \
	scripts/run_checks.sh "top_signoff=$(SIGNOFF) run signoff/keokuk_fg.toml -j $(JOBS) --out build/signoff/keokuk_fg"; \
	signoff=$$?; wait $$own; checks=$$?; \
	cat build/logs/top_own_checks.log; \
	echo "top sign-off: exit $$signoff; top own checks: exit $$checks"; \
	$(MAKE) stamps_record; \
	test $$signoff -eq 0 && test $$checks -eq 0

# The partition's checks run while the top is built on its views; the top's
# checks start once both have ended, since 'levels' reads the partition's
# report. The partition's views are written only when their inputs change
# (flow/bank_partition/Makefile), so a later make does not start the top
# again from synthesis.
signoff: stamps_restore
	$(MAKE) -C flow/bank_partition views
	mkdir -p build/logs
	$(MAKE) partition_checks >build/logs/partition_checks.log 2>&1 & partition=$$!; \
	$(MAKE) -C flow/keokuk_fg views; views=$$?; \
	wait $$partition; part=$$?; \
	cat build/logs/partition_checks.log; \
	echo "partition checks: exit $$part; keokuk_fg views: exit $$views"; \
	test $$views -eq 0 || exit 1; \
	$(MAKE) top_checks; top=$$?; \
	echo "partition checks: exit $$part; top checks: exit $$top"; \
	test $$part -eq 0 && test $$top -eq 0

early:
	$(SIGNOFF) run signoff/bank_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(JOBS) --out build/early/bank_partition
	$(SIGNOFF) run signoff/keokuk_fg.toml --early $(TOP_RESULTS)/3_place.odb -j $(JOBS) --out build/early/keokuk_fg

# ----------------------------------------------------------------------------
# Reruns follow content, not dates
# ----------------------------------------------------------------------------

stamps_restore:
	python3 scripts/input_stamps.py restore

stamps_record:
	python3 scripts/input_stamps.py record

clean:
	rm -rf build/*
