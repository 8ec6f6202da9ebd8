# Timed mode-switch runs in Icarus Verilog, called by flow/mode_switch.mk
# Every call makes its inputs anew from NETLIST and SDF_DIR, so that a new database is never judged on an old copy.

NETLIST ?=
SDF_DIR ?=
WORK ?=
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk

SHELL := /bin/bash
HERE := $(abspath .)
ROOT := $(abspath ../..)
TIMED = $(PYTHON_EXE) $(HERE)/timed.py
CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["macros"]))')
MODELS = $(WORK)/cells.v $(CELL_DIR)/sg13g2_udp.v $(foreach macro,$(MACROS),$(SRAM_DIR)/$(macro).v) \
         $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# Delay of each SDF triple by corner
DELAY_slow = max
DELAY_fast = min
# The bench's two mode_switch runs, with the HR period that sign-off appends
SEEDS = seed1 seed2
PLUSARGS_seed1 = +test=mode_switch
PLUSARGS_seed2 = +test=mode_switch +seed=2
PERIOD = +period_ns=7.1428

BUS_NOTES = awk '/^sorry: multi-bit module path delays/ {notes++; getline; next} {print; fflush()} \
  END {print "TIMED note: " notes + 0 " Icarus notes on multi-bit path delays (the LSB delay for all bits) left out"}'

RUNS = $(foreach corner,slow fast,$(foreach seed,$(SEEDS),$(WORK)/good/$(corner)_$(seed)))

.PHONY: all bad check-inputs FORCE
.DELETE_ON_ERROR:
# Every made input is kept for a look or a rerun by hand
.SECONDARY:

all: $(addsuffix .verdict,$(RUNS))
	@echo "Timed mode-switch runs on $(NETLIST) with $(SDF_DIR):"
	@for run in $(RUNS); do echo "== $$(basename $$run): $$(cat $$run.time)"; grep "^TIMED \(records\|switches\|the core\|scan_clock\)\|^ERROR KIND\|^FAIL\|^MODE SWITCH\|^SDF:\|^  not annotated" $$run.verdict; done
	@failed=0; for run in $(RUNS); do grep -q "^MODE SWITCH TIMED PASS" $$run.verdict || failed=1; done; \
	  if [ $$failed = 0 ]; then echo "$(words $(RUNS)) passed, 0 failed"; else \
	  echo "$$(grep -l "^MODE SWITCH TIMED PASS" $(addsuffix .verdict,$(RUNS)) | wc -l) passed, $$(grep -L "^MODE SWITCH TIMED PASS" $(addsuffix .verdict,$(RUNS)) | wc -l) failed"; exit 1; fi

# Spoiled netlist, slow corner, first seed, stopped at the first cut phase
bad: $(WORK)/bad/slow_seed1.verdict
	@echo "== spoiled netlist, slow corner, seed 1: $$(cat $(WORK)/bad/slow_seed1.time)"
	@grep "^TIMED \(the core\|scan_clock\|SHORT\|CUT\)\|^FAIL\|^MODE SWITCH" $<
	@grep -q "^MODE SWITCH TIMED BAD NETLIST FAILS AS EXPECTED" $<

check-inputs: FORCE
	@test -n "$(NETLIST)" -a -n "$(SDF_DIR)" -a -n "$(WORK)" || { echo "NETLIST, SDF_DIR and WORK must be given"; exit 1; }
	@test -r "$(NETLIST)" || { echo "cannot read $(NETLIST)"; exit 1; }
	@test -n "$(MACROS)" || { echo "no macros read from design.json"; exit 1; }

# Inputs for Icarus
$(WORK)/cells.v: check-inputs
	mkdir -p $(WORK)
	$(TIMED) cells $(CELL_DIR)/sg13g2_stdcell.v --out $@

$(WORK)/bench.sv: check-inputs
	mkdir -p $(WORK)
	$(TIMED) bench $(ROOT)/tb/purcell_edp_tb.sv --out $@

$(WORK)/good/netlist.v: check-inputs
	mkdir -p $(WORK)/good
	$(TIMED) netlist $(NETLIST) --out $@ --names $(WORK)/good/names.json --clock $(WORK)/good/clock.json \
	  --paths $(WORK)/good/paths.vh

$(WORK)/bad/netlist.v: check-inputs
	mkdir -p $(WORK)/bad
	$(TIMED) netlist $(NETLIST) --spoil --out $@ --names $(WORK)/bad/names.json --clock $(WORK)/bad/clock.json \
	  --paths $(WORK)/bad/paths.vh

$(WORK)/%/slow.sdf: $(WORK)/%/netlist.v $(SDF_DIR)/slow.sdf
	$(TIMED) sdf $(SDF_DIR)/slow.sdf --names $(WORK)/$*/names.json --clock $(WORK)/$*/clock.json --out $@ \
	  --annotation $(WORK)/$*/slow.annotation.json

$(WORK)/%/fast.sdf: $(WORK)/%/netlist.v $(SDF_DIR)/fast.sdf
	$(TIMED) sdf $(SDF_DIR)/fast.sdf --names $(WORK)/$*/names.json --clock $(WORK)/$*/clock.json --out $@ \
	  --annotation $(WORK)/$*/fast.annotation.json

# Builds per netlist and delay selection, SDF read at run time
$(WORK)/%/max.vvp: $(WORK)/%/netlist.v $(WORK)/bench.sv $(WORK)/cells.v $(HERE)/mode_switch_timed_monitor.sv
	iverilog -g2012 -gspecify -ginterconnect -Tmax -I$(WORK)/$* -o $@ -s purcell_edp_tb -s mode_switch_timed_monitor \
	  $(WORK)/bench.sv $(HERE)/mode_switch_timed_monitor.sv $(WORK)/$*/netlist.v $(MODELS) > $@.log 2>&1 \
	  || { grep -v "Timing checks are not supported\|ifnone with an edge-sensitive path" $@.log; exit 1; }

$(WORK)/%/min.vvp: $(WORK)/%/netlist.v $(WORK)/bench.sv $(WORK)/cells.v $(HERE)/mode_switch_timed_monitor.sv
	iverilog -g2012 -gspecify -ginterconnect -Tmin -I$(WORK)/$* -o $@ -s purcell_edp_tb -s mode_switch_timed_monitor \
	  $(WORK)/bench.sv $(HERE)/mode_switch_timed_monitor.sv $(WORK)/$*/netlist.v $(MODELS) > $@.log 2>&1 \
	  || { grep -v "Timing checks are not supported\|ifnone with an edge-sensitive path" $@.log; exit 1; }

# Runs from the repository's root, where the bench finds its cases
# Icarus notes at every read of a memory that its bus path delay is the same for all bits (timed.py gives the bus
# one delay); those lines are counted, not kept.
define run_rule
$(WORK)/%/$(1)_$(2).log: $(WORK)/%/$(DELAY_$(1)).vvp $(WORK)/%/$(1).sdf $(SDF_DIR)/$(1).fab_insertion
	cd $(ROOT) && start=$$$$(date +%s); \
	  stdbuf -oL vvp -n $(WORK)/$$*/$(DELAY_$(1)).vvp -sdf-warn +sdf=$(WORK)/$$*/$(1).sdf $(PLUSARGS_$(2)) $(PERIOD) \
	    +fab_insertion_ns=$$$$(cat $(SDF_DIR)/$(1).fab_insertion) \
	    $$(if $$(filter bad,$$*),+finish_on_cut) 2>&1 | $(BUS_NOTES) > $$@.part; \
	  echo "exit $$$${PIPESTATUS[0]} after $$$$(( $$$$(date +%s) - start )) s" > $(WORK)/$$*/$(1)_$(2).time
	mv $$@.part $$@

$(WORK)/%/$(1)_$(2).verdict: $(WORK)/%/$(1)_$(2).log
	-$(TIMED) verdict $$< --annotation $(WORK)/$$*/$(1).annotation.json --clock $(WORK)/$$*/clock.json \
	  $$(if $$(filter bad,$$*),--expect-cut-phase) > $$@
endef
$(foreach corner,slow fast,$(foreach seed,$(SEEDS),$(eval $(call run_rule,$(corner),$(seed)))))
