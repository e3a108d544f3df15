# layout under test
SIGNOFF_STAGE ?= final
LAYOUT_DIR = $(BUILD)/$(SIGNOFF_STAGE)
CHECK_DIR = $(BUILD)/checks/$(SIGNOFF_STAGE)
SIGNOFF_OUT ?= $(BUILD)/signoff/run_$(SIGNOFF_STAGE)
LAYOUT_TARGET = $(if $(filter final,$(SIGNOFF_STAGE)),gds,place)
OWN_CHECKS = scan-sim reset-sim hold-buffers floorplan-check spare-distance gate-faults fault-model repair-bench
# checks that read sign-off's results: the result port at the pads, the
# sensor lanes at the ends of the duty cycle and the timed scan simulation its
# parasitics, the IR drop its activity, parasitics and memory views
LATE_CHECKS = port-timing host-sim scan-sim-timed ir-drop sensor-timing

# The layout is read as it stands and never remade here, since its make
# rules would run the flow again.
layout-present = test -f $(LAYOUT_DIR)/ocala_fpr.def || { echo "no layout in $(LAYOUT_DIR)"; exit 1; }
layout-run = LAYOUT_DEF=$(abspath $(LAYOUT_DIR)/ocala_fpr.def) $(PNR_RUN)

.PHONY: signoff scan-chains hold-buffers floorplan-check ir-drop ir-inputs ir-pictures power-sources drc-full
.PHONY: spare-distance

# spare islands within 200 um of every logic cell, none across an SRAM
SPARE_ROLES = flop_a,flop_b,buf8,mux2,xor2,a22oi,nand2,nor2,inv_a,inv_b,tie_a,tie_b,tie_c,tie_d
spare-distance:
	@$(layout-present)
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_distance.py --no-macro-crossing --roles $(SPARE_ROLES) \
	  --out $(CHECK_DIR)/spare_distance.txt $(LAYOUT_DIR)/ocala_fpr.def > /dev/null \
	  || { tail -n 16 $(CHECK_DIR)/spare_distance.txt; exit 1; }
	tail -n 16 $(CHECK_DIR)/spare_distance.txt

# chain order and capture samples, traced in the DEF
scan-chains:
	@$(layout-present)
	mkdir -p $(CHECK_DIR)/scan
	SCAN_DIR=$(abspath $(CHECK_DIR)/scan) $(layout-run) \
	  RUN_SCRIPT=$(abspath scripts/scan_chains.tcl) RUN_LOG_NAME_STEM=scan_chains_$(subst /,_,$(SIGNOFF_STAGE))

hold-buffers:
	@$(layout-present)
	$(layout-run) RUN_SCRIPT=$(abspath scripts/hold_buffers.tcl) RUN_LOG_NAME_STEM=hold_buffers_$(subst /,_,$(SIGNOFF_STAGE))

# supply feed points for sign-off's IR check, read from the layout
# The points in signoff/ocala_fpr.toml must lie on the pad wires, so they are
# taken again whenever the floorplan moves. The floorplan check fails while
# they differ from the layout's.
power-sources:
	@$(layout-present)
	$(layout-run) RUN_SCRIPT=$(abspath scripts/power_sources.tcl) RUN_LOG_NAME_STEM=power_sources_$(subst /,_,$(SIGNOFF_STAGE))

# the placed layout too, which alone is held to the planned utilization
floorplan-check:
	@$(layout-present)
	$(if $(filter-out place,$(SIGNOFF_STAGE)),$(MAKE) --no-print-directory floorplan-check \
	  SIGNOFF_STAGE=place LAYOUT_DIR=$(BUILD)/place CHECK_DIR=$(BUILD)/checks/place)
	LAYOUT_STAGE=$(SIGNOFF_STAGE) SIGNOFF_CONFIG=$(abspath $(SIGNOFF_CONFIG)) $(layout-run) \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=floorplan_$(subst /,_,$(SIGNOFF_STAGE))

# static drop of each load, then the higher one with its margin
# Power and drop come from openroad, as in sign-off. On the same placed design
# and workload laypnr gave 70 mW and a VDD drop of 65 mV where openroad gave
# 38 mW and 11 mV.
IR_TOOL ?= openroad
# openroad fills its IR heat map, which gives the drop maps and the drop at
# the feed points, only in GUI mode, so it runs with -gui on an offscreen
# display. The openroad logs stay beside the reports.
ir-run = QT_QPA_PLATFORM=offscreen $(layout-run) OPENROAD_EXE=$(shell command -v $(IR_TOOL)) OR_ARGS=-gui \
  LOG_DIR=$(abspath $(CHECK_DIR)/ir) RUN_SCRIPT=$(abspath scripts/ir_drop.tcl)

# The workload is read with sign-off's activity of the workload run, its
# typical-corner SPEF and its views of the memories, so that the timer gives
# sign-off's core power. IR_BASIS=simulation takes the simulator's dump of
# shots 4 to 6 and the flow's extraction instead, for a layout without a
# sign-off run. At 2.0 that basis gave 89.3 mW against 95.6 mW, because the
# ring banks write less in those shots than over the whole test.
IR_BASIS ?= signoff
ifeq ($(IR_BASIS),signoff)
IR_WORKLOAD_ACTIVITY = $(SIGNOFF_OUT)/activity/activity.tcl
IR_SPEF = $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
IR_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SIGNOFF_OUT)/power/macro0.lib $(SIGNOFF_OUT)/power/macro1.lib
IR_SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json
IR_ACTIVITY = activity-scan
else ifeq ($(IR_BASIS),simulation)
IR_WORKLOAD_ACTIVITY = $(CHECK_DIR)/ir/workload.vcd
IR_ACTIVITY = activity-workload activity-scan
else
$(error IR_BASIS is signoff or simulation)
endif

ir-inputs:
	@$(layout-present)
	@for file in $(IR_SPEF) $(IR_LIBS) $(IR_SIGNOFF_REPORT) $(filter-out %.vcd,$(IR_WORKLOAD_ACTIVITY)); do \
	  test -f $$file || { echo "ir drop: no $$file"; exit 1; }; \
	done

ir-drop: ir-inputs $(IR_ACTIVITY)
	LOAD_NAME=workload LOAD_MODE=func LOAD_SDC=$(abspath $(SOURCE_DIR)/constraints/func.sdc) \
	  LOAD_SCOPE=ocala_fpr_tb/dut LOAD_ACTIVITY=$(abspath $(IR_WORKLOAD_ACTIVITY)) \
	  LOAD_SPEF=$(abspath $(IR_SPEF)) LOAD_LIBS="$(abspath $(IR_LIBS))" \
	  IR_DIR=$(abspath $(CHECK_DIR)/ir) $(ir-run) RUN_LOG_NAME_STEM=ir_workload_$(subst /,_,$(SIGNOFF_STAGE))
	LOAD_NAME=scan LOAD_MODE=shift LOAD_SDC=$(abspath $(SOURCE_DIR)/constraints/shift.sdc) \
	  LOAD_SCOPE=scan_tb/dut LOAD_ACTIVITY=$(abspath $(CHECK_DIR)/ir/scan.vcd) \
	  LOAD_SPEF=$(abspath $(IR_SPEF)) LOAD_LIBS="$(abspath $(IR_LIBS))" \
	  IR_DIR=$(abspath $(CHECK_DIR)/ir) $(ir-run) RUN_LOG_NAME_STEM=ir_scan_$(subst /,_,$(SIGNOFF_STAGE))
	rm -f $(CHECK_DIR)/ir/*.vcd
	python3 scripts/ir_report.py $(CHECK_DIR)/ir $(SIGNOFF_CONFIG) $(IR_SIGNOFF_REPORT)
	python3 scripts/ir_summary.py $(CHECK_DIR)/ir

# the drop maps of the higher load, reduced for runs/
ir-pictures: $(CHECK_DIR)/ir/ir_map_VDD.png $(CHECK_DIR)/ir/ir_map_VSS.png
	for net in VDD VSS; do \
	  convert $(CHECK_DIR)/ir/ir_map_$$net.png -resize 480x -colors 64 runs/ir_map_$$net.png || exit 1; \
	done

# the kit's whole DRC deck, extra rules included, on the layout as it stands
# A release over 10,000 cells leaves the extra rules out, so they run here on
# a copy of the configuration that differs from it in that key alone.
DRC_FULL_DIR = $(BUILD)/signoff/drc_full_config
DRC_FULL_OUT = $(BUILD)/signoff/drc_full_$(subst /,_,$(SIGNOFF_STAGE))

drc-full:
	@$(layout-present)
	mkdir -p $(DRC_FULL_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_FULL_DIR)/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^extra_rules = true$$' $(DRC_FULL_DIR)/$(notdir $(SIGNOFF_CONFIG))
	signoff run $(DRC_FULL_DIR)/$(notdir $(SIGNOFF_CONFIG)) -D stage=$(SIGNOFF_STAGE) --only drc --out $(DRC_FULL_OUT)

# from sources to a verdict
# 4.0 is signed off here. RELEASE=3.1, 3.0, 2.0, 1.1 or 1.0 signs off that
# release in the work tree of its commit, with that commit's own targets and
# checks. The frozen outline of 4.0 is read from 1.0's rebuilt final DEF.
# 2.0's work tree builds 1.0 first with RELEASE=1.0, since its own sign-off
# would otherwise build 1.0 with RELEASE=2.0 from this make's command line,
# which the commit of 1.1 does not know.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
.PHONY: signoff-release signoff-layout

signoff:
ifeq ($(RELEASE),4.0)
	$(MAKE) --no-print-directory signoff-release
else ifneq ($(filter 3.0 3.1,$(RELEASE)),)
	$(MAKE) --no-print-directory release-tree-3.1
	$(MAKE) -C $(RELEASE_3_1_TREE) --no-print-directory signoff RELEASE=$(RELEASE) THREADS=$(THREADS) \
	  SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
else ifeq ($(RELEASE),2.0)
	$(MAKE) --no-print-directory release-tree-2.0
	$(MAKE) -C $(RELEASE_2_0_TREE) --no-print-directory release-build RELEASE=1.0 THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE_2_0_TREE) --no-print-directory signoff RELEASE=2.0 THREADS=$(THREADS) \
	  SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
else
	$(MAKE) --no-print-directory release-tree
	$(MAKE) -C $(RELEASE_TREE) --no-print-directory signoff RELEASE=$(RELEASE) THREADS=$(THREADS) \
	  SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
endif

# Sign-off runs in the background while the own checks run, and each own
# check keeps going after another fails, so that the summary has them all.
signoff-layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place $(LAYOUT_TARGET)
	test -f $(RELEASE_TREE)/build/final/ocala_fpr.def || $(MAKE) --no-print-directory release-build

signoff-release: signoff-layout
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)
	{ signoff run $(SIGNOFF_CONFIG) -D stage=$(SIGNOFF_STAGE) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(CHECK_DIR)/signoff.log 2>&1; echo $$? > $(CHECK_DIR)/signoff.status; } & \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(CHECK_DIR)/$$check.log 2>&1; \
	  echo $$? > $(CHECK_DIR)/$$check.status; \
	done; \
	wait
	for check in $(LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PORT_DIR=$(CHECK_DIR)/port HOST_DIR=$(CHECK_DIR)/host \
	    > $(CHECK_DIR)/$$check.log 2>&1; \
	  echo $$? > $(CHECK_DIR)/$$check.status; \
	done
	python3 scripts/signoff_summary.py $(CHECK_DIR) signoff/pending $(OWN_CHECKS) $(LATE_CHECKS)
