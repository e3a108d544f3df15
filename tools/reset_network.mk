# core reset tree of the layout, one corner and one mode a session
RESET_LAYOUT_DIR ?= $(LAYOUT_DIR)
RESET_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
RESET_DIR ?= $(CHECK_DIR)/reset
RESET_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
RESET_MODES ?= func capture
RESET_THREADS ?= 4

# The settings go on the flow's command line for the same reason as in
# port_timing.mk.
reset-run = $(PNR_RUN) RUN_SCRIPT=$(abspath scripts/reset_network.tcl) \
  LAYOUT_DIR=$(abspath $(RESET_LAYOUT_DIR)) WORK_HOME=$(abspath $(RESET_DIR))/flow \
  LOG_DIR=$(abspath $(RESET_DIR))/logs NUM_CORES=$(RESET_THREADS)

.PHONY: reset-network

# every session runs, so that the table holds them all
reset-network:
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/reset_*.txt
	status=0; \
	for corner in $(RESET_CORNERS); do \
	  for mode in $(RESET_MODES); do \
	    report=$(abspath $(RESET_DIR))/reset_$${corner}_$$mode.txt; \
	    $(reset-run) RUN_LOG_NAME_STEM=reset_$${corner}_$$mode CORNERS=$${corner%%_*} RESET_CORNER=$$corner \
	      RESET_MODE=$$mode SIGNOFF_MODE=$$mode RESET_SDC=$(abspath $(SOURCE_DIR)/constraints/$$mode.sdc) \
	      RESET_SPEF=$(abspath $(RESET_SIGNOFF_RUN))/parasitics/$$corner.spef RESET_REPORT=$$report \
	      > /dev/null || status=1; \
	    grep -q '^RESET DONE' $$report 2> /dev/null || status=1; \
	    test -f $$report || echo "RESET FAIL $$corner $$mode: no report, see $(RESET_DIR)/logs/reset_$${corner}_$$mode.log" \
	      > $$report; \
	  done; \
	done; \
	{ printf '%-16s %-8s %6s %9s %9s %7s %13s %-9s %9s %9s\n' corner mode pins earliest latest spread \
	    levels check recovery removal; \
	  for corner in $(RESET_CORNERS); do \
	    for mode in $(RESET_MODES); do \
	      report=$(RESET_DIR)/reset_$${corner}_$$mode.txt; \
	      grep '^RESET FAIL' $$report; \
	      awk '$$1 == "summary" { printf "%-16s %-8s %6d %9.3f %9.3f %7.3f %13s %-9s %9s %9s\n", \
	        $$2, $$3, $$5, $$6, $$8, $$11, $$7 "/" $$9 "/" $$10, $$12, $$13, $$15 }' $$report; \
	    done; \
	  done; \
	  echo; \
	  echo "Times are in ns from the synchroniser's output (func) or the rst_n port (capture)."; \
	  echo "Levels are buffers to the earliest and latest pin and the most on any pin."; \
	  echo "Each session's report in $(RESET_DIR) names the pins."; \
	} > $(RESET_DIR)/reset_network.txt; \
	cat $(RESET_DIR)/reset_network.txt; \
	exit $$status
