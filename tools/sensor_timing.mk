# sensor lanes at the ends of the sen_clk duty range, one mode and corner a session
SENSOR_LAYOUT_DIR ?= $(LAYOUT_DIR)
SENSOR_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
SENSOR_DIR ?= $(CHECK_DIR)/sensor
SENSOR_MODES ?= func bist
SENSOR_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
SENSOR_THREADS ?= 4

# high times of sen_clk in percent of its period
# The verdict is taken at the two ends of the range, the other high times are
# reported only.
SENSOR_DUTY_MIN ?= 40
SENSOR_DUTY_MAX ?= 60
SENSOR_DUTIES ?= 40 45 50 55 60

# Sign-off's parasitics of each corner, or one SPEF for every corner when
# SENSOR_SPEF is given. The script falls back to estimates only without a
# SPEF, which this target never leaves it.
SENSOR_SPEF ?=
sensor-spef = $(if $(SENSOR_SPEF),$(abspath $(SENSOR_SPEF)),$(abspath $(SENSOR_SIGNOFF_RUN))/parasitics/$(1).spef)

# The script's settings go on the flow's command line, not into the
# environment, because a variable given to this make on its command line
# would reach the flow's make first and win.
sensor-run = $(PNR_RUN) RUN_SCRIPT=$(abspath scripts/sensor_timing.tcl) \
  LAYOUT_DIR=$(abspath $(SENSOR_LAYOUT_DIR)) SENSOR_DUTY_MIN=$(SENSOR_DUTY_MIN) \
  SENSOR_DUTY_MAX=$(SENSOR_DUTY_MAX) SENSOR_DUTIES="$(SENSOR_DUTIES)" \
  WORK_HOME=$(abspath $(SENSOR_DIR))/flow LOG_DIR=$(abspath $(SENSOR_DIR))/logs NUM_CORES=$(SENSOR_THREADS)

.PHONY: sensor-timing

# every mode and corner runs, so that the joined report holds them all
sensor-timing:
	mkdir -p $(SENSOR_DIR)
	rm -f $(SENSOR_DIR)/sensor_*.txt
	status=0; \
	for mode in $(SENSOR_MODES); do \
	  for corner in $(SENSOR_CORNERS); do \
	    report=$(abspath $(SENSOR_DIR))/sensor_$${mode}_$$corner.txt; \
	    $(sensor-run) RUN_LOG_NAME_STEM=sensor_$${mode}_$$corner SIGNOFF_MODE=$$mode \
	      CORNERS=$${corner%%_*} SENSOR_CORNER=$$corner SENSOR_SDC=$(abspath $(SOURCE_DIR))/constraints/$$mode.sdc \
	      SENSOR_SPEF=$(call sensor-spef,$$corner) SENSOR_REPORT=$$report > /dev/null || status=1; \
	    test -f $$report || echo "SENSOR FAIL $$mode $$corner: no report, see $(SENSOR_DIR)/logs/sensor_$${mode}_$$corner.log" \
	      > $$report; \
	    grep -qx "SENSOR PASS $$mode $$corner" $$report || status=1; \
	  done; \
	done; \
	for mode in $(SENSOR_MODES); do \
	  for corner in $(SENSOR_CORNERS); do cat $(SENSOR_DIR)/sensor_$${mode}_$$corner.txt; echo; done; \
	done > $(SENSOR_DIR)/sensor_timing.txt; \
	cat $(SENSOR_DIR)/sensor_timing.txt; \
	exit $$status
