# Unit testbench of the second pass and the record builder against the Python reference (Verilator
# runs and an Icarus four-state run), and a Yosys read with generic synthesis for a rough cell count
ROOT := ../../..
BUILD := $(ROOT)/build/unit/second_pass
RTL := $(addprefix $(ROOT)/rtl/,edp_pkg.sv edp_divider.sv edp_second_pass.sv edp_record_builder.sv)
BENCH := edp_second_pass_tb.sv
REFERENCE := second_pass_reference.py
SEEDS := 1 2 3
GROUPS := 200
PYTHON ?= python3
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--build-jobs 3 --top-module edp_second_pass_tb

.PHONY: all verilator icarus synth clean

all: verilator icarus synth

$(BUILD)/verilator/Vedp_second_pass_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator $(RTL) $(BENCH) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vedp_second_pass_tb
	@for seed in $(SEEDS); do \
	  $(PYTHON) $(REFERENCE) --seed $$seed --groups $(GROUPS) --out $(BUILD)/cases_seed$$seed || exit 1; \
	  $< +cases=$(BUILD)/cases_seed$$seed > $(BUILD)/verilator_seed$$seed.log 2>&1; \
	  grep FIGURE $(BUILD)/verilator_seed$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -v -e '^- ' -e 'finish called' $(BUILD)/verilator_seed$$seed.log | tail -n 1 | grep -q '^BENCH PASS' || { echo "seed $$seed: BENCH FAIL, see $(BUILD)/verilator_seed$$seed.log"; exit 1; }; \
	done
	@echo "second pass: BENCH PASS"

icarus: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	$(PYTHON) $(REFERENCE) --seed 1 --groups $(GROUPS) --out $(BUILD)/cases_seed1
	iverilog -g2012 -o $(BUILD)/icarus.vvp -s edp_second_pass_tb $(RTL) $(BENCH) > $(BUILD)/icarus_build.log 2>&1
	vvp -n $(BUILD)/icarus.vvp +cases=$(BUILD)/cases_seed1 > $(BUILD)/icarus_seed1.log 2>&1
	@grep FIGURE $(BUILD)/icarus_seed1.log | sed "s/^/icarus: /"
	@grep -v -e '^- ' -e 'finish called' $(BUILD)/icarus_seed1.log | tail -n 1 | grep -q '^BENCH PASS' || { echo "icarus: BENCH FAIL, see $(BUILD)/icarus_seed1.log"; exit 1; }
	@echo "icarus: BENCH PASS"

synth: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top edp_second_pass; hierarchy -top edp_second_pass; synth -flatten -top edp_second_pass; stat" > /dev/null
	yosys -q -l $(BUILD)/synth_builder.log -p "read_slang $(RTL) --top edp_record_builder; hierarchy -top edp_record_builder; synth -top edp_record_builder; stat" > /dev/null
	@grep -i "cells$$\|Number of cells" $(BUILD)/synth.log | tail -n 1 | sed 's/^/second pass: /'
	@grep -i "cells$$\|Number of cells" $(BUILD)/synth_builder.log | tail -n 1 | sed 's/^/record builder: /'

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/cases_seed* $(BUILD)/*.log $(BUILD)/icarus.vvp
