# Strict antenna check on the GDS, with the SRAMs' own wires and gates
# The kit's antenna deck counts a gate's net as protected once any diode or driver joins it, whatever the metal that
# joins it. The strict copy, written at run time from the kit's deck, counts a diode or driver only from the metal
# that joins it and judges every gate against the ratio without a protection diode (Ant.b, 200); a ratio up to 220
# stands and is listed (flow/scripts/antenna_report.py). Sign-off's antenna group reads the SRAMs from their LEF and
# does not see these nets.
#   make antenna-strict                              route's GDS
#   make antenna-strict ANTENNA_GDS=... ANTENNA_NAME=eco
#   make antenna-strict-test                         the check on small layouts that must fail and pass

ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_NAME ?= $(FLOW_VARIANT)
ANTENNA_WORK = $(CURDIR)/build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_DECK = $(ANTENNA_WORK)/strict.drc

.PHONY: antenna-deck antenna-strict antenna-strict-test

# The strict deck: the diode flag held at 0, and each layer's ratio counted only while no diode joins the net
# through the layers up to it. Each of the three edits must be made exactly once.
antenna-deck:
	mkdir -p $(ANTENNA_WORK)
	test -f $(ANTENNA_DECKS)/antenna.drc
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DECK)
	test $$(grep -c "put('has_diode', 0)" $(ANTENNA_DECK)) -eq 1
	test $$(grep -c '{ "d" => diode, var => eval(layer.to_s) }' $(ANTENNA_DECK)) -eq 1
	test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(ANTENNA_DECK)) -eq 1
	test $$(grep -c "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_DECK)) -eq 1

antenna-strict: antenna-deck
	test -f $(ANTENNA_GDS)
	rm -f $(ANTENNA_WORK)/$(ANTENNA_NAME).lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS) -rd topcell=purcell_edp \
	  -rd report=$(ANTENNA_WORK)/$(ANTENNA_NAME).lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_WORK)/$(ANTENNA_NAME).log 2>&1
	status=0; $(PYTHON_EXE) flow/scripts/antenna_report.py $(ANTENNA_WORK)/$(ANTENNA_NAME).lyrdb \
	  > $(ANTENNA_WORK)/$(ANTENNA_NAME)_verdict.txt 2>&1 || status=1; cat $(ANTENNA_WORK)/$(ANTENNA_NAME)_verdict.txt; exit $$status

# Small layouts (flow/tests/antenna_cases.py): a gate under a large Metal3 plate fails, with a diode joined on
# Metal1 it passes, with the diode joined only through Metal4 it fails; a ratio of 210 stands. A missing or cut
# report fails.
ANTENNA_TEST = $(ANTENNA_WORK)/test
antenna-strict-test: antenna-deck
	rm -rf $(ANTENNA_TEST)
	mkdir -p $(ANTENNA_TEST)
	$(PYTHON_EXE) flow/tests/antenna_cases.py $(ANTENNA_TEST)
	for case in over stand diode_m1 diode_m4; do \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_TEST)/$$case.gds -rd topcell=$$case \
	    -rd report=$(ANTENNA_TEST)/$$case.lyrdb -rd threads=1 > $(ANTENNA_TEST)/$$case.log 2>&1 || exit 1; \
	done
	status=0; \
	for case in over:1 stand:0 diode_m1:0 diode_m4:1 missing:1 cut:1; do \
	  name=$${case%:*}; want=$${case#*:}; \
	  if [ $$name = cut ]; then head -c 3000 $(ANTENNA_TEST)/diode_m1.lyrdb > $(ANTENNA_TEST)/cut.lyrdb; fi; \
	  $(PYTHON_EXE) flow/scripts/antenna_report.py $(ANTENNA_TEST)/$$name.lyrdb > $(ANTENNA_TEST)/$$name.txt 2>&1; \
	  got=$$?; if [ $$got -ne 0 ]; then got=1; fi; \
	  if [ $$got -eq $$want ]; then echo "antenna-test: $$name as expected ($$(tail -n 1 $(ANTENNA_TEST)/$$name.txt))"; \
	  else echo "antenna-test: $$name WRONG ($$(tail -n 1 $(ANTENNA_TEST)/$$name.txt))"; status=1; fi; \
	done; \
	grep -q "^antenna: stands 210.0 " $(ANTENNA_TEST)/stand.txt || { echo "antenna-test: stand not listed"; status=1; }; \
	exit $$status
