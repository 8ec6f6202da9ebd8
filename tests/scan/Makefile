# Scan shift simulation of the gate-level netlist, in Icarus Verilog
ROOT := ../..
BUILD := $(ROOT)/build/scan_sim
FLOW_RESULTS := $(ROOT)/build/flow/results/ihp-sg13g2/purcell_edp/base
PLACE_NETLIST := $(BUILD)/3_place.v
NETLIST ?= $(PLACE_NETLIST)
NAME := $(basename $(notdir $(NETLIST)))
DEFECTS := enable clock swap

# Defects and the failure that each must give
# The first two leave the chains whole and only the simulation sees them.
FAILURE_enable := SCAN FAIL: 1 of 8 chains do not shift
FAILURE_clock := SCAN FAIL: 1 of 8 chains do not shift
FAILURE_swap := SCAN FAIL: chain 1: ends on scan_out[6]

.PHONY: all run bad $(addprefix bad-,$(DEFECTS)) clean

all: run bad

$(PLACE_NETLIST): $(FLOW_RESULTS)/3_place.odb write_netlist.tcl
	@mkdir -p $(BUILD)
	@DATABASE=$< NETLIST_OUT=$@ openroad -no_init -exit -threads 3 write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1 \
	  || { tail -n 5 $(BUILD)/write_netlist.log; echo "SCAN FAIL: no netlist from $<"; exit 1; }

run: $(NETLIST)
	@./scan_run.sh $(NETLIST) $(BUILD)/$(NAME)

bad: $(addprefix bad-,$(DEFECTS))

$(addprefix bad-,$(DEFECTS)): bad-%: $(NETLIST)
	@mkdir -p $(BUILD)/bad_$*
	@python3 scan_chains.py break $(NETLIST) --defect $* --out $(BUILD)/bad_$*/netlist.v | sed 's/^/$*: /'
	@./scan_run.sh $(BUILD)/bad_$*/netlist.v $(BUILD)/bad_$* > $(BUILD)/bad_$*/scan.log 2>&1; status=$$?; \
	grep -e '^SCAN' -e '^chain [0-9]*:.*wrong' -e '^chain [0-9]* cycle' $(BUILD)/bad_$*/scan.log | sed 's/^/$*: /'; \
	if [ $$status -ne 0 ] && grep -q -F '$(FAILURE_$*)' $(BUILD)/bad_$*/scan.log; then \
	  echo "$*: failed as expected"; \
	else \
	  echo "$*: the check did not fail as expected"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/$(NAME) $(addprefix $(BUILD)/bad_,$(DEFECTS))
