# eqs: synthesis and the physical flow through placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

FLOW_OUT ?= build/flow
THREADS  ?= 8
RTL_LIST ?= rtl/files.f
SIGNOFF_CONFIG ?= signoff/eqs.toml
OPENROAD ?= openroad

RTL_FILES := $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST) 2>/dev/null)
STAMPS := $(FLOW_OUT)/stamps
LOGS   := $(FLOW_OUT)/logs
STAGE_COMMON := flow/open.tcl flow/settings.tcl constraints/func.sdc constraints/clocks.sdc \
                constraints/derates.sdc constraints/ports.sdc constraints/scan.sdc constraints/crossings.sdc

# A stage reruns only when the content of its inputs changes: each stamp holds their hashes
# and is rewritten only when they differ.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

run_stage = mkdir -p $(LOGS) && FLOW_DIR=$(FLOW_OUT) /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

.PHONY: all synth floorplan place ci-flow early check cts route eco final gds FORCE
all: place check

# Synthesis (ORFS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_OUT)/orfs RTL_LIST=$(CURDIR)/$(RTL_LIST) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
ORFS_RESULTS = $(FLOW_OUT)/orfs/results/asap7/eqs/base

# Top-level parameters and the clock-gate threshold; empty keeps the RTL's and config's defaults
SHAPED_CLASSES ?=
CLOCK_GATE_MIN_FLOPS ?=
SYNTH_PARAMS := $(FLOW_OUT)/synth_params.txt
$(SYNTH_PARAMS): FORCE
	@mkdir -p $(@D)
	@echo "SHAPED_CLASSES=$(SHAPED_CLASSES) CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
ORFS += $(if $(SHAPED_CLASSES),SHAPED_CLASSES=$(SHAPED_CLASSES)) \
  $(if $(CLOCK_GATE_MIN_FLOPS),CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS))

$(eval $(call stamp,synth,$(RTL_LIST) $(RTL_FILES) $(SYNTH_PARAMS) flow/config.mk flow/synth.tcl flow/synth_keep.tcl))
$(FLOW_OUT)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	/usr/bin/time -f "synth %e s %M kB" -a -o $(LOGS)/times.txt $(ORFS) do-yosys-canonicalize do-yosys 2>&1 | tee $(LOGS)/synth.log
	mkdir -p $(FLOW_OUT)/results
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $@ $(FLOW_OUT)/results/1_synth.v
	$(call run_stage,synth_report)

synth: $(FLOW_OUT)/1_synth.v

# Floorplan stages
$(eval $(call stamp,floorplan,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan)

$(eval $(call stamp,pins,$(FLOW_OUT)/2_1_floorplan.odb flow/pins.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/2_2_pins.odb: $(STAMPS)/pins.sha
	$(call run_stage,pins)

$(eval $(call stamp,macros,$(FLOW_OUT)/2_2_pins.odb flow/macros.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/2_3_macros.odb: $(STAMPS)/macros.sha
	$(call run_stage,macros)

$(eval $(call stamp,pdn,$(FLOW_OUT)/2_3_macros.odb flow/pdn.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/2_4_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,pdn)

$(eval $(call stamp,scan_swap,$(FLOW_OUT)/2_4_pdn.odb flow/scan_swap.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/2_5_scan.odb: $(STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap)

floorplan: $(FLOW_OUT)/2_5_scan.odb

# Placement stages
$(eval $(call stamp,place,$(FLOW_OUT)/2_5_scan.odb flow/place.tcl flow/scan_enable_tree.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/3_1_gpl.odb: $(STAMPS)/place.sha
	$(call run_stage,place)

$(eval $(call stamp,scan_stitch,$(FLOW_OUT)/3_1_gpl.odb flow/scan_stitch.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/3_2_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch)

$(eval $(call stamp,legalize,$(FLOW_OUT)/3_2_stitch.odb flow/legalize.tcl flow/port_buffers.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/3_3_place.odb: $(STAMPS)/legalize.sha
	$(call run_stage,legalize)

place: $(FLOW_OUT)/3_3_place.odb

# Clock trunk and trees, then repair at SS and FF on the built tree
$(eval $(call stamp,cts,$(FLOW_OUT)/3_3_place.odb flow/cts.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/4_1_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts)

$(eval $(call stamp,cts_repair,$(FLOW_OUT)/4_1_cts.odb flow/cts_repair.tcl flow/scan_enable_tree.tcl flow/report.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/4_2_cts_repair.odb: $(STAMPS)/cts_repair.sha
	$(call run_stage,cts_repair)

cts: $(FLOW_OUT)/4_2_cts_repair.odb

# Routing
$(eval $(call stamp,global_route,$(FLOW_OUT)/4_2_cts_repair.odb flow/global_route.tcl flow/report.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(call run_stage,global_route)

$(eval $(call stamp,detail_route,$(FLOW_OUT)/5_1_grt.odb flow/detail_route.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/5_2_route.odb: $(STAMPS)/detail_route.sha
	$(call run_stage,detail_route)

route: $(FLOW_OUT)/5_2_route.odb

# Timing ECO on the routed database (flavour swaps only)
$(eval $(call stamp,eco,$(FLOW_OUT)/5_2_route.odb flow/eco.tcl flow/parasitics.tcl flow/extract.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,eco)

# ECO with new cells on the routed database: delay cells for hold, slew repair, port buffers,
# and the touched nets routed again
$(eval $(call stamp,eco_route,$(FLOW_OUT)/5_3_eco.odb flow/eco_route.tcl flow/eco_route_detail.tcl flow/port_buffers.tcl flow/parasitics.tcl flow/extract.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/5_4_eco_route.odb: $(STAMPS)/eco_route.sha
	$(call run_stage,eco_route)

# Flavour swaps on the ECO route's wires (no wire moves)
$(eval $(call stamp,eco_final,$(FLOW_OUT)/5_4_eco_route.odb flow/eco_final.tcl flow/eco.tcl flow/parasitics.tcl flow/extract.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/5_5_eco_final.odb: $(STAMPS)/eco_final.sha
	$(call run_stage,eco_final)

eco: $(FLOW_OUT)/5_5_eco_final.odb

# Final database and GDS. The SRAMs have no layout, so the merge leaves them as empty cells.
$(eval $(call stamp,final,$(FLOW_OUT)/5_5_eco_final.odb flow/final.tcl flow/report.tcl flow/parasitics.tcl $(STAGE_COMMON)))
$(FLOW_OUT)/results/6_final.odb: $(STAMPS)/final.sha
	$(call run_stage,final)

$(FLOW_OUT)/results/6_final.gds: $(FLOW_OUT)/results/6_final.odb
	mkdir -p $(ORFS_RESULTS) $(FLOW_OUT)/orfs/logs/asap7/eqs/base
	cp $(FLOW_OUT)/results/6_final.def $(ORFS_RESULTS)/6_final.def
	/usr/bin/time -f "gds %e s %M kB" -a -o $(LOGS)/times.txt $(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds 2>&1 | tee $(LOGS)/gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

final: $(FLOW_OUT)/results/6_final.odb
gds: $(FLOW_OUT)/results/6_final.gds

# CI: the flow through global placement and stitching, held to its constraints, macros and supplies
$(eval $(call stamp,ci_checks,$(FLOW_OUT)/3_2_stitch.odb flow/ci_checks.tcl constraints/shift.sdc $(STAGE_COMMON)))
$(FLOW_OUT)/ci/passed: $(STAMPS)/ci_checks.sha
	rm -f $@
	export CHECK_MODE=func && $(call run_stage,ci_checks)
	mv $(LOGS)/ci_checks.log $(LOGS)/ci_checks_func.log
	export CHECK_MODE=shift && $(call run_stage,ci_checks)
	mv $(LOGS)/ci_checks.log $(LOGS)/ci_checks_shift.log
	touch $@

ci-flow: $(FLOW_OUT)/ci/passed

# signoff's early checks on the placed, stitched database
EARLY_OUT ?= build/signoff-early
early: $(FLOW_OUT)/3_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_OUT) --early $(FLOW_OUT)/3_2_stitch.odb --out $(EARLY_OUT)

# Floorplan and scan targets on the placed database
check: $(FLOW_OUT)/3_3_place.odb
	mkdir -p $(LOGS) && FLOW_DIR=$(FLOW_OUT) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

include mk/ci.mk
include mk/views.mk


# Sign-off of the final database, then our own checks for what sign-off does not measure.
# Every part runs, and the target fails if any of them fails. Outside CI: hours.
SIGNOFF_FULL_OUT ?= build/signoff/full
# --record writes the run's figures to runs/signoff.csv (commit it afterwards). A release
# (--release) compares its figures with that record, and signoff refuses the two together,
# but only once the flow has run: stop at once instead of after hours of stages.
SIGNOFF_ARGS ?=
ifneq ($(and $(filter --record,$(SIGNOFF_ARGS)),$(filter --release,$(SIGNOFF_ARGS))),)
$(error SIGNOFF_ARGS has --record and --release: signoff refuses them together (a release compares with the record); record in a run of its own)
endif
FINAL_DB := $(FLOW_OUT)/results/6_final.odb
.PHONY: signoff own-checks
signoff: $(FLOW_OUT)/results/6_final.gds views
	mkdir -p $(LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_OUT) --out $(SIGNOFF_FULL_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-test || status=1; \
	$(MAKE) --no-print-directory selftest-clock || status=1; \
	exit $$status

own-checks: $(FLOW_OUT)/results/6_final.odb
	mkdir -p $(LOGS)
	status=0; \
	spef=$$(ls $(SIGNOFF_FULL_OUT)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	scripts/scan_shift.sh $(FINAL_DB) 2>&1 | tee $(LOGS)/scan_shift.log || status=1; \
	scripts/xcheck_netlist.sh $(FINAL_DB) 2>&1 | tee $(LOGS)/xcheck_netlist.log || status=1; \
	FLOW_DIR=$(FLOW_OUT) TRUNK_DB=results/6_final.odb TRUNK_SPEF_DIR=$(SIGNOFF_FULL_OUT)/parasitics \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/trunk_report.tcl \
	  2>&1 | tee $(LOGS)/trunk_report.log || status=1; \
	env FLOW_DIR=$(FLOW_OUT) CHECK_DB=$(FINAL_DB) $${spef:+CHECK_SPEF=$$spef} $(OPENROAD) -exit -no_init -threads 2 \
	  scripts/clock_checks.tcl 2>&1 | tee $(LOGS)/clock_checks.log || status=1; \
	FLOW_DIR=$(FLOW_OUT) CHECK_DB=$(FINAL_DB) $(OPENROAD) -exit -no_init -threads 4 scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan_final.log || status=1; \
	scripts/xcheck.sh 2>&1 | tee $(LOGS)/xcheck.log || status=1; \
	echo "own checks: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL )"; \
	exit $$status
