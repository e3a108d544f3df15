# sampled stuck-at faults on the logic cells' pins under the scan load set
# The faults run with tests/scan/idle_memories.sv in place of the kit's memory
# models, as the enable faults do, and the fault-free machine is run with both.
# A faulty run ends at its first detection. Each bench is compiled with the
# forces of a group of 20 faults alone, and serves the runs of that group.
# A fault left X only is run again through the chain test from power-up
# values 0 and 1 (+power_up), and is credited if both runs detect it.
STUCK_FAULT_DIR ?= $(CHECK_DIR)/stuck_faults
STUCK_FAULT_NETLIST ?= $(LAYOUT_DIR)/ocala_fpr.v
STUCK_FAULT_LOADS ?= $(SCAN_LOADS)
STUCK_FAULT_COUNT ?= 1200
STUCK_FAULT_SEED ?= 1
STUCK_FAULT_JOBS ?= 4
STUCK_FAULT_TIMEOUT ?= 1800
STUCK_FAULT_ONLY ?=
STUCK_FAULT_KIT_MEMORIES = $(filter %_bm_bist.v %_bm_bist_ideal.v,$(SIM_MODELS))
STUCK_FAULT_MODELS = $(filter-out $(STUCK_FAULT_KIT_MEMORIES) %/sg13g2_stdcell.v,$(SIM_MODELS)) \
  $(SOURCE_DIR)/tests/scan/idle_memories.sv $(LOAD_FLOP_MODELS)
STUCK_FAULT_KIT_MODELS = $(filter-out %/sg13g2_stdcell.v,$(SIM_MODELS)) $(LOAD_FLOP_MODELS)
STUCK_FAULT_BENCH = -nospecify --seed $(SIM_SEED) --threads 1 --top stuck_fault_tb \
  -G LOADS=$$(cat $(STUCK_FAULT_DIR)/loads.count) +loads=$(abspath $(STUCK_FAULT_LOADS)) \
  +incdir+$(CHECK_DIR)/scan +incdir+$(STUCK_FAULT_DIR) $(SOURCE_DIR)/tests/scan/stuck_fault_tb.sv $(STUCK_FAULT_NETLIST)
STUCK_FAULT_REFERENCE = $(abspath $(STUCK_FAULT_DIR))/fault_free

.PHONY: stuck-faults

stuck-faults: scan-chains $(if $(filter $(SCAN_LOADS),$(STUCK_FAULT_LOADS)),scan-loads)
	rm -rf $(STUCK_FAULT_DIR)
	mkdir -p $(STUCK_FAULT_DIR)
	test -f $(STUCK_FAULT_NETLIST)
	awk '!/^[ \t]*(\/\/|$$)/ { lines++ } END { if (lines == 0 || lines % 8) exit 1; print lines / 8 }' \
	  $(STUCK_FAULT_LOADS) > $(STUCK_FAULT_DIR)/loads.count \
	  || { echo "load set $(STUCK_FAULT_LOADS): missing, or not 8 lines a load"; exit 1; }
	python3 scripts/stuck_faults.py --netlist $(STUCK_FAULT_NETLIST) --liberty $(CELL_LIB) \
	  --cell-models $(filter %/sg13g2_stdcell.v,$(SIM_MODELS)) --count $(STUCK_FAULT_COUNT) \
	  --seed $(STUCK_FAULT_SEED) --out $(STUCK_FAULT_DIR)
	$(if $(STUCK_FAULT_ONLY),for index in $(STUCK_FAULT_ONLY); do grep " +fault=$$index$$" $(STUCK_FAULT_DIR)/lanes.txt; done,cat $(STUCK_FAULT_DIR)/lanes.txt) \
	  > $(STUCK_FAULT_DIR)/rows.txt

# fault-free machine
	$(POPPY) sim $(STUCK_FAULT_BENCH) $(STUCK_FAULT_KIT_MODELS) +reference=$(STUCK_FAULT_REFERENCE)_kit \
	  > $(STUCK_FAULT_DIR)/fault_free_kit.log 2>&1 & kit=$$!; \
	$(POPPY) sim $(STUCK_FAULT_BENCH) $(STUCK_FAULT_MODELS) +reference=$(STUCK_FAULT_REFERENCE) \
	  > $(STUCK_FAULT_DIR)/fault_free.log 2>&1; wait $$kit; \
	for log in fault_free_kit fault_free; do \
	  grep -E '^(fault-free|ERROR)' $(STUCK_FAULT_DIR)/$$log.log; \
	  grep -q '^STUCK FAULT RUN PASS$$' $(STUCK_FAULT_DIR)/$$log.log || { echo "fault-free run failed: $(STUCK_FAULT_DIR)/$$log.log"; exit 1; }; \
	done; \
	for part in chain capture; do \
	  cmp -s $(STUCK_FAULT_REFERENCE)_kit.$$part $(STUCK_FAULT_REFERENCE).$$part \
	    || { echo "fault-free $$part differs between the kit's memory models and idle_memories.sv"; exit 1; }; \
	done

# fault-free machine from each power-up value, chain test alone
# The first unloaded bits hold the registers as they were before the first
# shift. They must differ between the two runs, or the power-up value never
# reached the registers, and every bit known without a power-up value must
# stay as it was.
	$(POPPY) sim $(STUCK_FAULT_BENCH) $(STUCK_FAULT_MODELS) +power_up=0 +reference=$(STUCK_FAULT_REFERENCE)_power_up_0 \
	  > $(STUCK_FAULT_DIR)/fault_free_power_up_0.log 2>&1 & zero=$$!; \
	$(POPPY) sim $(STUCK_FAULT_BENCH) $(STUCK_FAULT_MODELS) +power_up=1 +reference=$(STUCK_FAULT_REFERENCE)_power_up_1 \
	  > $(STUCK_FAULT_DIR)/fault_free_power_up_1.log 2>&1; wait $$zero; \
	for value in 0 1; do \
	  grep -E '^(fault-free|ERROR)' $(STUCK_FAULT_DIR)/fault_free_power_up_$$value.log; \
	  grep -q '^STUCK FAULT RUN PASS$$' $(STUCK_FAULT_DIR)/fault_free_power_up_$$value.log \
	    || { echo "fault-free run failed: $(STUCK_FAULT_DIR)/fault_free_power_up_$$value.log"; exit 1; }; \
	done
	set -- $$(awk '{ count[$$1]++ } END { for (k in count) { if (!shortest || count[k] < shortest) shortest = count[k]; \
	  if (count[k] > longest) longest = count[k] }; print shortest - 1, 2 * longest }' $(CHECK_DIR)/scan/chains.txt); \
	paste -d ' ' $(STUCK_FAULT_REFERENCE).chain $(STUCK_FAULT_REFERENCE)_power_up_0.chain $(STUCK_FAULT_REFERENCE)_power_up_1.chain \
	  | awk -v cycles=$$1 -v lines=$$2 'NF != 3 || length($$1) != 8 || length($$2) != 8 || length($$3) != 8 { malformed++; next } \
	  NR <= cycles { for (k = 1; k <= 8; k++) { plain = substr($$1, k, 1); zero = substr($$2, k, 1); one = substr($$3, k, 1); \
	    bits++; if (plain !~ /[01]/) unknown++; else if (zero != plain || one != plain) changed++; \
	    if (zero ~ /[01]/ && one ~ /[01]/ && zero != one) differ++ } } \
	  END { printf "power-up check: %d of the first %d unloaded bits differ between power-up 0 and 1, %d unknown without a power-up value, %d known bits changed, %d malformed lines\n", \
	    differ, bits, unknown, changed, malformed; exit !(cycles > 0 && NR == lines && differ > 0 && !changed && !malformed) }' \
	  || { echo "STUCK FAULTS FAIL: the power-up value did not take effect in the fault-free runs"; exit 1; }

# one fault a run
	start=$$(date +%s); \
	$(POPPY) batch --plain --lanes $(STUCK_FAULT_DIR)/rows.txt --out $(STUCK_FAULT_DIR)/runs -j $(STUCK_FAULT_JOBS) \
	  --timeout $(STUCK_FAULT_TIMEOUT) $(STUCK_FAULT_BENCH) $(STUCK_FAULT_MODELS) +reference=$(STUCK_FAULT_REFERENCE) \
	  > $(STUCK_FAULT_DIR)/batch.log 2>&1; \
	echo "fault runs: $$(wc -l < $(STUCK_FAULT_DIR)/rows.txt) in $$(( $$(date +%s) - start )) s, $(STUCK_FAULT_JOBS) at a time"
	@for row in $$(seq 0 $$(( $$(wc -l < $(STUCK_FAULT_DIR)/rows.txt) - 1 ))); do \
	  out=$(STUCK_FAULT_DIR)/runs/rows/$$row/stdout; \
	  if test -f $$out && test $$(grep -c '^fault ' $$out) -eq 1 && grep -q '^STUCK FAULT RUN PASS$$' $$out; then \
	    grep '^fault ' $$out; \
	  else \
	    echo "broken run $$row, $$(sed -n "$$((row + 1))p" $(STUCK_FAULT_DIR)/rows.txt): $(STUCK_FAULT_DIR)/runs/rows/$$row"; \
	  fi; \
	done > $(STUCK_FAULT_DIR)/stuck_faults.txt

# X-only faults again from power-up values 0 and 1, chain test alone
# Registers behind a stopped clock keep their power-up value, which the plain
# runs leave unknown. Each row names the reference of its own power-up value.
	awk 'FNR == NR { if ($$6 == "X") unknown[$$2] = 1; next } \
	  substr($$2, 8) in unknown { for (value = 0; value <= 1; value++) \
	    print $$0, "+power_up=" value, "+reference=$(STUCK_FAULT_REFERENCE)_power_up_" value }' \
	  $(STUCK_FAULT_DIR)/stuck_faults.txt $(STUCK_FAULT_DIR)/rows.txt > $(STUCK_FAULT_DIR)/power_up_rows.txt
	start=$$(date +%s); \
	if test -s $(STUCK_FAULT_DIR)/power_up_rows.txt; then \
	  $(POPPY) batch --plain --lanes $(STUCK_FAULT_DIR)/power_up_rows.txt --out $(STUCK_FAULT_DIR)/power_up_runs \
	    -j $(STUCK_FAULT_JOBS) --timeout $(STUCK_FAULT_TIMEOUT) $(STUCK_FAULT_BENCH) $(STUCK_FAULT_MODELS) \
	    > $(STUCK_FAULT_DIR)/power_up_batch.log 2>&1; \
	fi; \
	echo "power-up runs: $$(wc -l < $(STUCK_FAULT_DIR)/power_up_rows.txt) in $$(( $$(date +%s) - start )) s, $(STUCK_FAULT_JOBS) at a time"
	@for row in $$(seq 0 $$(( $$(wc -l < $(STUCK_FAULT_DIR)/power_up_rows.txt) - 1 ))); do \
	  out=$(STUCK_FAULT_DIR)/power_up_runs/rows/$$row/stdout; \
	  lane=$$(sed -n "$$((row + 1))p" $(STUCK_FAULT_DIR)/power_up_rows.txt); \
	  value=$$(echo "$$lane" | sed -n 's/.* +power_up=\([01]\) .*/\1/p'); \
	  if test -f $$out && test $$(grep -c '^fault ' $$out) -eq 1 && grep -q '^STUCK FAULT RUN PASS$$' $$out; then \
	    echo "$$value $$(grep '^fault ' $$out)"; \
	  else \
	    echo "broken power-up run $$row, $$lane: $(STUCK_FAULT_DIR)/power_up_runs/rows/$$row"; \
	  fi; \
	done > $(STUCK_FAULT_DIR)/power_up_faults.txt

# credit: a known difference in the chain test from both power-up values
	@awk 'FILENAME ~ /power_up_faults.txt$$/ { if ($$1 == "broken") next; \
	    verdict[$$3, $$1] = $$7 == "detected" ? "detected" : $$7 == "X" ? "X-only" : $$7; next } \
	  $$6 == "X" { zero = (($$2, 0) in verdict) ? verdict[$$2, 0] : "no-run"; one = (($$2, 1) in verdict) ? verdict[$$2, 1] : "no-run"; \
	    sub(/: X only$$/, ""); print $$0 ": power-up 0 " zero ", power-up 1 " one ": " \
	      (zero == "detected" && one == "detected" ? "credited" : zero == "no-run" || one == "no-run" ? "no run" : "X only") }' \
	  $(STUCK_FAULT_DIR)/power_up_faults.txt $(STUCK_FAULT_DIR)/stuck_faults.txt > $(STUCK_FAULT_DIR)/power_up.txt

# coverage with its 95 % Wilson interval, plain and with the credited faults,
# and the faults not detected
	@awk 'function wilson(count, n,   z, p, centre, half) { z = 1.96; p = n ? count / n : 0; \
	    centre = n ? (p + z * z / (2 * n)) / (1 + z * z / n) : 0; \
	    half = n ? z * sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / (1 + z * z / n) : 0; \
	    return sprintf("%.1f %% (95 %% interval %.1f to %.1f %%)", 100 * p, 100 * (centre - half), 100 * (centre + half)) } \
	  FILENAME ~ /faults.txt$$/ && FILENAME !~ /stuck_faults.txt$$/ { cell[$$1] = $$3; next } \
	  FILENAME ~ /power_up.txt$$/ { credit[$$2] = $$NF; next } \
	  /^broken run / { broken++; next } \
	  { runs++; site = sprintf("%s %s %s %s", $$3, cell[$$2], $$4, substr($$5, 10, 1)) } \
	  $$6 == "detected" { detected++ } \
	  $$6 == "X" { unknown++; if (credit[$$2] == "credited") { credited++; credited_list = credited_list "  credited: " site "\n" } \
	    else { if (credit[$$2] != "only") unrun++; unknown_list = unknown_list "  X only: " site "\n" } } \
	  $$6 == "missed" { missed++; missed_list = missed_list "  missed: " site "\n" } \
	  END { n = runs + broken; \
	    printf "stuck faults: %d of %d detected, %s, %d X only, %d missed, %d broken runs\n", \
	      detected, n, wilson(detected, n), unknown, missed, broken; \
	    printf "stopped clocks: %d of the %d X-only faults detected by the chain test from power-up 0 and 1, %d left X only, %d without both runs\n", \
	      credited, unknown, unknown - credited, unrun; \
	    printf "with the credited faults: %d of %d detected, %s\n", detected + credited, n, wilson(detected + credited, n); \
	    printf "%s%s%s", credited_list, unknown_list, missed_list }' \
	  $(STUCK_FAULT_DIR)/faults.txt $(STUCK_FAULT_DIR)/power_up.txt $(STUCK_FAULT_DIR)/stuck_faults.txt \
	  > $(STUCK_FAULT_DIR)/summary.txt
	@head -n 3 $(STUCK_FAULT_DIR)/summary.txt
	@grep '^  X only' $(STUCK_FAULT_DIR)/summary.txt || true
	@grep '^  missed' $(STUCK_FAULT_DIR)/summary.txt | head -n 40
	@broken=$$(grep -c '^broken run ' $(STUCK_FAULT_DIR)/stuck_faults.txt); \
	runs=$$(wc -l < $(STUCK_FAULT_DIR)/rows.txt); \
	test $$broken -eq 0 || { grep '^broken run ' $(STUCK_FAULT_DIR)/stuck_faults.txt | head -n 10; \
	  echo "STUCK FAULTS FAIL: $$broken of $$runs fault runs did not finish"; exit 1; }; \
	broken=$$(grep -c '^broken power-up run ' $(STUCK_FAULT_DIR)/power_up_faults.txt); \
	unrun=$$(grep -c ': no run$$' $(STUCK_FAULT_DIR)/power_up.txt); \
	test $$broken -eq 0 -a $$unrun -eq 0 || { grep '^broken power-up run ' $(STUCK_FAULT_DIR)/power_up_faults.txt | head -n 10; \
	  echo "STUCK FAULTS FAIL: $$broken power-up runs did not finish, $$unrun X-only faults lack a run"; exit 1; }; \
	echo "STUCK FAULTS DONE: $$runs fault runs and $$(wc -l < $(STUCK_FAULT_DIR)/power_up_rows.txt) power-up runs, full list in $(STUCK_FAULT_DIR)/summary.txt"

# cause of every fault left undetected or X only, from the capture model of
# scripts/scan_loads.py: a register reached but no load found by the pattern
# set (random-resistant), the memories, the test inputs, the pads, or none
STUCK_CAUSE_JOBS ?= $(STUCK_FAULT_JOBS)

.PHONY: stuck-fault-causes

stuck-fault-causes:
	test -s $(STUCK_FAULT_DIR)/stuck_faults.txt
	grep -E ': (missed|X only)$$' $(STUCK_FAULT_DIR)/stuck_faults.txt \
	  | awk '{ print $$3, $$4, substr($$5, 10, 1), ($$6 == "X" ? "X-only" : "missed") }' > $(STUCK_FAULT_DIR)/undetected.txt
	python3 scripts/scan_loads.py --chains $(CHECK_DIR)/scan/chains.txt --netlist $(STUCK_FAULT_NETLIST) \
	  --liberty $(SCAN_LOAD_LIBERTY) --classify $(STUCK_FAULT_DIR)/undetected.txt --jobs $(STUCK_CAUSE_JOBS) \
	  > $(STUCK_FAULT_DIR)/causes.txt
	test $$(wc -l < $(STUCK_FAULT_DIR)/causes.txt) -eq $$(wc -l < $(STUCK_FAULT_DIR)/undetected.txt)
	paste -d ' ' $(STUCK_FAULT_DIR)/undetected.txt $(STUCK_FAULT_DIR)/causes.txt \
	  | awk '{ kind = $$4; sub(/^[^:]*: /, ""); count[kind ": " $$0]++ } END { for (key in count) print count[key], key }' \
	  | sort -k2,2 -k1,1nr | tee $(STUCK_FAULT_DIR)/causes_summary.txt
