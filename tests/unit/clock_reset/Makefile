# Unit testbench of the clock and reset control
ROOT := ../../..
BUILD := $(ROOT)/build/unit/clock_reset
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v
RTL := $(addprefix $(ROOT)/rtl/,edp_sync.sv edp_reset_sync.sv edp_clock_gate.sv edp_clock_mux.sv edp_clock_reset.sv)
OR_RTL := $(ROOT)/rtl/edp_clock_or.sv
BENCH := edp_clock_reset_tb.sv
SEEDS := 1 2 3 4
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
	--build-jobs 2 --top-module edp_clock_reset_tb

.PHONY: all verilator icarus plain-mux clean

all: verilator icarus plain-mux

$(BUILD)/verilator/Vedp_clock_reset_tb: $(RTL) $(OR_RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator $(KIT_MODELS) $(RTL) $(OR_RTL) $(BENCH) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vedp_clock_reset_tb
	@for seed in $(SEEDS); do \
	  $< +seed=$$seed > $(BUILD)/verilator_seed$$seed.log 2>&1; \
	  grep -v -e '^- ' -e 'finish called' $(BUILD)/verilator_seed$$seed.log | tail -n 1 | grep -q '^BENCH PASS' || { echo "seed $$seed failed, see $(BUILD)/verilator_seed$$seed.log"; exit 1; }; \
	  grep FIGURE $(BUILD)/verilator_seed$$seed.log | sed "s/^/seed $$seed: /"; \
	done

icarus: $(RTL) $(OR_RTL) $(BENCH)
	iverilog -g2012 -o $(BUILD)/icarus.vvp -s edp_clock_reset_tb $(KIT_MODELS) $(RTL) $(OR_RTL) $(BENCH) > $(BUILD)/icarus_build.log 2>&1
	vvp -n $(BUILD)/icarus.vvp +seed=1 > $(BUILD)/icarus_seed1.log 2>&1
	@grep -v -e '^- ' -e 'finish called' $(BUILD)/icarus_seed1.log | tail -n 1 | grep -q '^BENCH PASS' || { echo "icarus failed, see $(BUILD)/icarus_seed1.log"; exit 1; }
	@grep FIGURE $(BUILD)/icarus_seed1.log | sed "s/^/icarus: /"

# The clock OR replaced by a plain mux on the request: the bench must report short phases
plain-mux: $(RTL) $(BENCH)
	verilator $(VERILATOR_FLAGS) +define+EDP_PLAIN_CLOCK_MUX --Mdir $(BUILD)/plain_mux $(KIT_MODELS) $(RTL) $(BENCH) > $(BUILD)/plain_mux.log 2>&1
	-$(BUILD)/plain_mux/Vedp_clock_reset_tb +seed=1 > $(BUILD)/plain_mux_seed1.log 2>&1
	@grep -v -e '^- ' -e 'finish called' $(BUILD)/plain_mux_seed1.log | tail -n 1 | grep -q '^BENCH FAIL' || { echo "the plain mux was not caught"; exit 1; }
	@grep -c 'phase of' $(BUILD)/plain_mux_seed1.log | sed 's/^/plain mux: short phases reported: /'

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/plain_mux $(BUILD)/*.log $(BUILD)/icarus.vvp
