# result port at the pads, as the host takes it
# The testbench's host run goes through the routed netlist with the delays of
# each sign-off corner, and tests/host/host_monitor.sv judges every pad
# transition of res_d and res_valid against the rising edges of res_clk.
HOST_LAYOUT_DIR ?= $(LAYOUT_DIR)
HOST_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
HOST_SRC ?= $(SOURCE_DIR)
HOST_SDC ?= $(HOST_SRC)/constraints/func.sdc
HOST_DIR ?= $(CHECK_DIR)/host
HOST_THREADS ?= 4
HOST_PLUSARGS ?=
HOST_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HOST_DELAYS_slow_1p08V_125C = max
HOST_DELAYS_fast_1p32V_m40C = min

HOST_BENCH_FILES = $(addprefix $(HOST_SRC)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(HOST_SRC)/design.json 2>/dev/null))
HOST_FILES = $(HOST_SRC)/tests/host/host_monitor.sv $(HOST_BENCH_FILES) $(HOST_LAYOUT_DIR)/ocala_fpr.v
HOST_SIM = $(POPPY) sim --seed $(SIM_SEED) --threads $(HOST_THREADS) --build-threads $(HOST_THREADS) \
  --top ocala_fpr_tb --top host_monitor +test=host +pad_delays $(HOST_PLUSARGS)

# The SDF is written by the layout tool in a flow session of its own, whose
# work folders go under HOST_DIR.
HOST_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(HOST_DIR))/flow \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(HOST_THREADS) SDC_FILE=$(abspath $(HOST_SDC)) \
  run SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"

host-lines = grep -E '^ERROR' $(1) | head -n 5; \
  grep -E '^(INFO ID|INFO latency|INFO [0-9]+ results|HOST [0-9]|HOST (bit|worst|violations|PASS|FAIL)|BENCH)' $(1)

.PHONY: host-sim $(addprefix host-sim-,$(HOST_CORNERS))

host-sim: $(addprefix host-sim-,$(HOST_CORNERS))

$(addprefix host-sim-,$(HOST_CORNERS)): host-sim-%:
	test -f $(HOST_LAYOUT_DIR)/ocala_fpr.v && test -f $(HOST_LAYOUT_DIR)/ocala_fpr.odb
	test -f $(HOST_SIGNOFF_RUN)/parasitics/$*.spef
	test -f $(HOST_SRC)/tests/host/host_monitor.sv && test -f $(HOST_SDC)
	mkdir -p $(HOST_DIR)
	SIGNOFF_MODE=func LAYOUT_DIR=$(abspath $(HOST_LAYOUT_DIR)) SDF_SDC=$(abspath $(HOST_SDC)) \
	  SDF_SPEF=$(abspath $(HOST_SIGNOFF_RUN)/parasitics/$*.spef) SDF_FILE=$(abspath $(HOST_DIR)/ocala_fpr_$*.sdf) \
	  $(HOST_FLOW) RUN_SCRIPT=$(abspath scripts/write_sdf.tcl) RUN_LOG_NAME_STEM=write_sdf_$* \
	  LOG_DIR=$(abspath $(HOST_DIR)) CORNERS=$(firstword $(subst _, ,$*)) \
	  > /dev/null || { tail -n 20 $(HOST_DIR)/write_sdf_$*.log; exit 1; }
	grep '^sdf ' $(HOST_DIR)/write_sdf_$*.log
	$(HOST_SIM) -sdf $(HOST_DELAYS_$*):ocala_fpr_tb.dut=$(HOST_DIR)/ocala_fpr_$*.sdf \
	  -tchk_report $(HOST_DIR)/timing_checks_$*.txt $(HOST_FILES) $(SIM_MODELS) \
	  > $(HOST_DIR)/host_sim_$*.log 2>&1; \
	  status=$$?; $(call host-lines,$(HOST_DIR)/host_sim_$*.log); \
	  echo "internal timing checks, reported and not judged:"; $(call bist-timing,$(HOST_DIR)/timing_checks_$*.txt); \
	  grep -q '^BENCH PASS$$' $(HOST_DIR)/host_sim_$*.log && grep -q '^HOST PASS$$' $(HOST_DIR)/host_sim_$*.log \
	  && echo "host-sim $*: pass" && exit $$status; echo "host-sim $*: FAIL"; exit 1
