# Clock insertion, skew and utilization of a built database, each with its test on a spoiled copy
# make clock-report CLOCK_DB=... [CLOCK_SPEF=FILE or "slow=FILE typ=FILE fast=FILE"] [SIGNOFF_PARASITICS=DIR]
# make utilization FLOORPLAN_DB=... FINAL_DB=...

CLOCK_WORK = $(CURDIR)/build/clock_report
CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
# On the final database, sign-off's extraction of each corner
SIGNOFF_PARASITICS ?= $(CURDIR)/build/signoff/extract/parasitics
SIGNOFF_SPEF = slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef typ=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef \
               fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
CLOCK_SPEF ?= $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(CLOCK_DB)),$(SIGNOFF_SPEF))
CLOCK_TEST_DB ?= $(FLOW_RESULTS)/4_cts.odb
FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
SYNTH_STAT ?= $(FLOW_WORK)/reports/ihp-sg13g2/purcell_edp/$(FLOW_VARIANT)/synth_stat.txt

orfs_setting = $$($(ORFS) --silent print-$(1) | sed 's/^$(1): //')
CLOCK_LIBS = SLOW_LIB_FILES="$(call orfs_setting,SLOW_LIB_FILES)" \
             TYP_LIB_FILES="$(call orfs_setting,TYP_LIB_FILES)" \
             FAST_LIB_FILES="$(call orfs_setting,FAST_LIB_FILES)" \
             PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: clock-report clock-report-test utilization utilization-test

# The database is copied first, so that a flow running beside it cannot change it between sessions
clock-report:
	mkdir -p $(CLOCK_WORK)/report
	cp $(CLOCK_DB) $(CLOCK_WORK)/report/clock.odb
	$(CLOCK_LIBS) $(PYTHON_EXE) flow/scripts/clock_report.py $(CLOCK_WORK)/report/clock.odb \
	  --out $(CLOCK_WORK)/report $(foreach spef,$(CLOCK_SPEF),--spef $(spef))

clock-report-test:
	$(CLOCK_LIBS) $(PYTHON_EXE) flow/tests/check_clock_report_bad.py $(CLOCK_TEST_DB) --out $(CLOCK_WORK)/bad

utilization:
	$(PYTHON_EXE) flow/scripts/utilization.py $(FLOORPLAN_DB) $(FINAL_DB) --report $(SYNTH_STAT)

utilization-test:
	$(PYTHON_EXE) flow/tests/check_utilization_bad.py $(FLOORPLAN_DB) $(FINAL_DB) --report $(SYNTH_STAT) \
	  --out $(CLOCK_WORK)/utilization_bad
