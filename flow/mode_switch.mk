# Timed mode-switch test on the routed netlist, with its run on a spoiled netlist
# make mode-switch-timed [MODE_SWITCH_DB=...] [MODE_SWITCH_NETLIST=...] [MODE_SWITCH_SPEF_DIR=...]

MODE_SWITCH_DB ?= $(FLOW_RESULTS)/6_final.odb
MODE_SWITCH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MODE_SWITCH_SPEF_DIR ?= $(CURDIR)/build/signoff/extract/parasitics
MODE_SWITCH_WORK ?= $(CURDIR)/build/mode_switch_timed
# Runs at once, one thread and 0.6 GB each
MODE_SWITCH_JOBS ?= 4

mode_switch_orfs = $$($(ORFS) --silent print-$(1) | sed 's/^$(1): //')
mode_switch_spef_slow = slow_1p08V_125C
mode_switch_spef_fast = fast_1p32V_m40C
MODE_SWITCH_SIM = $(MAKE) --no-print-directory -C tests/mode_switch_timed -j$(MODE_SWITCH_JOBS) \
                  NETLIST=$(abspath $(MODE_SWITCH_NETLIST)) SDF_DIR=$(MODE_SWITCH_WORK)/sdf WORK=$(MODE_SWITCH_WORK)

.PHONY: mode-switch-sdf mode-switch-timed mode-switch-timed-bad

# One OpenSTA session per corner, so that no delay of one corner mixes with another's
mode-switch-sdf:
	mkdir -p $(MODE_SWITCH_WORK)/sdf
	set -e; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(call mode_switch_orfs,SLOW_LIB_FILES)"; spef=$(mode_switch_spef_slow); \
	  else libs="$(call mode_switch_orfs,FAST_LIB_FILES)"; spef=$(mode_switch_spef_fast); fi; \
	  SDF_DB=$(abspath $(MODE_SWITCH_DB)) SDF_SPEF=$(abspath $(MODE_SWITCH_SPEF_DIR))/$$spef.spef SDF_LIBS="$$libs" \
	  SDF_MODE=hr SDF_OUT=$(MODE_SWITCH_WORK)/sdf/$$corner.sdf FLOW_DIR=$(CURDIR)/flow \
	  openroad -no_init -no_splash -threads 1 -exit flow/scripts/write_sdf.tcl > $(MODE_SWITCH_WORK)/sdf/$$corner.log 2>&1 \
	    || { tail -n 20 $(MODE_SWITCH_WORK)/sdf/$$corner.log; exit 1; }; \
	  grep "^write_sdf\|^Found" $(MODE_SWITCH_WORK)/sdf/$$corner.log; \
	done

mode-switch-timed: mode-switch-sdf
	$(MODE_SWITCH_SIM) all

mode-switch-timed-bad: mode-switch-sdf
	$(MODE_SWITCH_SIM) bad
