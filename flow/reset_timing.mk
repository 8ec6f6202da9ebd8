# Reset propagation from rst_n to the outputs that it clears, and the script's runs on spoiled inputs
# make reset-timing [RESET_TIMING_DB=...] [RESET_TIMING_SPEF_DIR=...] [RESET_TIMING_WORK=...]

RESET_TIMING_DB ?= $(FLOW_RESULTS)/6_final.odb
RESET_TIMING_SPEF_DIR ?= $(CURDIR)/build/signoff/extract/parasitics
RESET_TIMING_WORK ?= $(CURDIR)/build/reset_timing
RESET_TIMING_MODE ?= hr

reset_timing_spef_slow = slow_1p08V_125C
reset_timing_spef_fast = fast_1p32V_m40C
reset_timing_env = RESET_TIMING_DB=$(abspath $(RESET_TIMING_DB)) RESET_TIMING_MODE=$(RESET_TIMING_MODE) FLOW_DIR=$(CURDIR)/flow
reset_timing_openroad = openroad -no_init -no_splash -threads 1 -exit

.PHONY: reset-timing reset-timing-test

# One OpenSTA session per corner
reset-timing:
	mkdir -p $(RESET_TIMING_WORK)
	set -e; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(call ORFS_VALUE,SLOW_LIB_FILES)"; spef=$(reset_timing_spef_slow); \
	  else libs="$(call ORFS_VALUE,FAST_LIB_FILES)"; spef=$(reset_timing_spef_fast); fi; \
	  $(reset_timing_env) RESET_TIMING_SPEF=$(abspath $(RESET_TIMING_SPEF_DIR))/$$spef.spef RESET_TIMING_LIBS="$$libs" \
	  RESET_TIMING_CORNER=$$corner RESET_TIMING_OUT=$(RESET_TIMING_WORK)/$$corner.tsv \
	  $(reset_timing_openroad) flow/scripts/reset_timing.tcl > $(RESET_TIMING_WORK)/$$corner.log 2>&1 \
	    || { grep "^reset_timing" $(RESET_TIMING_WORK)/$$corner.log; tail -n 5 $(RESET_TIMING_WORK)/$$corner.log; exit 1; }; \
	done
	{ cat $(RESET_TIMING_WORK)/slow.tsv; tail -n +2 $(RESET_TIMING_WORK)/fast.tsv; } > $(RESET_TIMING_WORK)/reset_timing.tsv
	cat $(RESET_TIMING_WORK)/reset_timing.tsv
	$(PYTHON_EXE) flow/scripts/reset_limits.py $(RESET_TIMING_WORK)/reset_timing.tsv tb/purcell_edp_tb.sv

# Each spoiled run must fail with its own message, at the slow corner:
# no_path      an output that no reset arc reaches
# arcs_off     the reset arcs left out, as OpenSTA does by default
# zero_arcs    zero delay on both reset synchronizers' reset arcs
# end_format   a report format that the script cannot read
# and each spoiled input of reset_limits.py must be refused with its own message, for each of the six outputs:
# short_PORT         the bench's reset limit of PORT at 1.0 ns, under the measured time
# no_limit_PORT      the bench's reset limit of PORT removed
# no_measure_PORT    PORT's row removed from the measured table
reset_timing_test = $(RESET_TIMING_WORK)/test
reset_timing_zero_arcs = foreach pin [get_pins u_clock_reset.u_*_reset_sync.*/RESET_B] { \
  sta::set_assigned_delay -cell -from $$pin -to [get_pins -of_objects [get_cells -of_objects $$pin] -filter "direction == output"] 0 }

reset-timing-test:
	mkdir -p $(reset_timing_test)
	sed 's/^set sta_preset_clear_arcs_enabled 1$$/set sta_preset_clear_arcs_enabled 0/' flow/scripts/reset_timing.tcl \
	  > $(reset_timing_test)/arcs_off.tcl
	echo '$(reset_timing_zero_arcs)' > $(reset_timing_test)/zero_arcs_delays.tcl
	sed '/^set sta_preset_clear_arcs_enabled 1$$/a source $(reset_timing_test)/zero_arcs_delays.tcl' \
	  flow/scripts/reset_timing.tcl > $(reset_timing_test)/zero_arcs.tcl
	sed 's/-format full/-format end/' flow/scripts/reset_timing.tcl > $(reset_timing_test)/end_format.tcl
	status=0; libs="$(call ORFS_VALUE,SLOW_LIB_FILES)"; \
	for spoil in no_path arcs_off zero_arcs end_format; do \
	  script=$(reset_timing_test)/$$spoil.tcl; ports=afe_gain_step; \
	  case $$spoil in \
	    no_path) script=flow/scripts/reset_timing.tcl; ports="afe_gain_step scan_clock_observe"; \
	             expect="scan_clock_observe, derates on: no path from rst_n";; \
	    arcs_off) expect="afe_gain_step, derates on: no path from rst_n";; \
	    zero_arcs) expect="afe_gain_step, derates on: zero delay on the reset arc of u_clock_reset.u_core_reset_sync";; \
	    end_format) expect="afe_gain_step, derates on: cannot parse the report";; \
	  esac; \
	  if [ $$spoil != no_path ] && cmp -s $$script flow/scripts/reset_timing.tcl; then \
	    echo "FAIL  $$spoil: the spoil left the script unchanged"; status=1; continue; \
	  fi; \
	  if $(reset_timing_env) RESET_TIMING_SPEF=$(abspath $(RESET_TIMING_SPEF_DIR))/$(reset_timing_spef_slow).spef \
	     RESET_TIMING_LIBS="$$libs" RESET_TIMING_PORTS="$$ports" RESET_TIMING_CORNER=slow \
	     RESET_TIMING_OUT=$(reset_timing_test)/$$spoil.tsv \
	     $(reset_timing_openroad) $$script > $(reset_timing_test)/$$spoil.log 2>&1; then \
	    echo "FAIL  $$spoil: the script passed"; status=1; \
	  elif grep -qF "$$expect" $(reset_timing_test)/$$spoil.log; then \
	    echo "PASS  $$spoil: $$(grep -F "$$expect" $(reset_timing_test)/$$spoil.log | head -n 1)"; \
	  else \
	    echo "FAIL  $$spoil: the script failed without '$$expect' ($(reset_timing_test)/$$spoil.log)"; status=1; \
	  fi; \
	done; \
	if ! test -r $(RESET_TIMING_WORK)/reset_timing.tsv; then \
	  echo "FAIL  reset_limits: no $(RESET_TIMING_WORK)/reset_timing.tsv (run reset-timing first)"; status=1; \
	else \
	  for port in afe_gain_step rec_valid rec_data rec_last reg_ack reg_rdata; do \
	    name=$$(echo $$port | sed 's/^afe_//' | tr a-z A-Z); \
	    for spoil in short no_limit no_measure; do \
	      tsv=$(RESET_TIMING_WORK)/reset_timing.tsv; bench=tb/purcell_edp_tb.sv; \
	      case $$spoil in \
	        short) bench=$(reset_timing_test)/$${spoil}_$$port.sv; \
	               sed "s/localparam real RESET_$${name}_NS = [0-9.]*;/localparam real RESET_$${name}_NS = 1.0;/" \
	                 tb/purcell_edp_tb.sv > $$bench; \
	               expect="FAIL  $$port: reset reaches it after";; \
	        no_limit) bench=$(reset_timing_test)/$${spoil}_$$port.sv; \
	                  sed "/localparam real RESET_$${name}_NS = /d" tb/purcell_edp_tb.sv > $$bench; \
	                  expect="FAIL  $$port: the bench has no reset assertion limit";; \
	        no_measure) tsv=$(reset_timing_test)/$${spoil}_$$port.tsv; \
	                    awk -F '\t' -v port=$$port '$$1 != port' $(RESET_TIMING_WORK)/reset_timing.tsv > $$tsv; \
	                    expect="FAIL  $$port: no slow-corner measurement";; \
	      esac; \
	      if cmp -s $$bench tb/purcell_edp_tb.sv && cmp -s $$tsv $(RESET_TIMING_WORK)/reset_timing.tsv; then \
	        echo "FAIL  $${spoil}_$$port: the spoil left the bench and the table unchanged"; status=1; \
	      elif $(PYTHON_EXE) flow/scripts/reset_limits.py $$tsv $$bench > $(reset_timing_test)/$${spoil}_$$port.log 2>&1; then \
	        echo "FAIL  $${spoil}_$$port: reset_limits.py passed"; status=1; \
	      elif grep -qF "$$expect" $(reset_timing_test)/$${spoil}_$$port.log; then \
	        echo "PASS  $${spoil}_$$port: $$(grep -F "$$expect" $(reset_timing_test)/$${spoil}_$$port.log | head -n 1)"; \
	      else \
	        echo "FAIL  $${spoil}_$$port: reset_limits.py failed without '$$expect' ($(reset_timing_test)/$${spoil}_$$port.log)"; \
	        status=1; \
	      fi; \
	    done; \
	  done; \
	fi; \
	exit $$status
