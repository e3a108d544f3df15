# hand-off views of the signed-off layout
# The views are written from the layout in build/final as it stands, which
# these targets never remake, with the parasitics that sign-off extracted.
SIGNOFF_RUN ?= $(BUILD)/signoff/run_final
HANDOFF_RUN ?= W6
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/h_handoff
HANDOFF_THREADS ?= 4
# The timer of the read-back and sign-off's differ by up to 17 ps on hold,
# and the models' tables by up to 20 ps at the result port.
HANDOFF_ERROR_NS ?= 0.050
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func bist shift capture

# reports of other targets
# The IR reports come from the own checks of make signoff, and are made here
# only if they are missing. The BIST simulations run here every time.
HANDOFF_IR_FILES ?= $(addprefix $(CHECK_DIR)/ir/,ir_workload.rpt ir_scan.rpt ir_map_VDD.png ir_map_VSS.png)
HANDOFF_PINOUT ?= doc/pinout.rst
HANDOFF_BIST_FILES ?= $(addprefix $(CHECK_DIR)/bist/,bist_sim_slow_1p08V_125C.log \
  bist_sim_fast_1p32V_m40C.log bist_sim_fault_nodelay.log)

# views under test, which a damaged copy can stand in for
HANDOFF_CHECK_LIBS ?= $(HANDOFF_DIR)/lib
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/lef/ocala_fpr.lef
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_LOGS ?= $(HANDOFF_LOGS)

HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/func_views.sdc
HANDOFF_LOGS = $(abspath $(HANDOFF_WORK))/logs

handoff-present = for file in ocala_fpr.odb ocala_fpr.def ocala_fpr.gds; do \
  test -f $(LAYOUT_DIR)/$$file || { echo "no $$file in $(LAYOUT_DIR)"; exit 1; }; done; \
  test -f $(SIGNOFF_RUN)/report.json || { echo "no sign-off report in $(SIGNOFF_RUN)"; exit 1; }
handoff-run = HANDOFF_DB=$(abspath $(LAYOUT_DIR)/ocala_fpr.odb) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  $(layout-run) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_LOGS)
handoff-spef = $(abspath $(SIGNOFF_RUN))/parasitics/$(1).spef
handoff-check-run = $(handoff-run) LOG_DIR=$(abspath $(HANDOFF_CHECK_LOGS))
# The read-back times with openroad, on sign-off's own database for the flat
# reference. laypnr's timer gave 55 to 58 ps less reconvergence credit than
# sign-off's on 1.1's paths captured on the falling edge of clk (run H2),
# where openroad gave sign-off's figures.
HANDOFF_TIMER ?= openroad
handoff-timer-run = $(handoff-check-run) OPENROAD_EXE=$(shell command -v $(HANDOFF_TIMER))

.PHONY: handoff handoff-release handoff-views handoff-reports handoff-check

# 4.0 is handed off here, earlier releases in the work tree of their commit.
handoff:
ifeq ($(RELEASE),4.0)
	$(MAKE) --no-print-directory handoff-release
else ifneq ($(filter 3.0 3.1,$(RELEASE)),)
	$(MAKE) --no-print-directory release-tree-3.1
	$(MAKE) -C $(RELEASE_3_1_TREE) --no-print-directory handoff RELEASE=$(RELEASE) HANDOFF_RUN=$(HANDOFF_RUN)
else ifeq ($(RELEASE),2.0)
	$(MAKE) --no-print-directory release-tree-2.0
	$(MAKE) -C $(RELEASE_2_0_TREE) --no-print-directory handoff RELEASE=2.0 HANDOFF_RUN=$(HANDOFF_RUN)
else
	$(MAKE) --no-print-directory release-tree
	$(MAKE) -C $(RELEASE_TREE) --no-print-directory handoff RELEASE=$(RELEASE) HANDOFF_RUN=$(HANDOFF_RUN)
endif

# The steps run one after another, also under make -j, since the check
# reads the views and the manifest lists everything. A failed read-back
# still leaves the reports and the manifest, and fails the target at the end.
handoff-release:
	@test -n "$(HANDOFF_RUN)" || { echo "give HANDOFF_RUN, the sign-off run of the layout"; exit 1; }
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check; echo $$? > $(HANDOFF_WORK)/check.status
	$(MAKE) --no-print-directory handoff-reports
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  --signoff-run $(SIGNOFF_RUN) --out $(HANDOFF_DIR)/MANIFEST.rst
	cat $(HANDOFF_DIR)/MANIFEST.rst
	@test "$$(cat $(HANDOFF_WORK)/check.status)" = 0 || { echo "hand-off read-back failed: $(HANDOFF_CHECK_DIR)/readback.rst"; exit 1; }

# views
# The Liberty models come from a copy of the functional constraints without
# set_driving_cell, which the model would count into every arc.
handoff-views:
	@$(handoff-present)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_VIEW_SDC)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc/constraints $(HANDOFF_LOGS) $(HANDOFF_WORK)
	cp $(LAYOUT_DIR)/ocala_fpr.gds $(HANDOFF_DIR)/gds/
	{ echo "# constraints/func.sdc without its board driver, written by handoff-views in tools/handoff.mk"; \
	  grep -v '^set_driving_cell' $(SOURCE_DIR)/constraints/func.sdc; } > $(HANDOFF_VIEW_SDC)
	! grep -n 'set_driving_cell' $(HANDOFF_VIEW_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff-spef,$$corner) $(HANDOFF_DIR)/spef/ocala_fpr_$$corner.spef || exit 1; \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(abspath $(HANDOFF_VIEW_SDC)) \
	    HANDOFF_DRIVER_SDC=$(abspath $(SOURCE_DIR)/constraints/func.sdc) \
	    HANDOFF_SPEF=$(call handoff-spef,$$corner) SIGNOFF_MODE=func $(handoff-run) \
	    RUN_SCRIPT=$(abspath scripts/handoff_views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(handoff-run) RUN_SCRIPT=$(abspath scripts/handoff_abstract.tcl) RUN_LOG_NAME_STEM=abstract
	cp $(SOURCE_DIR)/constraints/*.sdc $(SOURCE_DIR)/constraints/*.tcl $(HANDOFF_DIR)/sdc/constraints/
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(abspath $(SOURCE_DIR)/constraints/$$mode.sdc) SIGNOFF_MODE=$$mode \
	    $(handoff-run) RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done

handoff-reports:
	@test -n "$(strip $(HANDOFF_IR_FILES))" || { echo "HANDOFF_IR_FILES is empty"; exit 1; }
	@test -n "$(strip $(HANDOFF_BIST_FILES))" || { echo "HANDOFF_BIST_FILES is empty"; exit 1; }
	for file in $(HANDOFF_IR_FILES); do test -f $$file || { $(MAKE) --no-print-directory ir-drop; break; }; done
	$(MAKE) --no-print-directory bist-sim
	$(MAKE) --no-print-directory bist-sim-fault
	@for file in $(HANDOFF_IR_FILES) $(HANDOFF_PINOUT) $(HANDOFF_BIST_FILES); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(HANDOFF_DIR)/reports/ir $(HANDOFF_DIR)/reports/bist $(HANDOFF_DIR)/doc
	cp $(HANDOFF_IR_FILES) $(HANDOFF_DIR)/reports/ir/
	cp $(HANDOFF_BIST_FILES) $(HANDOFF_DIR)/reports/bist/
	cp $(HANDOFF_PINOUT) $(HANDOFF_DIR)/doc/

# read-back
# Flat timing of the routed design is the reference at each corner. Each
# model is then timed in a wrapper that holds the chip once, and each written
# SDC on the hand-off netlist and SPEF, and all are held to sign-off's report.
handoff-check:
	@$(handoff-present)
	@test -f $(HANDOFF_DIR)/verilog/ocala_fpr.v || { echo "no views in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(abspath $(SOURCE_DIR)/constraints/func.sdc) \
	    HANDOFF_SPEF=$(call handoff-spef,$$corner) SIGNOFF_MODE=func \
	    HANDOFF_OUT=$(abspath $(HANDOFF_CHECK_DIR))/flat_$$corner.tsv $(handoff-timer-run) \
	    HANDOFF_DB=$(abspath $(SIGNOFF_RUN))/layout/final.odb \
	    RUN_SCRIPT=$(abspath scripts/handoff_flat.tcl) RUN_LOG_NAME_STEM=flat_$$corner || exit 1; \
	  python3 scripts/handoff_wrapper_sdc.py $(SOURCE_DIR)/constraints/func.sdc \
	    $(HANDOFF_CHECK_LIBS)/ocala_fpr_$${corner}_res_clk.sdc > $(HANDOFF_CHECK_DIR)/wrapper_$$corner.sdc || exit 1; \
	  HANDOFF_CORNER=$$corner HANDOFF_LIB=$(abspath $(HANDOFF_CHECK_LIBS))/ocala_fpr_$$corner.lib \
	    HANDOFF_LEF=$(abspath $(HANDOFF_CHECK_LEF)) HANDOFF_WRAPPER=$(abspath $(SOURCE_DIR)/tests/handoff/ocala_fpr_wrapper.v) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_CHECK_DIR))/wrapper_$$corner.sdc SIGNOFF_MODE=func \
	    HANDOFF_RES_CLK=$(abspath $(HANDOFF_CHECK_LIBS))/ocala_fpr_$${corner}_res_clk.sdc \
	    HANDOFF_OUT=$(abspath $(HANDOFF_CHECK_DIR))/model_$$corner.tsv $(handoff-check-run) \
	    RUN_SCRIPT=$(abspath scripts/handoff_readback.tcl) RUN_LOG_NAME_STEM=readback_$$corner || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/verilog/ocala_fpr.v \
	      HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/sdc/ocala_fpr_$$mode.sdc \
	      HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/spef/ocala_fpr_$$corner.spef \
	      HANDOFF_OUT=$(abspath $(HANDOFF_CHECK_DIR))/sdc_$${mode}_$$corner.tsv $(handoff-timer-run) \
	      RUN_SCRIPT=$(abspath scripts/handoff_sdc_check.tcl) RUN_LOG_NAME_STEM=sdc_check_$${mode}_$$corner || exit 1; \
	  done; \
	done
	python3 scripts/handoff_check.py --check-dir $(HANDOFF_CHECK_DIR) --report $(SIGNOFF_RUN)/report.json \
	  --handoff-dir $(HANDOFF_DIR) --layout-dir $(LAYOUT_DIR) --error-ns $(HANDOFF_ERROR_NS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --out $(HANDOFF_CHECK_DIR)/readback.rst
