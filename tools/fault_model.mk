# stuck-at faults of the whole list in the capture model, under the
# delivered pattern set (scripts/fault_sim.py)
# Test coverage leaves out the faults that the proofs file classes as
# redundant or blocked by the test-mode constraints. Clock faults count when
# the chain test shows them at either power-up value.
FAULT_MODEL_DIR ?= $(CHECK_DIR)/fault_model
FAULT_MODEL_JOBS ?= $(THREADS)
FAULT_MODEL_TARGET ?= 95.0
fault-sim = ulimit -s unlimited; python3 scripts/fault_sim.py --chains $(CHECK_DIR)/scan/chains.txt \
  --netlist $(LAYOUT_DIR)/ocala_fpr.v --liberty $(SCAN_LOAD_LIBERTY) --jobs $(FAULT_MODEL_JOBS)

.PHONY: fault-model stuck-fault-compare

fault-model: scan-loads
	mkdir -p $(FAULT_MODEL_DIR)
	$(fault-sim) --loads $(SCAN_LOADS) --proofs $(SCAN_STUCK_PROOFS) --out $(FAULT_MODEL_DIR)/verdicts.txt \
	  > $(FAULT_MODEL_DIR)/summary.txt 2>&1; status=$$?; cat $(FAULT_MODEL_DIR)/summary.txt; test $$status -eq 0
	@awk -v target=$(FAULT_MODEL_TARGET) '/^test coverage: / { found = 1; value = $$NF == "%" ? $$(NF - 1) : $$NF } \
	  END { if (!found) { print "FAULT MODEL FAIL: no test coverage line"; exit 1 } \
	    if (value + 0 < target) { printf "FAULT MODEL FAIL: test coverage %s %% under %s %%\n", value, target; exit 1 } \
	    printf "FAULT MODEL PASS: test coverage %s %%, target %s %%\n", value, target }' $(FAULT_MODEL_DIR)/summary.txt

# the model's verdicts on the netlist run's sample, fault by fault
stuck-fault-compare:
	test -s $(STUCK_FAULT_DIR)/stuck_faults.txt
	$(fault-sim) --loads $(STUCK_FAULT_LOADS) --sample $(STUCK_FAULT_DIR)/faults.txt \
	  --compare $(STUCK_FAULT_DIR)/stuck_faults.txt --power-up $(STUCK_FAULT_DIR)/power_up.txt \
	  --out $(STUCK_FAULT_DIR)/model_verdicts.txt \
	  > $(STUCK_FAULT_DIR)/compare.txt 2>&1; status=$$?; grep -v '^differs: ' $(STUCK_FAULT_DIR)/compare.txt; \
	  echo "differing verdicts listed in $(STUCK_FAULT_DIR)/compare.txt"; \
	  test $$status -eq 0
