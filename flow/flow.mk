# Flow targets: OpenROAD-flow-scripts on flow/config.mk, built under build/flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route finish check-placed check-placed-ci clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# Fill, final report and GDS
finish:
	$(ORFS) finish

check-placed: place
	$(PYTHON_EXE) flow/scripts/check_placed.py $(FLOW_RESULTS)/3_place.odb

# Floorplan and scan check on the global placement that CI builds, and the check's own test on a flipped macro
check-placed-ci:
	$(PYTHON_EXE) flow/scripts/check_placed.py $(FLOW_RESULTS)/3_3_place_gp.odb
	$(PYTHON_EXE) flow/tests/check_placed_flipped.py $(FLOW_RESULTS)/3_3_place_gp.odb

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Slow-corner timing of the placed design in one mode: make timing-placed TIMING_MODE=hr
TIMING_MODE ?= hr
TIMING_STAGE ?= 3_place
.PHONY: timing-placed
timing-placed:
	mkdir -p $(FLOW_WORK)/reports
	TIMING_DB=$(FLOW_RESULTS)/$(TIMING_STAGE).odb TIMING_MODE=$(TIMING_MODE) FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SLOW_LIB_FILES="$$($(ORFS) --silent print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  openroad -no_init -threads 8 -exit flow/scripts/report_timing.tcl \
	  > $(FLOW_WORK)/reports/timing_placed_$(TIMING_MODE).txt
	grep -A2 "^tns\|^wns\|^worst slack" $(FLOW_WORK)/reports/timing_placed_$(TIMING_MODE).txt

# Setup repair at placement, so that placed timing is judged as the later stages will see it
.PHONY: place-repair
place-repair:
	PLACE_DB=$(FLOW_RESULTS)/3_place.odb REPAIRED_DB=$(FLOW_RESULTS)/3_6_place_repaired.odb FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SLOW_LIB_FILES="$$($(ORFS) --silent print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  DONT_USE_CELLS="$$($(ORFS) --silent print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	  openroad -no_init -threads 8 -exit flow/scripts/place_repair.tcl \
	  > $(FLOW_WORK)/place_repair.log 2>&1
	tail -n 12 $(FLOW_WORK)/place_repair.log

# IR-drop feed points where the assumed SoC TopMetal2 straps cross the block's TopMetal1 straps
.PHONY: power-sources
power-sources:
	$(PYTHON_EXE) flow/scripts/power_sources.py $(FLOW_RESULTS)/6_final.odb --output signoff/purcell_edp_power.toml

# Scan shift simulation through every chain of the final netlist, and its runs on broken netlists
.PHONY: scan-test
scan-test:
	$(MAKE) -C tests/scan -j3 all NETLIST=$(FLOW_RESULTS)/6_final.v

# The whole build and sign-off from committed files: layout, sign-off's extraction, the hand-off views (which the
# full run compares with views/), then every sign-off group and, beside it, the project's own checks on the same
# database, and beside both the release 1.4 ECO on that layout with its own sign-off and own checks
# (eco/signoff.mk). Every step runs; the target fails if any failed.
SIGNOFF_RUN = signoff run signoff/purcell_edp.toml -D variant=$(FLOW_VARIANT) -j 8
.PHONY: signoff signoff-run signoff-prepare signoff-full own-checks
signoff:
	$(MAKE) layout
	status=0; $(MAKE) signoff-prepare || status=1; \
	  $(MAKE) -k -j3 --output-sync=target signoff-full own-checks eco-signoff || status=1; exit $$status

signoff-run:
	$(MAKE) signoff-prepare
	$(MAKE) signoff-full

signoff-prepare:
	$(SIGNOFF_RUN) --only parasitics --out build/signoff/extract
	$(MAKE) -j2 handoff

signoff-full:
	$(SIGNOFF_RUN) --out build/signoff/full > build/signoff/full.txt 2>&1; tail -n 40 build/signoff/full.txt
	grep -q '^SIGNOFF PASS' build/signoff/full.txt

own-checks:
	status=0; \
	for target in clock-report clock-report-test utilization utilization-test scan-test handoff-check handoff-check-test mode-switch-timed \
	              mode-switch-timed-bad reset-timing reset-timing-test antenna-strict antenna-strict-test; do \
	  $(MAKE) $$target > build/own_$$target.log 2>&1 && echo "PASS  $$target" || { echo "FAIL  $$target (build/own_$$target.log)"; status=1; }; \
	done; \
	$(MAKE) -C tests/fourstate run bad > build/own_fourstate.log 2>&1 && echo "PASS  fourstate" || { echo "FAIL  fourstate"; status=1; }; \
	$(PYTHON_EXE) flow/scripts/check_placed.py $(FLOW_RESULTS)/3_place.odb > build/own_floorplan.log 2>&1 && echo "PASS  floorplan" || { echo "FAIL  floorplan"; status=1; }; \
	exit $$status
include flow/clock.mk

# Repair after the tree, one corner and one mode a pass: shift and hr hold, then setup in every mode, then shift hold again
ORFS_VALUE = $$($(ORFS) --silent print-$(1) | sed 's/^$(1): //')
CTS_REPAIR = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HOLD_SLACK_MARGIN=0.08 \
             DONT_USE_CELLS="$(call ORFS_VALUE,DONT_USE_CELLS)" \
             openroad -no_init -threads 8 -exit flow/scripts/cts_repair.tcl
.PHONY: cts-repair
cts-repair: $(FLOW_RESULTS)/4_2_cts_repaired.odb

$(FLOW_RESULTS)/4_2_cts_repaired.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/scripts/cts_repair.tcl
	mkdir -p $(FLOW_WORK)/logs
	cp $< $(FLOW_RESULTS)/4_2_pass0.odb
	set -e; pass=0; \
	for step in "fast shift hold" "slow shift hold" "fast flow hold" "slow flow setup" "slow lr setup" "slow shift setup" "fast shift hold"; do \
	  set -- $$step; next=$$((pass + 1)); \
	  IN_DB=$(FLOW_RESULTS)/4_2_pass$$pass.odb OUT_DB=$(FLOW_RESULTS)/4_2_pass$$next.odb CORNER=$$1 REPAIR=$$3 \
	  SDC=$(CURDIR)/flow/sdc/purcell_edp_$$2.sdc \
	  LIB_FILES_CORNER="$$(if [ $$1 = slow ]; then echo $(call ORFS_VALUE,SLOW_LIB_FILES); else echo $(call ORFS_VALUE,FAST_LIB_FILES); fi)" \
	  $(CTS_REPAIR) > $(FLOW_WORK)/logs/4_2_pass$$next.log 2>&1; \
	  grep "^cts_repair\|^worst slack\|^tns" $(FLOW_WORK)/logs/4_2_pass$$next.log; \
	  pass=$$next; \
	done; \
	cp $(FLOW_RESULTS)/4_2_pass$$pass.odb $@
	cp $@ $(FLOW_RESULTS)/4_cts.odb

# Antenna diodes at the SRAMs before global routing (flow/scripts/macro_diodes.tcl): one beside each SRAM input and
# beside each cell input that an SRAM output drives, legalized with every other cell held
MACRO_DIODES = FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
               openroad -no_init -threads 8 -exit flow/scripts/macro_diodes.tcl
.PHONY: macro-diodes
macro-diodes: $(FLOW_RESULTS)/4_3_macro_diodes.odb

$(FLOW_RESULTS)/4_3_macro_diodes.odb: $(FLOW_RESULTS)/4_2_cts_repaired.odb flow/scripts/macro_diodes.tcl
	IN_DB=$< OUT_DB=$@ $(MACRO_DIODES) > $(FLOW_WORK)/logs/4_3_macro_diodes.log 2>&1
	grep "^macro_diodes" $(FLOW_WORK)/logs/4_3_macro_diodes.log
	cp $@ $(FLOW_RESULTS)/4_cts.odb

# Repair on the routed design, one corner and one mode a pass, then the changed nets routed again: slew and
# capacitance, hold, setup, setup again on the global routes of the nets that the setup passes made, and hold.
# The repair_design pass disconnects the antenna diodes while it runs: with them, the resizer counted them as fanout
# and split the reset tree's nets with buf_1 buffers, and recovery in hr fell from +0.38 to -2.03 ns after the
# routing (trial eco-1 on route-4's database).
ROUTE_REPAIR = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HOLD_SLACK_MARGIN=$(ROUTE_HOLD_MARGIN) \
               SETUP_SLACK_MARGIN=$(ROUTE_SETUP_MARGIN) SLEW_MARGIN=25 CAP_MARGIN=25 \
               DONT_USE_CELLS="$(call ORFS_VALUE,DONT_USE_CELLS)" \
               MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 openroad -no_init -threads 8 -exit flow/scripts/route_repair.tcl
# Hold slack with sign-off's fast extraction was up to 0.053 ns below that with the platform's rules (route-1, 3,593
# endpoints within 0.5 ns), so the routed repair keeps 0.06 ns
ROUTE_HOLD_MARGIN ?= 0.06
# Every signal net is routed again after each round, which moved setup slack by up to 0.13 ns on paths that the
# passes had met (trial eco-1 on route-4's database), so the setup passes repair to 0.15 ns
ROUTE_SETUP_MARGIN ?= 0.15
.PHONY: route-repair
route-repair: $(FLOW_RESULTS)/5_2_route_trim.odb

# One round: the passes on IN ($(1)), each on an extraction of its input made in a session of its own, then the
# changed nets routed again into OUT ($(2)), the other nets kept; $(3) names the round.
define ROUTE_REPAIR_ROUND
	cp $(1) $(FLOW_RESULTS)/5_2_$(3)_pass0.odb
	rm -f $(FLOW_RESULTS)/5_2_$(3)_touched.txt
	touch $(FLOW_RESULTS)/5_2_$(3)_touched.txt
	set -e; pass=0; \
	for step in "slow flow design" "slow flow hold" "slow shift hold" "fast flow hold" "fast shift hold" "slow flow setup" \
	            "slow lr setup" "slow shift setup" "slow flow setup" "fast flow hold"; do \
	  set -- $$step; next=$$((pass + 1)); \
	  IN_DB=$(FLOW_RESULTS)/5_2_$(3)_pass$$pass.odb CORNER=$$1 REPAIR=$$3 SPEF=$(FLOW_RESULTS)/5_2_$(3)_pass$$next.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -threads 8 -exit flow/scripts/route_extract.tcl \
	  > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_$(3)_extract$$next.log 2>&1; \
	  IN_DB=$(FLOW_RESULTS)/5_2_$(3)_pass$$pass.odb OUT_DB=$(FLOW_RESULTS)/5_2_$(3)_pass$$next.odb CORNER=$$1 \
	  SPEF=$(FLOW_RESULTS)/5_2_$(3)_pass$$next.spef \
	  REPAIR=$$3 SDC=$(CURDIR)/flow/sdc/purcell_edp_$$2.sdc TOUCHED=$(FLOW_RESULTS)/5_2_$(3)_touched.txt \
	  LIB_FILES_CORNER="$$(if [ $$1 = slow ]; then echo $(call ORFS_VALUE,SLOW_LIB_FILES); else echo $(call ORFS_VALUE,FAST_LIB_FILES); fi)" \
	  $(ROUTE_REPAIR) > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_$(3)_pass$$next.log 2>&1; \
	  grep "^route_repair\|^worst slack\|^tns" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_$(3)_pass$$next.log; \
	  pass=$$next; \
	done; \
	IN_DB=$(FLOW_RESULTS)/5_2_$(3)_pass$$pass.odb OUT_DB=$(2) TOUCHED=$(FLOW_RESULTS)/5_2_$(3)_touched.txt \
	  GUIDE_DB=$(1) FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DETAILED_ROUTE_END_ITERATION=20 \
	  REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT) \
	  openroad -no_init -threads 8 -exit flow/scripts/route_repair_route.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_$(3)_route.log 2>&1
	grep "^route_repair_route\|Number of violations" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_$(3)_route.log | tail -3
endef

# Two rounds: the routing after the first moves long nets, whose new loads the second round sizes for (route-3)
$(FLOW_RESULTS)/5_2_round1.odb: flow/scripts/route_repair.tcl flow/scripts/route_repair_route.tcl flow/scripts/route_extract.tcl
	test -f $(FLOW_RESULTS)/5_2_route.odb
	mkdir -p $(FLOW_WORK)/logs $(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT)
	test -f $(FLOW_RESULTS)/5_2_route_unrepaired.odb || cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_unrepaired.odb
	$(call ROUTE_REPAIR_ROUND,$(FLOW_RESULTS)/5_2_route_unrepaired.odb,$@,round1)

$(FLOW_RESULTS)/5_2_round2.odb: $(FLOW_RESULTS)/5_2_round1.odb
	$(call ROUTE_REPAIR_ROUND,$<,$@,round2)

# Capacitance ECO after the rounds: drivers within ROUTE_ECO_CAP_MARGIN percent of their limit, on an extraction of
# the second round's routing, get the next drive strength, and their nets are routed again. On route-7's routed
# database (trial eco-cap-1) this extraction put u_record_fifo.mouth_data[26] at 317.2 fF, as sign-off's did (limit
# 300 fF), and two more drivers within 10% of theirs.
ROUTE_ECO_CAP_MARGIN ?= 10
$(FLOW_RESULTS)/5_2_route_repaired.odb: $(FLOW_RESULTS)/5_2_round2.odb flow/scripts/route_eco.tcl
	IN_DB=$< CORNER=slow REPAIR=eco SPEF=$(FLOW_RESULTS)/5_2_eco.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -threads 8 -exit flow/scripts/route_extract.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_eco_extract.log 2>&1
	IN_DB=$< OUT_DB=$(FLOW_RESULTS)/5_2_eco.odb SDC=$(CURDIR)/flow/sdc/purcell_edp_flow.sdc SPEF=$(FLOW_RESULTS)/5_2_eco.spef \
	  LIB_FILES_CORNER="$(call ORFS_VALUE,SLOW_LIB_FILES)" DONT_USE_CELLS="$(call ORFS_VALUE,DONT_USE_CELLS)" \
	  CAP_MARGIN=$(ROUTE_ECO_CAP_MARGIN) TOUCHED=$(FLOW_RESULTS)/5_2_eco_touched.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -threads 8 -exit flow/scripts/route_eco.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_eco.log 2>&1
	grep "^route_eco" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_eco.log
	if [ -s $(FLOW_RESULTS)/5_2_eco_touched.txt ]; then \
	  IN_DB=$(FLOW_RESULTS)/5_2_eco.odb OUT_DB=$@ TOUCHED=$(FLOW_RESULTS)/5_2_eco_touched.txt GUIDE_DB=$< \
	    FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DETAILED_ROUTE_END_ITERATION=20 \
	    REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT) \
	    openroad -no_init -threads 8 -exit flow/scripts/route_repair_route.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_eco_route.log 2>&1; \
	  grep "^route_repair_route\|Number of violations" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_eco_route.log | tail -3; \
	else \
	  cp $< $@; \
	fi

# The SRAMs' antenna diodes kept on their pins' nets after the repair: a diode whose pin the repair moved to a new net
# goes with it, a new load of an SRAM output gets a diode, and the nets that changed are routed again
$(FLOW_RESULTS)/5_2_route_diodes.odb: $(FLOW_RESULTS)/5_2_route_repaired.odb flow/scripts/macro_diodes.tcl
	IN_DB=$< OUT_DB=$(FLOW_RESULTS)/5_2_diodes_placed.odb TOUCHED=$(FLOW_RESULTS)/5_2_diodes_touched.txt \
	  $(MACRO_DIODES) > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_diodes.log 2>&1
	grep "^macro_diodes" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_diodes.log
	if [ -s $(FLOW_RESULTS)/5_2_diodes_touched.txt ]; then \
	  IN_DB=$(FLOW_RESULTS)/5_2_diodes_placed.odb OUT_DB=$@ TOUCHED=$(FLOW_RESULTS)/5_2_diodes_touched.txt GUIDE_DB=$< \
	    FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DETAILED_ROUTE_END_ITERATION=20 \
	    REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT) \
	    openroad -no_init -threads 8 -exit flow/scripts/route_repair_route.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_diodes_route.log 2>&1; \
	  grep "^route_repair_route\|Number of violations" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_diodes_route.log | tail -3; \
	else \
	  cp $< $@; \
	fi

# Final passes on the routed design, after the diodes: setup in hr, lr and shift (recovery), slew at the SRAM inputs
# with the diodes connected (route_slew.tcl), hold in hr; the SRAMs' diodes kept on their pins' nets again; then only
# the changed nets are routed, and every other wire is kept (eco/scripts/eco_route.tcl, the release 1.4 ECO's
# router). In route-9 the second round's routing, which routes every net with an extension point again, left setup
# at -0.20 ns (hr) and -0.18 ns (lr), recovery in shift at -0.15 ns and hold at -0.014 ns (sign-off's extraction),
# where its passes had met them.
ROUTE_FINAL_SETUP_MARGIN ?= 0.05
ROUTE_FINAL = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HOLD_SLACK_MARGIN=$(ROUTE_HOLD_MARGIN) \
              SETUP_SLACK_MARGIN=$(ROUTE_FINAL_SETUP_MARGIN) SLEW_MARGIN=25 CAP_MARGIN=25 \
              DONT_USE_CELLS="$(call ORFS_VALUE,DONT_USE_CELLS)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
SLEW_ECO_MARGIN ?= 10
$(FLOW_RESULTS)/5_2_route_final.odb: $(FLOW_RESULTS)/5_2_route_diodes.odb flow/scripts/route_slew.tcl \
                                     flow/scripts/route_final_wires.tcl eco/scripts/eco_route.tcl
	cp $< $(FLOW_RESULTS)/5_2_final_pass0.odb
	rm -f $(FLOW_RESULTS)/5_2_final_touched.txt
	touch $(FLOW_RESULTS)/5_2_final_touched.txt
	set -e; pass=0; \
	for step in "slow flow setup" "slow lr setup" "slow shift setup" "slow flow slew" "fast flow hold"; do \
	  set -- $$step; next=$$((pass + 1)); \
	  IN_DB=$(FLOW_RESULTS)/5_2_final_pass$$pass.odb CORNER=$$1 REPAIR=$$3 SPEF=$(FLOW_RESULTS)/5_2_final_pass$$next.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -threads 8 -exit flow/scripts/route_extract.tcl \
	  > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_extract$$next.log 2>&1; \
	  script=flow/scripts/route_repair.tcl; if [ $$3 = slew ]; then script=flow/scripts/route_slew.tcl; fi; \
	  IN_DB=$(FLOW_RESULTS)/5_2_final_pass$$pass.odb OUT_DB=$(FLOW_RESULTS)/5_2_final_pass$$next.odb CORNER=$$1 \
	  SPEF=$(FLOW_RESULTS)/5_2_final_pass$$next.spef REPAIR=$$3 SDC=$(CURDIR)/flow/sdc/purcell_edp_$$2.sdc \
	  TOUCHED=$(FLOW_RESULTS)/5_2_final_touched.txt SLEW_ECO_MARGIN=$(SLEW_ECO_MARGIN) \
	  LIB_FILES_CORNER="$$(if [ $$1 = slow ]; then echo $(call ORFS_VALUE,SLOW_LIB_FILES); else echo $(call ORFS_VALUE,FAST_LIB_FILES); fi)" \
	  $(ROUTE_FINAL) openroad -no_init -threads 8 -exit $$script > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_pass$$next.log 2>&1; \
	  grep "^route_repair\|^route_slew\|^worst slack\|^tns" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_pass$$next.log; \
	  pass=$$next; \
	done; \
	IN_DB=$(FLOW_RESULTS)/5_2_final_pass$$pass.odb OUT_DB=$(FLOW_RESULTS)/5_2_final_diodes.odb \
	  TOUCHED=$(FLOW_RESULTS)/5_2_final_diodes_touched.txt $(MACRO_DIODES) > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_diodes.log 2>&1
	grep "^macro_diodes" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_diodes.log
	IN_DB=$(FLOW_RESULTS)/5_2_final_diodes.odb OUT_DB=$(FLOW_RESULTS)/5_2_final_unrouted.odb \
	  TOUCHED_FILES="$(FLOW_RESULTS)/5_2_final_touched.txt $(FLOW_RESULTS)/5_2_final_diodes_touched.txt" \
	  TOUCHED=$(FLOW_RESULTS)/5_2_final_all_touched.txt \
	  openroad -no_init -exit flow/scripts/route_final_wires.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_wires.log 2>&1
	grep "^route_final_wires" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_wires.log
	mkdir -p $(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT)/final
	IN_DB=$(FLOW_RESULTS)/5_2_final_unrouted.odb OUT_DB=$@ TOUCHED=$(FLOW_RESULTS)/5_2_final_all_touched.txt START_DB=$< \
	  FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DETAILED_ROUTE_END_ITERATION=20 \
	  REPORT_DIR=$(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT)/final \
	  openroad -no_init -threads 8 -exit eco/scripts/eco_route.tcl > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_route.log 2>&1
	grep "^eco_route\|Number of violations" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_route.log | tail -4
	grep "Number of violations" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_final_route.log | tail -1 | grep -q "= 0\.$$"

# Duty trim of scan_clock_observe (flow/scripts/observe_trim.sh and observe_trim.tcl): dummy loads on the observe
# gate's output net, chosen from the low phase at the port that this flow's extraction of the final routing gives
# at each corner, placed, routed with every other wire held, and measured again
$(FLOW_RESULTS)/5_2_route_trim.odb: $(FLOW_RESULTS)/5_2_route_final.odb flow/scripts/observe_trim.sh \
                                    flow/scripts/observe_trim.tcl eco/scripts/eco_route.tcl flow/scripts/route_extract.tcl
	mkdir -p $(FLOW_WORK)/logs/$(FLOW_VARIANT)_trim
	IN_DB=$< OUT_DB=$@ RESULTS=$(FLOW_RESULTS) LOGS=$(FLOW_WORK)/logs/$(FLOW_VARIANT)_trim \
	  REPORTS=$(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT) FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SDC=$(CURDIR)/flow/sdc/purcell_edp_hr.sdc \
	  SLOW_LIBS="$(call ORFS_VALUE,SLOW_LIB_FILES)" FAST_LIBS="$(call ORFS_VALUE,FAST_LIB_FILES)" \
	  bash flow/scripts/observe_trim.sh > $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_trim.log 2>&1 \
	  || { tail -n 30 $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_trim.log; exit 1; }
	grep "^observe_trim\|^eco_route" $(FLOW_WORK)/logs/$(FLOW_VARIANT)_5_2_trim.log
	cp $@ $(FLOW_RESULTS)/5_2_route.odb

# The whole layout: tree, repair passes, the SRAMs' antenna diodes, routing, repair on the routed design, fill and GDS
.PHONY: layout
layout:
	$(MAKE) cts
	$(MAKE) cts-repair
	$(MAKE) macro-diodes
	$(ORFS) $(FLOW_RESULTS)/5_2_route.odb
	$(MAKE) route-repair
	$(ORFS) finish

# Layout picture for the README
.PHONY: picture
picture:
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(FLOW_RESULTS)/6_final.def runs/layout.png
include flow/mode_switch.mk
include flow/reset_timing.mk
include flow/antenna.mk
