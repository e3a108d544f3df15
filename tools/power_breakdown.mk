# power by group at the functional peak, from sign-off's power table
POWER_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
POWER_DIR ?= $(CHECK_DIR)/power
POWER_CORNER ?= typ_1p20V_25C
POWER_SDC ?= $(SOURCE_DIR)/constraints/func.sdc
POWER_THREADS ?= 4
POWER_RUN_NAME ?=

# The SRAM views are sign-off's own, which its table was computed with.
POWER_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(POWER_SIGNOFF_RUN)/power/macro0.lib $(POWER_SIGNOFF_RUN)/power/macro1.lib

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/clock_pins.tsv $(POWER_DIR)/power_breakdown.txt
	POWER_LIBS="$(abspath $(POWER_LIBS))" \
	  POWER_ODB=$(abspath $(POWER_SIGNOFF_RUN))/layout/final.odb \
	  POWER_SPEF=$(abspath $(POWER_SIGNOFF_RUN))/parasitics/$(POWER_CORNER).spef \
	  POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF_RUN))/activity/activity.tcl \
	  POWER_SDC=$(abspath $(POWER_SDC)) POWER_CLOCK_TABLE=$(abspath $(POWER_DIR))/clock_pins.tsv \
	  openroad -threads $(POWER_THREADS) -no_init -exit scripts/power_clock_pins.tcl \
	  > $(POWER_DIR)/clock_pins.log 2>&1 || { tail -n 5 $(POWER_DIR)/clock_pins.log; exit 1; }
	python3 scripts/power_breakdown.py --report $(POWER_SIGNOFF_RUN)/report.json \
	  $(if $(POWER_RUN_NAME),--run $(POWER_RUN_NAME)) \
	  $(POWER_SIGNOFF_RUN)/power/instances.tsv $(POWER_DIR)/clock_pins.tsv > $(POWER_DIR)/power_breakdown.txt
	cat $(POWER_DIR)/power_breakdown.txt
