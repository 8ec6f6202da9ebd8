# Four-state check of purcell_edp after reset, in Icarus Verilog
ROOT := ../..
BUILD := $(ROOT)/build/fourstate
BENCH := purcell_edp_fourstate_tb.sv
DESIGN := $(ROOT)/design.json

RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))"))
MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['macros']))")

SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(addprefix $(SRAM)/,$(addsuffix .v,$(MACROS))) \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v

# Icarus ignores the specify blocks of the kit cells and says so once per ifnone path
KIT_NOISE := ifnone with an edge-sensitive path

# A hung run counts as a failure
RUN_LIMIT := 60

.PHONY: all run bad clean

all: run bad

$(BUILD)/fourstate.vvp: $(BENCH) $(RTL) $(DESIGN)
	@mkdir -p $(BUILD)
	@iverilog -g2012 -DFUNCTIONAL -s purcell_edp_fourstate_tb -o $@ $(KIT_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH) \
	  > $(BUILD)/build.log 2>&1 || { grep -v -e '$(KIT_NOISE)' $(BUILD)/build.log | head -n 20; \
	  tail -n 1 $(BUILD)/build.log; \
	  echo "FOURSTATE FAIL: Icarus could not build the design, see $(BUILD)/build.log"; exit 1; }

run: $(BUILD)/fourstate.vvp
	@timeout $(RUN_LIMIT) vvp -n $< > $(BUILD)/run.log 2>&1; status=$$?; \
	cat $(BUILD)/run.log; \
	[ $$status -eq 0 ] && tail -n 1 $(BUILD)/run.log | grep -q '^FOURSTATE PASS$$'

# Bad input: rst_n held high from the start, which the check must reject
bad: $(BUILD)/fourstate.vvp
	@timeout $(RUN_LIMIT) vvp -n $< +no_reset > $(BUILD)/bad.log 2>&1; status=$$?; \
	sed 's/^/no reset: /' $(BUILD)/bad.log; \
	if [ $$status -ne 0 ] && tail -n 1 $(BUILD)/bad.log | grep -q '^FOURSTATE FAIL: '; then \
	  echo "no reset: failed as expected"; \
	else \
	  echo "no reset: the check did not fail"; exit 1; \
	fi

clean:
	rm -f $(BUILD)/fourstate.vvp $(BUILD)/build.log $(BUILD)/run.log $(BUILD)/bad.log
