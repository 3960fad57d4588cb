# Hand-off views of the final database ('make views'), each a stage of its own
# To build them from a final database copied in from elsewhere, without its flow stages:
#   make views FLOW_OUT=DIR -o DIR/results/6_final.odb

VIEWS := $(FLOW_OUT)/views
VIEW_DB := $(FLOW_OUT)/results/6_final.odb
VIEW_CORNERS := SS TT FF
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/parasitics/$(corner).spef)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/eqs_func_$(corner).lib)
VIEW_OPEN := flow/open.tcl flow/settings.tcl

# The small text views are committed under views/ ('make views-update' copies them there)
COMMITTED_VIEWS := eqs.lef eqs_func_SS.lib eqs_func_TT.lib eqs_func_FF.lib eqs_func.sdc eqs_shift.sdc eqs_trunk.txt

run_view = mkdir -p $(LOGS) $(VIEWS) && env FLOW_DIR=$(FLOW_OUT) $(3) /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt \
  $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) 2>&1 | tee $(LOGS)/$(1).log

.PHONY: views views-update views-test views-selftest

views: $(VIEWS)/eqs.odb $(VIEWS)/eqs.gds $(VIEWS)/eqs.lef $(VIEWS)/eqs.v $(VIEWS)/eqs_physical.v $(VIEW_SPEF) \
       $(VIEWS)/eqs_func.sdc $(VIEWS)/eqs_shift.sdc $(VIEW_LIBERTY) $(VIEWS)/eqs_trunk.txt

# Database and GDS
$(eval $(call stamp,views_db,$(VIEW_DB)))
$(VIEWS)/eqs.odb: $(STAMPS)/views_db.sha
	mkdir -p $(@D)
	cp $(VIEW_DB) $@

$(eval $(call stamp,views_gds,$(FLOW_OUT)/results/6_final.gds))
$(VIEWS)/eqs.gds: $(STAMPS)/views_gds.sha
	mkdir -p $(@D)
	cp $(FLOW_OUT)/results/6_final.gds $@

# Abstract
$(eval $(call stamp,views_lef,$(VIEW_DB) flow/views_lef.tcl flow/settings.tcl))
$(VIEWS)/eqs.lef: $(STAMPS)/views_lef.sha
	$(call run_view,views_lef,flow/views_lef.tcl)

# Netlists
$(eval $(call stamp,views_netlist,$(VIEW_DB) flow/views_netlist.tcl $(VIEW_OPEN)))
$(VIEWS)/eqs.v $(VIEWS)/eqs_physical.v &: $(STAMPS)/views_netlist.sha
	$(call run_view,views_netlist,flow/views_netlist.tcl)

# Parasitics
$(eval $(call stamp,views_spef,$(VIEW_DB) flow/views_spef.tcl flow/settings.tcl))
$(VIEW_SPEF) &: $(STAMPS)/views_spef.sha
	$(call run_view,views_spef,flow/views_spef.tcl)

# Constraints of both modes, and the func mode's for the timing models
$(eval $(call stamp,views_sdc_func,$(VIEW_DB) $(VIEW_SPEF) flow/views_sdc.tcl $(STAGE_COMMON)))
$(VIEWS)/eqs_func.sdc $(VIEWS)/eqs_func_model.sdc &: $(STAMPS)/views_sdc_func.sha
	$(call run_view,views_sdc_func,flow/views_sdc.tcl,VIEW_MODE=func)

$(eval $(call stamp,views_sdc_shift,$(VIEW_DB) $(VIEW_SPEF) flow/views_sdc.tcl constraints/shift.sdc $(STAGE_COMMON)))
$(VIEWS)/eqs_shift.sdc: $(STAMPS)/views_sdc_shift.sha
	$(call run_view,views_sdc_shift,flow/views_sdc.tcl,VIEW_MODE=shift)

# Timing models, one corner a session
$(eval $(call stamp,views_liberty_SS,$(VIEW_DB) $(VIEWS)/parasitics/SS.spef $(VIEWS)/eqs_func_model.sdc flow/views_liberty.tcl $(VIEW_OPEN)))
$(VIEWS)/eqs_func_SS.lib: $(STAMPS)/views_liberty_SS.sha
	$(call run_view,views_liberty_SS,flow/views_liberty.tcl,VIEW_CORNER=SS)

$(eval $(call stamp,views_liberty_TT,$(VIEW_DB) $(VIEWS)/parasitics/TT.spef $(VIEWS)/eqs_func_model.sdc flow/views_liberty.tcl $(VIEW_OPEN)))
$(VIEWS)/eqs_func_TT.lib: $(STAMPS)/views_liberty_TT.sha
	$(call run_view,views_liberty_TT,flow/views_liberty.tcl,VIEW_CORNER=TT)

$(eval $(call stamp,views_liberty_FF,$(VIEW_DB) $(VIEWS)/parasitics/FF.spef $(VIEWS)/eqs_func_model.sdc flow/views_liberty.tcl $(VIEW_OPEN)))
$(VIEWS)/eqs_func_FF.lib: $(STAMPS)/views_liberty_FF.sha
	$(call run_view,views_liberty_FF,flow/views_liberty.tcl,VIEW_CORNER=FF)

# Trunk report at SS and FF
$(eval $(call stamp,views_trunk,$(VIEW_DB) $(VIEWS)/parasitics/SS.spef $(VIEWS)/parasitics/FF.spef flow/views_trunk.tcl \
  scripts/trunk_report.tcl $(STAGE_COMMON)))
$(VIEWS)/eqs_trunk.txt: $(STAMPS)/views_trunk.sha
	$(call run_view,views_trunk,flow/views_trunk.tcl)

views-update: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	cp $^ views/

# Read-back test: the LEF and each Liberty model in a small top, one path through each interface.
# VIEWS_UNDER_TEST=views tests the committed copies.
VIEWS_UNDER_TEST ?= $(VIEWS)
VIEWS_TEST_OUT := $(FLOW_OUT)/views_test

define views_test_run
  env VIEW_LEF=$(1) VIEW_LIB=$(2) VIEW_CORNER=$(3) $(OPENROAD) -exit -no_init -threads 1 tests/views/views_test.tcl
endef

views-test: $(VIEWS_UNDER_TEST)/eqs.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_UNDER_TEST)/eqs_func_$(corner).lib)
	mkdir -p $(VIEWS_TEST_OUT)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call views_test_run,$<,$(VIEWS_UNDER_TEST)/eqs_func_$$corner.lib,$$corner) \
	    2>&1 | tee $(VIEWS_TEST_OUT)/$$corner.log || status=1; \
	done; \
	echo "views-test: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# The read-back test fails on views with a pin removed and on an abstract that obstructs the notch
SELFTEST_VIEWS := $(VIEWS_TEST_OUT)/selftest
break_view = env VIEW_IN=$(1) VIEW_OUT=$(SELFTEST_VIEWS)/$(2) $(3) $(OPENROAD) -exit -no_init tests/views/break_view.tcl \
  > $(SELFTEST_VIEWS)/$(2).log 2>&1

views-selftest: $(VIEWS_UNDER_TEST)/eqs.lef $(VIEWS_UNDER_TEST)/eqs_func_SS.lib
	mkdir -p $(SELFTEST_VIEWS)
	$(call break_view,$<,no_desc_valid.lef,DROP_PIN=desc_valid)
	$(call break_view,$(VIEWS_UNDER_TEST)/eqs_func_SS.lib,no_cfg_req.lib,DROP_PIN=cfg_req)
	$(call break_view,$<,notch_obstructed.lef,OBSTRUCT_NOTCH=1)
	! $(call views_test_run,$(SELFTEST_VIEWS)/no_desc_valid.lef,$(VIEWS_UNDER_TEST)/eqs_func_SS.lib,SS) \
	  > $(SELFTEST_VIEWS)/no_desc_valid.log 2>&1
	grep -q "^FAIL LEF: no pin desc_valid" $(SELFTEST_VIEWS)/no_desc_valid.log
	grep -q "^FAIL desc in setup: no path" $(SELFTEST_VIEWS)/no_desc_valid.log
	! $(call views_test_run,$<,$(SELFTEST_VIEWS)/no_cfg_req.lib,SS) > $(SELFTEST_VIEWS)/no_cfg_req.log 2>&1
	grep -q "^FAIL Liberty: no pin cfg_req" $(SELFTEST_VIEWS)/no_cfg_req.log
	grep -q "^FAIL cfg in setup: no path" $(SELFTEST_VIEWS)/no_cfg_req.log
	! $(call views_test_run,$(SELFTEST_VIEWS)/notch_obstructed.lef,$(VIEWS_UNDER_TEST)/eqs_func_SS.lib,SS) \
	  > $(SELFTEST_VIEWS)/notch_obstructed.log 2>&1
	grep -q "^FAIL LEF: M3 obstruction .* in the notch" $(SELFTEST_VIEWS)/notch_obstructed.log
	@echo "views-selftest: the read-back test failed on each bad view"

# Route test: a top ties every signal pin of the LEF to its own port on the die edge the pin
# faces and routes them all. It takes about 4 minutes on two threads.
ROUTE_TEST_OUT := $(VIEWS_TEST_OUT)/route
ROUTE_THREADS := 2
route_top_run = env VIEW_LEF=$(1) ROUTE_OUT=$(2) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) tests/views/route_top.tcl

.PHONY: views-route views-route-selftest

views-route: $(VIEWS_UNDER_TEST)/eqs.lef
	mkdir -p $(ROUTE_TEST_OUT)
	/usr/bin/time -f "views-route %e s %M kB" -o $(ROUTE_TEST_OUT)/time.txt \
	  $(call route_top_run,$<,$(ROUTE_TEST_OUT)) 2>&1 | tee $(ROUTE_TEST_OUT)/route_top.log
	cat $(ROUTE_TEST_OUT)/time.txt
	grep -q "^route_top: PASS" $(ROUTE_TEST_OUT)/route_top.log

# The route test fails on a pin moved 1 um into the block, under the obstruction, and on a pin
# moved half a track off the grid
ROUTE_SELFTEST := $(ROUTE_TEST_OUT)/selftest
move_pin = env VIEW_IN=$(1) VIEW_OUT=$(ROUTE_SELFTEST)/$(2).lef MOVE_PIN='$(3)' MOVE_BY='$(4)' \
  $(OPENROAD) -exit -no_init tests/views/move_pin.tcl > $(ROUTE_SELFTEST)/$(2)_lef.log 2>&1

views-route-selftest: $(VIEWS_UNDER_TEST)/eqs.lef
	mkdir -p $(ROUTE_SELFTEST)
	$(call move_pin,$<,buried_pin,ptp_time[20],0 -1.0)
	$(call move_pin,$<,off_track_pin,desc_data[10],0 0.024)
	! $(call route_top_run,$(ROUTE_SELFTEST)/buried_pin.lef,$(ROUTE_SELFTEST)/buried_pin) \
	  > $(ROUTE_SELFTEST)/buried_pin.log 2>&1
	grep -qF "FAIL pin access: no access point for u_eqs/ptp_time[20]" $(ROUTE_SELFTEST)/buried_pin.log
	! $(call route_top_run,$(ROUTE_SELFTEST)/off_track_pin.lef,$(ROUTE_SELFTEST)/off_track_pin) \
	  > $(ROUTE_SELFTEST)/off_track_pin.log 2>&1
	grep -qF "FAIL placement: Couldn't align pin u_eqs/desc_data[10]" $(ROUTE_SELFTEST)/off_track_pin.log
	@echo "views-route-selftest: the route test failed on each bad abstract"
