# Release 1.4 sign-off: the ECO'd layout, judged from the patched copy's root by signoff/purcell_edp_eco.toml
# Needs eco/source.mk and eco/layout.mk, included ahead of this file.

ECO_SIGNOFF_JOBS ?= 6
ECO_SIGNOFF_RUN = signoff run signoff/purcell_edp_eco.toml -j $(ECO_SIGNOFF_JOBS)
ECO_SIGNOFF_BUILD = $(ECO_SOURCE)/build

.PHONY: eco-signoff eco-signoff-links eco-signoff-prepare eco-signoff-full eco-own-checks eco-handoff-views

# Every step runs; the target fails if any failed
eco-signoff:
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	status=0; $(MAKE) eco-signoff-prepare || status=1; \
	  $(MAKE) -k -j2 eco-signoff-full eco-own-checks || status=1; exit $$status

# The configuration reads the frozen start as build/start and the ECO's results as build/layout. Both are relative
# links into the repository's own build folder, so the copy can be moved with it.
eco-signoff-links: eco-source
	mkdir -p $(ECO_SIGNOFF_BUILD)
	ln -sfn $$(realpath -s --relative-to=$(ECO_SIGNOFF_BUILD) $(ECO_START_DIR)) $(ECO_SIGNOFF_BUILD)/start
	ln -sfn $$(realpath -s --relative-to=$(ECO_SIGNOFF_BUILD) $(ECO_RESULTS)) $(ECO_SIGNOFF_BUILD)/layout
	test -f $(ECO_SIGNOFF_BUILD)/start/6_final.odb
	test -f $(ECO_SIGNOFF_BUILD)/layout/6_final.odb

# Extraction and hand-off views of the ECO'd database, in the copy, as signoff-prepare does for the base
eco-signoff-prepare: eco-signoff-links
	cd $(ECO_SOURCE) && $(ECO_SIGNOFF_RUN) --only parasitics --out build/signoff/extract
	$(MAKE) -C $(ECO_SOURCE) -j2 handoff HANDOFF_DB=$(ECO_SIGNOFF_BUILD)/layout/6_final.odb \
	  HANDOFF_GDS=$(ECO_SIGNOFF_BUILD)/layout/6_final.gds

eco-signoff-full: eco-signoff-links
	mkdir -p $(ECO_SIGNOFF_BUILD)/signoff
	cd $(ECO_SOURCE) && $(ECO_SIGNOFF_RUN) --out build/signoff/full > build/signoff/full.txt 2>&1; \
	  tail -n 40 $(ECO_SIGNOFF_BUILD)/signoff/full.txt
	grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_BUILD)/signoff/full.txt

# Committed copies of the ECO'd block's timing models, which the ECO's sign-off compares with a fresh build
eco-handoff-views:
	test -f $(ECO_SIGNOFF_BUILD)/handoff/purcell_edp_hr_slow.lib
	mkdir -p views/eco
	cp $(ECO_SIGNOFF_BUILD)/handoff/purcell_edp_*.lib views/eco/

# The project's own checks on the ECO'd layout, run in the patched copy on the ECO's results and on the copy's
# extraction and hand-off views. The floorplan, the placement and the tree before its repair are the start's, so
# the floorplan, utilization and clock-report tests read the start's databases and synthesis report. The mutant
# equivalence proofs of tests/equiv run on the copy's RTL too, since sign-off's own proof of mutant 10 ends
# undecided on it.
ECO_START_REPORTS = $(subst /results/,/reports/,$(ECO_START_DIR))

eco-own-checks: eco-signoff-links
	for stage in 2_floorplan 3_place 4_cts; do ln -sfn $(ECO_START_DIR)/$$stage.odb $(ECO_RESULTS)/$$stage.odb; done
	ln -sfn $(ECO_START_REPORTS)/synth_stat.txt $(ECO_REPORTS)/synth_stat.txt
	status=0; $(MAKE) -C $(ECO_SOURCE) own-checks FLOW_WORK=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) -C $(ECO_SOURCE)/tests/equiv -j3 all > $(ECO_SOURCE)/build/own_equiv_mutants.log 2>&1 \
	  && echo "PASS  equiv-mutants" || { echo "FAIL  equiv-mutants ($(ECO_SOURCE)/build/own_equiv_mutants.log)"; status=1; }; \
	exit $$status
