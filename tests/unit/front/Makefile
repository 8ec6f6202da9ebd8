# Front-end unit test: input stage, template store, matched filter and CFAR against front_reference.py
REPO      := $(abspath ../../..)
BUILD     := $(REPO)/build/unit/front
PDK_ROOT  ?= /opt/pdk
SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON    ?= python3
TAPS_LIST ?= 12 8 16
SEED      ?= 1
THREADS   ?= 3
REFERENCE_FLAGS ?=

RTL := $(addprefix $(REPO)/rtl/, edp_pkg.sv edp_carry_save_adder.sv edp_carry_save_tree.sv \
         edp_sram_64x64.sv edp_template_store.sv edp_gain_step.sv edp_input_stage.sv \
         edp_matched_filter.sv edp_cfar.sv)
MODELS := $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run
.SECONDARY:
run: $(foreach taps,$(TAPS_LIST),run-$(taps))

run-%: $(BUILD)/taps_%/Vfront_tb
	$(PYTHON) front_reference.py --taps $* --seed $(SEED) $(REFERENCE_FLAGS) $(BUILD)/cases_$*.txt
	$(BUILD)/taps_$*/Vfront_tb +cases=$(BUILD)/cases_$*.txt | tee $(BUILD)/run_$*.log
	grep -q '^PASS' $(BUILD)/run_$*.log

$(BUILD)/taps_%/Vfront_tb: $(RTL) front_tb.sv
	mkdir -p $(BUILD)/taps_$*
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module front_tb -GTAPS=$* -Mdir $(BUILD)/taps_$* -o Vfront_tb \
	  $(RTL) $(MODELS) front_tb.sv > $(BUILD)/taps_$*/build.log 2>&1 || (tail -30 $(BUILD)/taps_$*/build.log; exit 1)
