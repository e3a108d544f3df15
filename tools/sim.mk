POPPY ?= poppy
SIM_SEED ?= 1

# the kit's cell, pad and memory models, and the bond pad's own
SIM_MODELS = $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_LIB)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             tests/models/bondpad_70x70.v
NETLIST_SIM = $(POPPY) sim -nospecify --seed $(SIM_SEED)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

.PHONY: scan-sim reset-sim activity-workload activity-scan scan-loads scan-loads-targeted scan-loads-stuck

# production pattern set: random loads from a seed, the committed loads aimed
# at the enable faults that those miss (scripts/scan_loads.py), then the
# committed loads for the stuck-at faults that all of those leave
# (scripts/stuck_loads.py)
SCAN_RANDOM_LOADS ?= 64
SCAN_LOAD_SEED ?= 1
SCAN_TARGETED_LOADS ?= tests/cases/scan_loads_targeted.mem
SCAN_STUCK_LOADS ?= tests/cases/scan_loads_stuck.mem
SCAN_STUCK_PROOFS ?= tests/cases/scan_loads_stuck_proofs.txt
SCAN_LOAD_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_LOADS = $(CHECK_DIR)/scan/scan_loads.mem
scan-load-count = $$(( $$(grep -vc '^//' $(SCAN_LOADS)) / 8 ))
SCAN_LOAD_ARGS = -G LOADS=$(scan-load-count) +loads=$(abspath $(SCAN_LOADS))

scan-loads: scan-chains
	python3 scripts/scan_loads.py --chains $(CHECK_DIR)/scan/chains.txt --random $(SCAN_RANDOM_LOADS) \
	  --seed $(SCAN_LOAD_SEED) --random-out $(CHECK_DIR)/scan/scan_loads_random.mem
	grep -q '^// .* that $(SCAN_RANDOM_LOADS) random loads (seed $(SCAN_LOAD_SEED)) miss' $(SCAN_TARGETED_LOADS) \
	  || { echo "$(SCAN_TARGETED_LOADS) was not made for $(SCAN_RANDOM_LOADS) random loads of seed $(SCAN_LOAD_SEED)"; exit 1; }
	earlier=$$(( $(SCAN_RANDOM_LOADS) + $$(grep -vc '^//' $(SCAN_TARGETED_LOADS)) / 8 )); \
	grep -q "^// .* stuck-at faults that $$earlier earlier loads leave undetected" $(SCAN_STUCK_LOADS) \
	  || { echo "$(SCAN_STUCK_LOADS) was not made after $$earlier earlier loads"; exit 1; }
	cat $(CHECK_DIR)/scan/scan_loads_random.mem $(SCAN_TARGETED_LOADS) $(SCAN_STUCK_LOADS) > $(SCAN_LOADS)
	echo "scan loads: $(scan-load-count) ($(SCAN_RANDOM_LOADS) random, seed $(SCAN_LOAD_SEED))"

# the targeted loads again, from the layout under test (not run by sign-off)
scan-loads-targeted: scan-chains
	python3 scripts/scan_loads.py --chains $(CHECK_DIR)/scan/chains.txt --random $(SCAN_RANDOM_LOADS) \
	  --seed $(SCAN_LOAD_SEED) --random-out $(CHECK_DIR)/scan/scan_loads_random.mem \
	  --netlist $(LAYOUT_DIR)/ocala_fpr.v --liberty $(SCAN_LOAD_LIBERTY) --gates $(CHECK_DIR)/scan/gates.txt \
	  --targeted-out $(SCAN_TARGETED_LOADS) --report $(CHECK_DIR)/scan/scan_loads_targeted.txt

# the stuck-at loads again, from the layout under test (not run by sign-off)
STUCK_LOAD_JOBS ?= $(THREADS)
STUCK_LOAD_TOTAL ?= 1000

scan-loads-stuck: scan-loads-targeted
	cat $(CHECK_DIR)/scan/scan_loads_random.mem $(SCAN_TARGETED_LOADS) > $(CHECK_DIR)/scan/scan_loads_earlier.mem
	ulimit -s unlimited; python3 scripts/stuck_loads.py --chains $(CHECK_DIR)/scan/chains.txt \
	  --netlist $(LAYOUT_DIR)/ocala_fpr.v --liberty $(SCAN_LOAD_LIBERTY) --loads $(CHECK_DIR)/scan/scan_loads_earlier.mem \
	  --total $(STUCK_LOAD_TOTAL) --seed $(SCAN_LOAD_SEED) --jobs $(STUCK_LOAD_JOBS) \
	  --out $(SCAN_STUCK_LOADS) --proofs $(SCAN_STUCK_PROOFS)

# shift and capture through every chain, and each load of the pattern set
# The loads run in SCAN_SIM_SLICES slices side by side, each after the chain
# test, since the whole set takes about 9 s a load. Their unloads are joined
# into the zero-delay unload that the timed runs are compared with: a
# capture's unload depends on its own load alone, and every slice's chain
# test shifts the same data.
SCAN_SIM_SLICES ?= 7
SCAN_SLICE_DIR = $(CHECK_DIR)/scan/slices

scan-sim: scan-loads
	rm -rf $(SCAN_SLICE_DIR)
	mkdir -p $(SCAN_SLICE_DIR) $(SCAN_TIMED_DIR)
	rm -f $(SCAN_TIMED_DIR)/unload_zero_delay.txt
	grep -v '^//' $(SCAN_LOADS) | awk -v slices=$(SCAN_SIM_SLICES) -v dir=$(SCAN_SLICE_DIR) \
	  '{ line[NR] = $$0 } END { loads = NR / 8; size = int((loads + slices - 1) / slices); \
	     for (s = 0; s * size < loads; s++) { first = s * size; count = (loads - first < size) ? loads - first : size; \
	       print s, first, count > (dir "/slices.txt"); \
	       for (i = first * 8 + 1; i <= (first + count) * 8; i++) print line[i] > (dir "/loads_" s ".mem") } }'
	while read -r slice first count; do \
	  $(NETLIST_SIM) --top scan_tb +incdir+$(CHECK_DIR)/scan -G LOADS=$$count +loads=$(abspath $(SCAN_SLICE_DIR))/loads_$$slice.mem \
	    +unload=$(SCAN_SLICE_DIR)/unload_$$slice.txt $(SOURCE_DIR)/tests/scan/scan_tb.sv $(LAYOUT_DIR)/ocala_fpr.v $(SIM_MODELS) \
	    > $(SCAN_SLICE_DIR)/scan_sim_$$slice.log 2>&1 & \
	done < $(SCAN_SLICE_DIR)/slices.txt; wait
	status=0; \
	while read -r slice first count; do \
	  log=$(SCAN_SLICE_DIR)/scan_sim_$$slice.log; \
	  if test $$slice -eq 0; then grep -E '^chain' $$log; fi; \
	  grep -E '^(capture|ERROR)' $$log | grep -v '^capture [0-9]*: chain'; \
	  grep -q '^SCAN PASS' $$log || { echo "slice $$slice, loads $$first to $$((first + count - 1)): no SCAN PASS in $$log"; status=1; }; \
	done < $(SCAN_SLICE_DIR)/slices.txt; \
	test $$status -eq 0 || { echo "SCAN FAIL"; exit 1; }; \
	slices=$$(wc -l < $(SCAN_SLICE_DIR)/slices.txt); \
	for slice in $$(seq 0 $$((slices - 1))); do cat $(SCAN_SLICE_DIR)/unload_$$slice.txt; done \
	  | awk -v slices=$$slices '{ key = $$1 " " $$2; if (!(key in bits)) { order[++n] = key; bits[key] = $$3; first[key] = substr($$3, 1, 1); seen[key] = 1; next } \
	      if (substr($$3, 1, 1) != first[key]) bad++; bits[key] = bits[key] substr($$3, 2); seen[key]++ } \
	    END { for (i = 1; i <= n; i++) { if (seen[order[i]] != slices) bad++; print order[i], bits[order[i]] } exit bad > 0 }' \
	  > $(SCAN_TIMED_DIR)/unload_zero_delay.txt \
	  || { echo "SCAN FAIL: the slices' unloads do not join"; rm -f $(SCAN_TIMED_DIR)/unload_zero_delay.txt; exit 1; }; \
	md5sum < $(SCAN_LOADS) > $(SCAN_TIMED_DIR)/unload_zero_delay.md5
	echo "SCAN PASS: $(scan-load-count) loads in $$(wc -l < $(SCAN_SLICE_DIR)/slices.txt) slices, unload of $$(wc -l < $(SCAN_TIMED_DIR)/unload_zero_delay.txt) registers joined"

# four states from reset: no output unknown, results from unwritten memories
reset-sim:
	@$(layout-present)
	mkdir -p $(CHECK_DIR)/reset
	$(NETLIST_SIM) --top reset_tb $(SOURCE_DIR)/tests/reset/reset_tb.sv $(LAYOUT_DIR)/ocala_fpr.v $(SIM_MODELS) \
	  > $(CHECK_DIR)/reset/reset_sim.log 2>&1; \
	  status=$$?; grep -E '^(reset|ERROR|RESET)' $(CHECK_DIR)/reset/reset_sim.log; \
	  grep -q '^RESET PASS' $(CHECK_DIR)/reset/reset_sim.log && exit $$status; exit 1

# activity of the two loads for the drop
# The workload's window ends the run, so its bench verdict is not printed.
activity-workload:
	@$(layout-present)
	mkdir -p $(CHECK_DIR)/ir
	$(NETLIST_SIM) --top ocala_fpr_tb --top workload_window +test=workload \
	  +vcd=$(CHECK_DIR)/ir/workload.vcd $(SOURCE_DIR)/tests/power/workload_window.sv $(BENCH_FILES) \
	  $(LAYOUT_DIR)/ocala_fpr.v $(SIM_MODELS) > $(CHECK_DIR)/ir/workload_sim.log 2>&1
	grep '^WINDOW' $(CHECK_DIR)/ir/workload_sim.log

activity-scan: scan-chains
	mkdir -p $(CHECK_DIR)/ir
	$(NETLIST_SIM) --top scan_tb +incdir+$(CHECK_DIR)/scan +vcd=$(CHECK_DIR)/ir/scan.vcd \
	  $(SOURCE_DIR)/tests/scan/scan_tb.sv $(LAYOUT_DIR)/ocala_fpr.v $(SIM_MODELS) > $(CHECK_DIR)/ir/scan_sim.log 2>&1

# memory BIST through SPI on the routed netlist
# Poppy takes SDF. Each sign-off corner runs with delays written from the
# routed database and that corner's SPEF from the sign-off run, the slow
# corner with its maximum delays and the fast one with its minimum delays.
SIGNOFF_RUN ?= $(BUILD)/signoff/run_final
BIST_THREADS ?= 2
BIST_CORNERS = slow_1p08V_125C fast_1p32V_m40C
BIST_DELAYS_slow_1p08V_125C = max
BIST_DELAYS_fast_1p32V_m40C = min
BIST_DIR = $(CHECK_DIR)/bist
BIST_SIM = $(POPPY) sim --seed $(SIM_SEED) --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) --top bist_tb
BIST_FILES = $(SOURCE_DIR)/tests/bist/bist_tb.sv $(LAYOUT_DIR)/ocala_fpr.v
BIST_PLUSARGS ?=

# one stuck-at-1 cell in one memory
BIST_FAULT ?= state_b_lo
BIST_FAULT_ADDRESS ?= 300
BIST_FAULT_BIT ?= 17
BIST_CORE_MODELS = $(filter %_core_behavioral_bm_bist.v %_core_behavioral_bm_bist_ideal.v,$(SIM_MODELS))
BIST_FAULT_LOG = $(BIST_DIR)/bist_sim_fault_nodelay.log

bist-lines = grep -E '^(memory|spi_miso|bist|sram fault|ERROR|BIST)' $(1)
bist-passed = grep -q '^BIST PASS$$' $(1)

# timing checks
# Poppy reports violations and leaves the registers as they are, so the
# report decides. A violation is accepted only on the first stage of a
# synchroniser.
bist-timing = awk -F '\t' \
  'NR == 1 { header = ($$1 == "t" && $$2 == "instance"); next } \
   $$2 ~ /_sync\.stage1_q|u_sample\.stage_q/ { first_stage++; next } \
   { other++; if (other <= 10) print "timing check: " $$0 } \
   END { printf "timing checks: %d on synchroniser first stages, %d others\n", first_stage, other; \
         exit !header || other > 0 }' $(1)

.PHONY: bist-sim bist-sim-nodelay bist-sim-fault $(addprefix bist-sim-,$(BIST_CORNERS))

bist-sim: $(addprefix bist-sim-,$(BIST_CORNERS))

# The SDF is written anew for every run, so that it always matches the layout
# and the SPEF in use.
$(addprefix bist-sim-,$(BIST_CORNERS)): bist-sim-%:
	@$(layout-present)
	test -f $(SIGNOFF_RUN)/parasitics/$*.spef
	mkdir -p $(BIST_DIR)
	SIGNOFF_MODE=bist LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) SDF_SDC=$(abspath $(SOURCE_DIR)/constraints/bist.sdc) \
	  SDF_SPEF=$(abspath $(SIGNOFF_RUN)/parasitics/$*.spef) SDF_FILE=$(abspath $(BIST_DIR)/ocala_fpr_$*.sdf) \
	  $(PNR_RUN) RUN_SCRIPT=$(abspath scripts/write_sdf.tcl) RUN_LOG_NAME_STEM=write_sdf_$* \
	  LOG_DIR=$(abspath $(BIST_DIR)) CORNERS=$(firstword $(subst _, ,$*)) NUM_CORES=$(BIST_THREADS) \
	  > /dev/null || { tail -n 20 $(BIST_DIR)/write_sdf_$*.log; exit 1; }
	grep '^sdf ' $(BIST_DIR)/write_sdf_$*.log
	$(BIST_SIM) $(BIST_PLUSARGS) -sdf $(BIST_DELAYS_$*):bist_tb.dut=$(BIST_DIR)/ocala_fpr_$*.sdf \
	  -tchk_report $(BIST_DIR)/timing_checks_$*.txt $(BIST_FILES) $(SIM_MODELS) \
	  > $(BIST_DIR)/bist_sim_$*.log 2>&1; \
	  status=$$?; $(call bist-lines,$(BIST_DIR)/bist_sim_$*.log); \
	  $(call bist-timing,$(BIST_DIR)/timing_checks_$*.txt); timing=$$?; \
	  $(call bist-passed,$(BIST_DIR)/bist_sim_$*.log) && test $$timing -eq 0 && exit $$status; exit 1

bist-sim-nodelay:
	@$(layout-present)
	mkdir -p $(BIST_DIR)
	$(BIST_SIM) $(BIST_PLUSARGS) -nospecify $(BIST_FILES) $(SIM_MODELS) > $(BIST_DIR)/bist_sim_nodelay.log 2>&1; \
	  status=$$?; $(call bist-lines,$(BIST_DIR)/bist_sim_nodelay.log); \
	  $(call bist-passed,$(BIST_DIR)/bist_sim_nodelay.log) && exit $$status; exit 1

# The copies of the memory cores go to the check folder and are made again
# for every run. The run passes only if the testbench fails, on that memory
# alone, with the fault armed in exactly one instance.
bist-sim-fault:
	@$(layout-present)
	rm -rf $(BIST_DIR)/fault
	python3 $(SOURCE_DIR)/tests/bist/sram_fault.py $(BIST_DIR)/fault $(BIST_CORE_MODELS)
	$(BIST_SIM) -nospecify +sram_fault=$(BIST_FAULT) +sram_fault_address=$(BIST_FAULT_ADDRESS) \
	  +sram_fault_bit=$(BIST_FAULT_BIT) $(BIST_FILES) $(filter-out $(BIST_CORE_MODELS),$(SIM_MODELS)) \
	  $(BIST_DIR)/fault/*.sv > $(BIST_FAULT_LOG) 2>&1; \
	  status=$$?; $(call bist-lines,$(BIST_FAULT_LOG)); \
	  test $$status -ne 0 \
	  && test $$(grep -c '^sram fault: ' $(BIST_FAULT_LOG)) -eq 1 \
	  && test $$(grep -c '^memory .* fail$$' $(BIST_FAULT_LOG)) -eq 1 \
	  && grep -q '^memory $(BIST_FAULT) fail$$' $(BIST_FAULT_LOG) \
	  && grep -q '^BIST FAIL: $(BIST_FAULT)$$' $(BIST_FAULT_LOG) \
	  && echo "BIST FAULT FOUND: $(BIST_FAULT) alone" && exit 0; \
	  echo "BIST FAULT MISSED: $(BIST_FAULT) at address $(BIST_FAULT_ADDRESS), bit $(BIST_FAULT_BIT)"; exit 1

# shift and capture with SDF at both corners
# The delays are written as for BIST, with scan_en free and the scan input
# checks kept. A
# timed run passes when its chains shift, no timing check fires outside a
# synchroniser's first stage, and its unload equals the zero-delay run's bit
# for bit.
SCAN_TIMED_DIR ?= $(CHECK_DIR)/scan_timed
SCAN_TIMED_BENCH ?= $(SOURCE_DIR)/tests/scan/scan_tb.sv
SCAN_TIMED_THREADS ?= 2
SCAN_TIMED_SIM = $(POPPY) sim --seed $(SIM_SEED) --threads $(SCAN_TIMED_THREADS) --build-threads $(SCAN_TIMED_THREADS) \
  --top scan_tb +incdir+$(CHECK_DIR)/scan $(SCAN_LOAD_ARGS) $(SCAN_TIMED_BENCH) $(LAYOUT_DIR)/ocala_fpr.v $(SIM_MODELS)
scan-timed-lines = grep -E '^(chain|capture|ERROR|SCAN)' $(1)

.PHONY: scan-sim-timed scan-sim-zero-delay scan-sim-timed-fault $(addprefix scan-sim-timed-,$(BIST_CORNERS))

# The corners run side by side.
scan-sim-timed: scan-sim-zero-delay
	$(MAKE) --no-print-directory -j 2 -o scan-sim-zero-delay $(addprefix scan-sim-timed-,$(BIST_CORNERS))

# the unload of the sliced zero-delay run, which sign-off's scan-sim leaves,
# made again unless it was made from this load set
scan-sim-zero-delay: scan-loads
	md5sum < $(SCAN_LOADS) | cmp -s - $(SCAN_TIMED_DIR)/unload_zero_delay.md5 \
	  || $(MAKE) --no-print-directory -o scan-loads scan-sim SCAN_TIMED_DIR=$(SCAN_TIMED_DIR)
	test -s $(SCAN_TIMED_DIR)/unload_zero_delay.txt
	md5sum < $(SCAN_LOADS) | cmp -s - $(SCAN_TIMED_DIR)/unload_zero_delay.md5

# The loads are split into slices that run side by side, each after the
# chain test, since one timed run takes about 3 minutes a load. A slice's
# capture i is the zero-delay run's capture of the slice's load i, and the
# chain test's capture comes first in both.
# Sign-off times a stated part of the set, since the whole set would take
# about 40 hours of processor time a corner: every SCAN_TIMED_RANDOM_SHARE-th
# random load and every SCAN_TIMED_TARGETED_SHARE-th of the loads after them
# (the enable and stuck-at files, in that order), each counted from the first.
# SCAN_TIMED_PART=all times the whole set.
SCAN_TIMED_SLICES ?= 7
SCAN_TIMED_PART ?= share
SCAN_TIMED_RANDOM_SHARE ?= 8
SCAN_TIMED_TARGETED_SHARE ?= 8
SCAN_TIMED_BASE = $(POPPY) sim --seed $(SIM_SEED) --threads 1 --build-threads 1 \
  --top scan_tb +incdir+$(CHECK_DIR)/scan $(SCAN_TIMED_BENCH) $(LAYOUT_DIR)/ocala_fpr.v $(SIM_MODELS)

$(addprefix scan-sim-timed-,$(BIST_CORNERS)): scan-sim-timed-%: scan-sim-zero-delay
	test -f $(SIGNOFF_RUN)/parasitics/$*.spef
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) SDF_SDC=$(abspath $(SOURCE_DIR)/tests/scan/scan_sdf.sdc) \
	  SDF_SPEF=$(abspath $(SIGNOFF_RUN)/parasitics/$*.spef) SDF_FILE=$(abspath $(SCAN_TIMED_DIR)/ocala_fpr_$*.sdf) \
	  SDF_SCAN_CHECKS=keep $(PNR_RUN) RUN_SCRIPT=$(abspath scripts/write_sdf.tcl) RUN_LOG_NAME_STEM=write_sdf_$* \
	  LOG_DIR=$(abspath $(SCAN_TIMED_DIR)) CORNERS=$(firstword $(subst _, ,$*)) NUM_CORES=$(SCAN_TIMED_THREADS) \
	  > /dev/null || { tail -n 20 $(SCAN_TIMED_DIR)/write_sdf_$*.log; exit 1; }
	grep '^sdf ' $(SCAN_TIMED_DIR)/write_sdf_$*.log
	rm -rf $(SCAN_TIMED_DIR)/$*
	mkdir -p $(SCAN_TIMED_DIR)/$*
	grep -v '^//' $(SCAN_LOADS) | awk -v slices=$(SCAN_TIMED_SLICES) -v dir=$(SCAN_TIMED_DIR)/$* \
	  -v part=$(SCAN_TIMED_PART) -v random=$(SCAN_RANDOM_LOADS) -v random_share=$(SCAN_TIMED_RANDOM_SHARE) \
	  -v targeted_share=$(SCAN_TIMED_TARGETED_SHARE) \
	  '{ line[NR] = $$0 } END { loads = NR / 8; \
	     for (p = 0; p < loads; p++) \
	       if (part == "all" || (p < random && p % random_share == 0) || (p >= random && (p - random) % targeted_share == 0)) \
	         chosen[n++] = p; \
	     size = int((n + slices - 1) / slices); \
	     for (s = 0; s * size < n; s++) { first = s * size; count = (n - first < size) ? n - first : size; \
	       list = ""; \
	       for (i = first; i < first + count; i++) { list = list (i > first ? "," : "") chosen[i]; \
	         for (j = chosen[i] * 8 + 1; j <= chosen[i] * 8 + 8; j++) print line[j] > (dir "/loads_" s ".mem") } \
	       print s, list, count > (dir "/slices.txt") } \
	     print "scan timed part: " n " of " loads " loads (" part ")" }'
	while read -r slice first count; do \
	  $(SCAN_TIMED_BASE) -G LOADS=$$count +loads=$(abspath $(SCAN_TIMED_DIR))/$*/loads_$$slice.mem +timed \
	    +unload=$(SCAN_TIMED_DIR)/$*/unload_$$slice.txt -sdf $(BIST_DELAYS_$*):scan_tb.dut=$(SCAN_TIMED_DIR)/ocala_fpr_$*.sdf \
	    -tchk_report $(SCAN_TIMED_DIR)/$*/timing_checks_$$slice.txt > $(SCAN_TIMED_DIR)/$*/scan_sim_$$slice.log 2>&1 & \
	done < $(SCAN_TIMED_DIR)/$*/slices.txt; wait
	status=0; \
	while read -r slice first count; do \
	  log=$(SCAN_TIMED_DIR)/$*/scan_sim_$$slice.log; \
	  echo "slice $$slice, $$count loads:"; $(call scan-timed-lines,$$log) | grep -v '^capture [0-9]*: chain'; \
	  grep -q '^SCAN PASS' $$log || status=1; \
	  $(call bist-timing,$(SCAN_TIMED_DIR)/$*/timing_checks_$$slice.txt) || status=1; \
	done < $(SCAN_TIMED_DIR)/$*/slices.txt; \
	bits=0; differ=0; \
	while read -r slice first count; do \
	  lines=$$(wc -l < $(SCAN_TIMED_DIR)/$*/unload_$$slice.txt); \
	  test $$lines -eq $$(wc -l < $(SCAN_TIMED_DIR)/unload_zero_delay.txt) || { echo "slice $$slice: $$lines unload lines"; status=1; }; \
	  counts=$$(paste -d ' ' $(SCAN_TIMED_DIR)/unload_zero_delay.txt $(SCAN_TIMED_DIR)/$*/unload_$$slice.txt \
	    | awk -v list=$$first -v count=$$count 'BEGIN { split(list, chosen, ",") } \
	        { if ($$1 != $$4 || $$2 != $$5 || length($$6) != count + 1) { bad++; next } \
	        n++; if (substr($$3, 1, 1) != substr($$6, 1, 1)) bad++; \
	        for (i = 1; i <= count; i++) { n++; if (substr($$3, chosen[i] + 2, 1) != substr($$6, 1 + i, 1)) bad++ } } \
	        END { print n + 0, bad + 0 }'); \
	  bits=$$((bits + $${counts% *})); differ=$$((differ + $${counts#* })); \
	done < $(SCAN_TIMED_DIR)/$*/slices.txt; \
	echo "scan timed $*: $$differ of $$bits unloaded bits differ from the zero-delay run"; \
	test $$status -eq 0 && test $$bits -gt 0 && test $$differ -eq 0

# The bench with scan_en falling 5 ns before group 0's capture pulse and rising
# 0.5 ns before the first unload pulse, as 3.0's bench had it, must fail at the
# slow corner.
SCAN_EDGE_FAULT_DIR ?= $(CHECK_DIR)/scan_edge_fault

scan-sim-timed-fault: scan-loads
	rm -rf $(SCAN_EDGE_FAULT_DIR)
	mkdir -p $(SCAN_EDGE_FAULT_DIR)
	cp $(SOURCE_DIR)/tests/scan/scan_tb.sv $(SCAN_EDGE_FAULT_DIR)/scan_tb.sv
	patch -s $(SCAN_EDGE_FAULT_DIR)/scan_tb.sv < $(SOURCE_DIR)/tests/scan/scan_en_late.patch
	$(MAKE) --no-print-directory scan-sim-timed-slow_1p08V_125C SCAN_TIMED_DIR=$(SCAN_EDGE_FAULT_DIR) \
	  SCAN_TIMED_BENCH=$(SCAN_EDGE_FAULT_DIR)/scan_tb.sv > $(SCAN_EDGE_FAULT_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(SCAN|scan timed|timing checks)' $(SCAN_EDGE_FAULT_DIR)/run.log; \
	  test -s $(SCAN_EDGE_FAULT_DIR)/unload_zero_delay.txt \
	  && grep -q '^scan timed slow_1p08V_125C: [1-9][0-9]* of [1-9][0-9]* unloaded bits differ' $(SCAN_EDGE_FAULT_DIR)/run.log \
	  && test $$status -ne 0 && echo "SCAN EDGE FAULT CAUGHT" && exit 0; echo "SCAN EDGE FAULT MISSED"; exit 1
