# Release 1.4 layout: the functional ECO on route-9's final database, then fill, final report and GDS

ECO_START_DIR ?= $(CURDIR)/build/flow/results/ihp-sg13g2/purcell_edp/base
ECO_WORK ?= $(CURDIR)/build/eco/flow
ECO_VARIANT ?= eco
ECO_THREADS ?= 8
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/purcell_edp/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/purcell_edp/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/purcell_edp/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT)
ECO_ROUTING = FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

.PHONY: eco-layout eco-counts eco-rerouted

# Edit, placement of the new cells, global routes of the changed nets
$(ECO_RESULTS)/5_2_eco_edit.odb: $(ECO_START_DIR)/6_final.odb eco/scripts/functional_eco.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	IN_DB=$< OUT_DB=$@ TOUCHED=$(ECO_RESULTS)/5_2_eco_touched.txt $(ECO_ROUTING) \
	  openroad -no_init -threads $(ECO_THREADS) -exit eco/scripts/functional_eco.tcl > $(ECO_LOGS)/5_2_eco_edit.log 2>&1
	grep "^functional_eco: cells\|^functional_eco: nets" $(ECO_LOGS)/5_2_eco_edit.log

# Detailed routing of the changed nets; every other net keeps its wires and its guides from the start, and the clock
# nets are held. Other nets are not held (HOLD_KEPT): with every kept net held, the router's antenna repair ended
# with an unrouted net in trial eco-h6, and with them given back before that repair it found 32 antenna violations
# and inserted 40 diodes (trial eco-h8); without the hold, on the same placement, it rerouted 11 neighbours (eco-h9).
# The router's last iteration must end with no violation: eco_route.tcl stops only on unrouted nets.
$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_eco_edit.odb eco/scripts/eco_route.tcl
	IN_DB=$< OUT_DB=$(ECO_RESULTS)/5_2_eco_routed.odb TOUCHED=$(ECO_RESULTS)/5_2_eco_touched.txt \
	  START_DB=$(ECO_START_DIR)/6_final.odb $(ECO_ROUTING) DETAILED_ROUTE_END_ITERATION=20 REPORT_DIR=$(ECO_REPORTS) \
	  openroad -no_init -threads $(ECO_THREADS) -exit eco/scripts/eco_route.tcl > $(ECO_LOGS)/5_2_eco_route.log 2>&1
	grep "^eco_route\|Number of violations" $(ECO_LOGS)/5_2_eco_route.log | tail -3
	grep "Number of violations" $(ECO_LOGS)/5_2_eco_route.log | tail -1 | grep -q "= 0\.$$"
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_RESULTS)/5_2_eco_routed.odb $@

# The ECO's figures: cells added and moved by the edit, nets changed by it, nets that the router routed again
define ECO_COUNTS
	sed -n -e 's/^functional_eco: cells added \([0-9][0-9]*\) .*/cells_added \1/p' \
	  -e 's/^functional_eco: cells moved \([0-9][0-9]*\)$$/cells_moved \1/p' \
	  -e 's/^functional_eco: nets changed \([0-9][0-9]*\)$$/nets_changed \1/p' \
	  $(ECO_LOGS)/5_2_eco_edit.log > $(ECO_REPORTS)/eco_counts.txt
	sed -n 's/^eco_route: .*, \([0-9][0-9]*\) of them to route,.*/nets_routed \1/p' $(ECO_LOGS)/5_2_eco_route.log \
	  >> $(ECO_REPORTS)/eco_counts.txt
	cat $(ECO_REPORTS)/eco_counts.txt
	test $$(wc -l < $(ECO_REPORTS)/eco_counts.txt) -eq 4
	grep -q "^cells_moved 0$$" $(ECO_REPORTS)/eco_counts.txt
endef

# Fill, final report and GDS: the flow's own stages, one at a time
eco-layout: $(ECO_RESULTS)/5_2_route.odb
	for stage in do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; do \
	  $(ORFS_ECO) $$stage || exit 1; \
	done
	$(ECO_COUNTS)

eco-counts:
	$(ECO_COUNTS)

# Rerouted nets by kind, for the run record
eco-rerouted:
	START_DB=$(ECO_START_DIR)/6_final.odb ECO_DB=$(ECO_RESULTS)/6_final.odb TOUCHED=$(ECO_RESULTS)/5_2_eco_touched.txt \
	  openroad -no_init -exit eco/scripts/rerouted_nets.tcl > $(ECO_REPORTS)/rerouted_nets.txt 2>&1
	grep "^rerouted\|^clock\|^neighbour" $(ECO_REPORTS)/rerouted_nets.txt
