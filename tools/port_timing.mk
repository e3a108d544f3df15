# result port against its targets at the pads, one corner a session
PORT_LAYOUT_DIR ?= $(LAYOUT_DIR)
PORT_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
PORT_SDC ?= $(SOURCE_DIR)/constraints/func.sdc
PORT_DIR ?= $(BUILD)/checks/port
PORT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
PORT_THREADS ?= 4

# Sign-off's parasitics of each corner, or one SPEF for every corner when
# PORT_SPEF is given. The flow's own SPEF must then be its copy without the
# port nets (ocala_fpr_without_ports.spef), since the full one charges the
# pads' pin metal to the ports twice.
PORT_SPEF ?=
port-spef = $(if $(PORT_SPEF),$(abspath $(PORT_SPEF)),$(abspath $(PORT_SIGNOFF_RUN))/parasitics/$(1).spef)

# The script's settings go on the flow's command line, not into the
# environment, because a variable given to this make on its command line
# would reach the flow's make first and win.
port-run = $(PNR_RUN) RUN_SCRIPT=$(abspath scripts/port_timing.tcl) SIGNOFF_MODE=func \
  LAYOUT_DIR=$(abspath $(PORT_LAYOUT_DIR)) PORT_SDC=$(abspath $(PORT_SDC)) \
  WORK_HOME=$(abspath $(PORT_DIR))/flow LOG_DIR=$(abspath $(PORT_DIR))/logs NUM_CORES=$(PORT_THREADS)

.PHONY: port-timing

# every corner runs, so that the table holds them all
port-timing:
	mkdir -p $(PORT_DIR)
	rm -f $(PORT_DIR)/port_*.txt
	status=0; \
	for corner in $(PORT_CORNERS); do \
	  $(port-run) RUN_LOG_NAME_STEM=port_$$corner CORNERS=$${corner%%_*} PORT_CORNER=$$corner \
	    PORT_SPEF=$(call port-spef,$$corner) PORT_REPORT=$(abspath $(PORT_DIR))/port_$$corner.txt \
	    > /dev/null || status=1; \
	  grep -q '^PORT PASS' $(PORT_DIR)/port_$$corner.txt 2> /dev/null || status=1; \
	  test -f $(PORT_DIR)/port_$$corner.txt || echo "PORT FAIL $$corner: no report, see $(PORT_DIR)/logs/port_$$corner.log" \
	    > $(PORT_DIR)/port_$$corner.txt; \
	done; \
	for corner in $(PORT_CORNERS); do cat $(PORT_DIR)/port_$$corner.txt; echo; done > $(PORT_DIR)/port_timing.txt; \
	cat $(PORT_DIR)/port_timing.txt; \
	exit $$status
