# Checks that CI runs on every landing ('make ci'), beside the flow targets

SIGNOFF_OUT ?= build/signoff
UNIT_BENCHES := eqs_port eqs_gcl eqs_time eqs_filter

.PHONY: ci function xcheck unit selftest selftest-clock signoff-early

CI_FLOW_OUT ?= build/ci

# The flow part places quickly (PLACE_QUICK) in a folder of its own; its checks do not
# depend on timing quality, which the full flow ('make place') reports.
ci: function xcheck unit
	$(MAKE) --no-print-directory views-test views-selftest VIEWS_UNDER_TEST=views FLOW_OUT=$(CI_FLOW_OUT)
	PLACE_QUICK=1 $(MAKE) --no-print-directory FLOW_OUT=$(CI_FLOW_OUT) EARLY_OUT=$(SIGNOFF_OUT)/early ci-flow early check selftest

# Bench, coverage, mutants and the design's description, by the sign-off command
function:
	python3 scripts/write_design_json.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Four-state simulation in Icarus
xcheck:
	scripts/xcheck.sh

unit:
	@for bench in $(UNIT_BENCHES); do scripts/run_unit.sh $$bench || exit 1; done

# Each own check fails on a deliberately bad input
selftest: $(FLOW_OUT)/3_3_place.odb
	! scripts/xcheck.sh rtl/eqs_pkg.sv tests/selftest/eqs_undriven.sv
	! FLOW_DIR=$(FLOW_OUT) CHECK_SETTINGS=tests/selftest/broken_settings.tcl \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(LOGS)/selftest_floorplan.log 2>&1
	grep -q "^FAIL" $(LOGS)/selftest_floorplan.log
	! FLOW_DIR=$(FLOW_OUT) CHECK_SETTINGS=tests/selftest/start_settings.tcl \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(LOGS)/selftest_start.log 2>&1
	grep -q "^FAIL settings start at 60" $(LOGS)/selftest_start.log
	grep -q "^FAIL utilization over the L at the start is 4" $(LOGS)/selftest_start.log
	! FLOW_DIR=$(FLOW_OUT) CHECK_MODE=shift CHECK_SDC=tests/selftest/shift_case.sdc \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/ci_checks.tcl > $(LOGS)/selftest_shift_case.log 2>&1
	grep -q "^ci: FAIL check_setup is not clean" $(LOGS)/selftest_shift_case.log
	FLOW_DIR=$(FLOW_OUT) $(OPENROAD) -exit -no_init -threads 2 tests/selftest/netlist_break.tcl > $(LOGS)/selftest_netlist_break.log 2>&1
	! scripts/scan_shift.sh build/scan/selftest/broken.odb > $(LOGS)/selftest_scan_shift.log 2>&1
	grep -q "^FAIL chain 3:" $(LOGS)/selftest_scan_shift.log
	grep -q "^FAIL chain 6:" $(LOGS)/selftest_scan_shift.log
	! scripts/xcheck_netlist.sh build/scan/selftest/broken.odb > $(LOGS)/selftest_xcheck_netlist.log 2>&1
	grep -q "drop_valid x" build/scan/scan-selftest-broken/xcheck/run.log
	@echo "selftest: every own check failed on its bad input"

# The clock checks need a built tree, which CI does not reach: 'make signoff' runs this.
selftest-clock: $(FLOW_OUT)/4_2_cts_repair.odb
	mkdir -p $(FLOW_OUT)/selftest $(LOGS)
	! FLOW_DIR=$(FLOW_OUT) CHECK_DB=$< CHECK_LIMITS=tests/selftest/tight_clock_limits.tcl \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/clock_checks.tcl > $(LOGS)/selftest_clock_limits.log 2>&1
	grep -q "^FAIL SLVT share" $(LOGS)/selftest_clock_limits.log
	grep -q "^FAIL SS time bus" $(LOGS)/selftest_clock_limits.log
	grep -q "^FAIL FF time bus" $(LOGS)/selftest_clock_limits.log
	CHECK_DB=$< BROKEN_DB=$(FLOW_OUT)/selftest/cut_enable.odb $(OPENROAD) -exit -no_init tests/selftest/cut_enable.tcl \
	  > $(LOGS)/selftest_cut_enable.log 2>&1
	! FLOW_DIR=$(FLOW_OUT) CHECK_DB=$(FLOW_OUT)/selftest/cut_enable.odb CHECK_CORNER=SS \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/clock_checks.tcl > $(LOGS)/selftest_clock_enable.log 2>&1
	grep -q "^FAIL SS enable port3: .*no setup path into ENA" $(LOGS)/selftest_clock_enable.log
	! FLOW_DIR=$(FLOW_OUT) TRUNK_DB=4_2_cts_repair.odb TRUNK_SPEF_DIR=$(FLOW_OUT)/selftest/no_parasitics \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/trunk_report.tcl > $(LOGS)/selftest_trunk_spef.log 2>&1
	grep -q "no parasitics .*SS.spef" $(LOGS)/selftest_trunk_spef.log
	@echo "selftest-clock: the clock checks failed on their bad inputs"
