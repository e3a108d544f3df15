# stuck-at faults on the enable pin of every clock gate, seen through the
# scan chains
# The faults run with tests/scan/idle_memories.sv in place of the kit's memory
# models, which take about nine times as long. Test mode never reads a memory,
# so the fault-free machine is run with both and its unloads must be equal.
GATE_FAULT_DIR ?= $(CHECK_DIR)/gate_faults
GATE_FAULT_NETLIST ?= $(LAYOUT_DIR)/ocala_fpr.v
GATE_FAULT_LOADS ?= $(SCAN_LOADS)
GATE_FAULT_JOBS ?= 4
GATE_FAULT_ONLY ?= *
GATE_FAULTS_DETECT ?= *u_slice_*.u_update_gate*
# The registers are the load models of tests/scan/load_flops.v, which take a
# load without a force: forces on the kit model's nets slow every cycle.
# -v leaves the kit's cell file the models that the netlist still lacks.
LOAD_FLOP_MODELS = $(SOURCE_DIR)/tests/scan/load_flops.v -v $(filter %/sg13g2_stdcell.v,$(SIM_MODELS))
GATE_FAULT_KIT_MEMORIES = $(filter %_bm_bist.v %_bm_bist_ideal.v,$(SIM_MODELS))
GATE_FAULT_KIT_MODELS = $(filter-out %/sg13g2_stdcell.v,$(SIM_MODELS)) $(LOAD_FLOP_MODELS)
GATE_FAULT_MODELS = $(filter-out $(GATE_FAULT_KIT_MEMORIES) %/sg13g2_stdcell.v,$(SIM_MODELS)) \
  $(SOURCE_DIR)/tests/scan/idle_memories.sv $(LOAD_FLOP_MODELS)
GATE_FAULT_BENCH = -nospecify --seed $(SIM_SEED) --threads 1 --top gate_fault_tb \
  -G PATTERNS=$$(( $$(grep -vc '^//' $(GATE_FAULT_LOADS)) / 8 )) +loads=$(abspath $(GATE_FAULT_LOADS)) \
  +incdir+$(CHECK_DIR)/scan \
  $(SOURCE_DIR)/tests/scan/gate_fault_tb.sv $(GATE_FAULT_NETLIST)
GATE_FAULT_REFERENCE = $(abspath $(GATE_FAULT_DIR))/fault_free

.PHONY: gate-faults gate-test-mutant

gate-faults: scan-loads
	rm -rf $(GATE_FAULT_DIR)
	mkdir -p $(GATE_FAULT_DIR)
	test -f $(GATE_FAULT_NETLIST)
	awk '{ print NR - 1, $$1 }' $(CHECK_DIR)/scan/gates.txt | while read -r index name; do \
	  case "$$name" in $(GATE_FAULT_ONLY)) echo "+fault=$$((2 * index))"; echo "+fault=$$((2 * index + 1))";; esac; \
	done > $(GATE_FAULT_DIR)/faults.txt
	@test -s $(GATE_FAULT_DIR)/faults.txt || { echo "no clock gate matches $(GATE_FAULT_ONLY)"; exit 1; }

# fault-free machine
	$(POPPY) sim $(GATE_FAULT_BENCH) $(GATE_FAULT_KIT_MODELS) +reference=$(GATE_FAULT_REFERENCE)_kit \
	  > $(GATE_FAULT_DIR)/fault_free_kit.log 2>&1 & kit=$$!; \
	$(POPPY) sim $(GATE_FAULT_BENCH) $(GATE_FAULT_MODELS) +reference=$(GATE_FAULT_REFERENCE) \
	  > $(GATE_FAULT_DIR)/fault_free.log 2>&1; wait $$kit; \
	for log in fault_free_kit fault_free; do \
	  grep -E '^(fault-free|ERROR)' $(GATE_FAULT_DIR)/$$log.log; \
	  grep -q '^GATE FAULT RUN PASS$$' $(GATE_FAULT_DIR)/$$log.log || { echo "fault-free run failed: $(GATE_FAULT_DIR)/$$log.log"; exit 1; }; \
	done; \
	for part in unload enable changing; do \
	  cmp -s $(GATE_FAULT_REFERENCE)_kit.$$part $(GATE_FAULT_REFERENCE).$$part \
	    || { echo "fault-free $$part differs between the kit's memory models and idle_memories.sv"; exit 1; }; \
	done

# one fault a run
	start=$$(date +%s); \
	$(POPPY) batch --plain --lanes $(GATE_FAULT_DIR)/faults.txt --out $(GATE_FAULT_DIR)/runs -j $(GATE_FAULT_JOBS) \
	  $(GATE_FAULT_BENCH) $(GATE_FAULT_MODELS) +reference=$(GATE_FAULT_REFERENCE) > $(GATE_FAULT_DIR)/batch.log 2>&1; \
	echo "fault runs: $$(wc -l < $(GATE_FAULT_DIR)/faults.txt) in $$(( $$(date +%s) - start )) s, $(GATE_FAULT_JOBS) at a time"
	@for row in $$(seq 0 $$(( $$(wc -l < $(GATE_FAULT_DIR)/faults.txt) - 1 ))); do \
	  out=$(GATE_FAULT_DIR)/runs/rows/$$row/stdout; \
	  if test -f $$out && test $$(grep -c '^fault ' $$out) -eq 1 && grep -q '^GATE FAULT RUN PASS$$' $$out; then \
	    grep -E '^(fault |  enable )' $$out; \
	  else \
	    echo "broken run $$row, $$(sed -n "$$((row + 1))p" $(GATE_FAULT_DIR)/faults.txt): $(GATE_FAULT_DIR)/runs/rows/$$row"; \
	  fi; \
	done > $(GATE_FAULT_DIR)/gate_faults.txt
	@cat $(GATE_FAULT_DIR)/gate_faults.txt

# summary and the faults that must be detected
	@awk '/^fault / { stuck = substr($$3, 10, 1); total[stuck]++; result[stuck, $$4]++ } \
	  END { printf "gate faults: %d of %d detected (stuck-at-0 %d of %d, stuck-at-1 %d of %d), %d X only, %d missed\n", \
	    result[0, "detected"] + result[1, "detected"], total[0] + total[1], result[0, "detected"], total[0], \
	    result[1, "detected"], total[1], result[0, "X"] + result[1, "X"], result[0, "missed"] + result[1, "missed"] }' \
	  $(GATE_FAULT_DIR)/gate_faults.txt | tee $(GATE_FAULT_DIR)/summary.txt
	@broken=$$(grep -c '^broken run ' $(GATE_FAULT_DIR)/gate_faults.txt); \
	test $$broken -eq 0 || { echo "GATE FAULTS FAIL: $$broken fault runs did not finish"; exit 1; }; \
	grep '^fault .* stuck-at-0: ' $(GATE_FAULT_DIR)/gate_faults.txt | while read -r word name stuck verdict rest; do \
	  case "$$name" in $(GATE_FAULTS_DETECT)) echo "$$name $$verdict";; esac; \
	done > $(GATE_FAULT_DIR)/listed.txt; \
	listed=$$(wc -l < $(GATE_FAULT_DIR)/listed.txt); missed=$$(grep -vc ' detected$$' $(GATE_FAULT_DIR)/listed.txt); \
	test $$listed -gt 0 || { echo "GATE FAULTS FAIL: no stuck-at-0 fault of $(GATE_FAULTS_DETECT) was run"; exit 1; }; \
	test $$missed -eq 0 || { echo "GATE FAULTS FAIL: $$missed of $$listed listed stuck-at-0 faults missed ($(GATE_FAULTS_DETECT))"; exit 1; }; \
	echo "GATE FAULTS PASS: $$listed listed stuck-at-0 faults detected ($(GATE_FAULTS_DETECT))"

# The listed gates' test enable is tied high, as 3.0 has it in capture. The
# run passes only if the fault simulation then misses a listed fault.
GATE_MUTANT_DIR ?= $(CHECK_DIR)/gate_mutant

gate-test-mutant: scan-loads
	rm -rf $(GATE_MUTANT_DIR)
	mkdir -p $(GATE_MUTANT_DIR)
	python3 -c 'import fnmatch, re, sys; \
	  text = open(sys.argv[2]).read(); \
	  cell = re.compile(r"(sg13g2_slgcp_\w+\s+\\?(\S+)\s*\()(.*?)(\);)", re.S); \
	  listed = lambda m: fnmatch.fnmatchcase(m.group(2), sys.argv[1]); \
	  tied = lambda m: m.group(1) + re.sub(r"\.SCE\([^)]*\)", ".SCE(1" + chr(39) + "b1)", m.group(3)) + m.group(4); \
	  count = sum(1 for m in cell.finditer(text) if listed(m)); \
	  open(sys.argv[3], "w").write(cell.sub(lambda m: tied(m) if listed(m) else m.group(0), text)); \
	  print("mutant: test enable of %d clock gates tied high" % count); \
	  sys.exit(count == 0)' '$(GATE_FAULTS_DETECT)' $(GATE_FAULT_NETLIST) $(GATE_MUTANT_DIR)/ocala_fpr.v
	$(MAKE) --no-print-directory gate-faults GATE_FAULT_NETLIST=$(GATE_MUTANT_DIR)/ocala_fpr.v \
	  GATE_FAULT_DIR=$(GATE_MUTANT_DIR)/faults GATE_FAULT_ONLY='$(GATE_FAULTS_DETECT)' \
	  > $(GATE_MUTANT_DIR)/gate_faults.log 2>&1; \
	  status=$$?; grep -E '^(fault-free|fault runs|gate faults|GATE FAULTS)' $(GATE_MUTANT_DIR)/gate_faults.log; \
	  test $$status -ne 0 && grep -q '^GATE FAULTS FAIL: [1-9][0-9]* of [0-9]* listed' $(GATE_MUTANT_DIR)/gate_faults.log \
	  && echo "GATE MUTANT CAUGHT" && exit 0; echo "GATE MUTANT MISSED"; exit 1
