# First-pass unit test: make (all seeds), make bad (must fail)
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/first_pass
PDK_ROOT ?= /opt/pdk
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON ?= python3
SEEDS ?= 1 2 3 4 5 6 7 8
SHOTS ?= 150

SOURCES := $(ROOT)/rtl/edp_pkg.sv \
           $(ROOT)/rtl/edp_return_tracker.sv \
           $(ROOT)/rtl/edp_return_list.sv \
           $(ROOT)/rtl/edp_first_pass.sv \
           $(ROOT)/rtl/edp_sram_256x48.sv \
           $(ROOT)/rtl/edp_sram_256x64.sv \
           $(ROOT)/rtl/edp_shot_buffers.sv \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
           tb_first_pass.sv

SIMULATOR := $(BUILD)/obj/Vtb_first_pass

.PHONY: all bad clean

all: $(SIMULATOR)
	@status=PASS; \
	for seed in $(SEEDS); do \
	  run=$(BUILD)/seed_$$seed; \
	  $(PYTHON) reference.py --seed $$seed --shots $(SHOTS) --out $$run || status=FAIL; \
	  (cd $$run && $(SIMULATOR) > sim.log); \
	  grep -E "^(cycles|PASS|FAIL|ERROR)" $$run/sim.log | head -n 12; \
	  grep -qx PASS $$run/sim.log || status=FAIL; \
	done; \
	echo "first_pass unit test: $$status"; \
	test $$status = PASS

bad: $(SIMULATOR)
	@run=$(BUILD)/bad; \
	$(PYTHON) reference.py --seed 1 --shots 20 --out $$run --corrupt; \
	(cd $$run && $(SIMULATOR) > sim.log); \
	grep -E "ERROR|PASS|FAIL" $$run/sim.log; \
	if grep -qx PASS $$run/sim.log; then echo "first_pass bad input: not detected (FAIL)"; exit 1; \
	else echo "first_pass bad input: detected (PASS)"; fi

$(SIMULATOR): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --top-module tb_first_pass -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 \
	  || (tail -n 30 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/seed_* $(BUILD)/bad
