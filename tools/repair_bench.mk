BUILD ?= build
PDK_ROOT ?= /opt/pdk
KIT_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

REPAIR_DIR = $(BUILD)/repair_bench
REPAIR_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REPAIR_TESTS = rows_meet rx_restart cut_last reset_snapshot
REPAIR_THREADS ?= 4

# kit models, read as libraries so that only the cells in use are built
REPAIR_MODELS = $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                -v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                -v $(KIT_LIB)/sg13g2_io/verilog/sg13g2_io.v \
                -v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                -v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                -v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                -v $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: repair-bench

# The kit's pad models declare the pad pin inout, which Verilator takes for a write to the
# top's inputs (ASSIGNIN). Each failed check calls $error, and the error limit is raised so that
# a run goes on to its verdict line instead of stopping at the first.
repair-bench:
	mkdir -p $(REPAIR_DIR)
	verilator --binary --timing -j $(REPAIR_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL -DUNIT_DELAY= -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module repair_tb --Mdir $(REPAIR_DIR)/obj -o repair_bench \
	  $(REPAIR_MODELS) $(REPAIR_SOURCES) model/ocala_model_pkg.sv tests/repair/repair_tb.sv \
	  > $(REPAIR_DIR)/build.log 2>&1 || { tail -n 20 $(REPAIR_DIR)/build.log; exit 1; }
	status=0; \
	for test in $(REPAIR_TESTS); do \
	  $(REPAIR_DIR)/obj/repair_bench +test=$$test +verilator+error+limit+1000 > $(REPAIR_DIR)/$$test.log 2>&1; \
	  grep -E '^INFO .*(lost|largest|markers|SHOT_CYCLES 1023)' $(REPAIR_DIR)/$$test.log; \
	  grep -m 3 'Assertion failed' $(REPAIR_DIR)/$$test.log; \
	  verdict=$$(grep -v '^- ' $(REPAIR_DIR)/$$test.log | tail -n 1); \
	  echo "$$test: $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || status=1; \
	done; \
	exit $$status
