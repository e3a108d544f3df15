# release 3.1, a metal-only change on the routed database of release 3.0
# The patches in eco/ are applied to a copy of the sources, which is then
# synthesized for the equivalence checks. The layout starts from the final
# database and changes only the wiring that the ECO stage script rewires.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl constraints tb model tests design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/ocala_fpr.v
ECO_VARIANT = v3_1
ECO_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/ocala_fpr/$(ECO_VARIANT)
ECO_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/ocala_fpr/$(ECO_VARIANT)
ECO_FINAL = $(ECO_DIR)/final
ECO_RUN = PLACE_DIR=$(abspath $(PLACE_DIR)) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-src eco-synth eco-layout eco-gds metal-eco metal-eco-signoff metal-eco-layers

# patched sources
# design.json of the copy names its files from the checkout's root, as the
# ECO's sign-off configuration reads them.
$(ECO_DIR)/design.json: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["spec"] = "doc/spec.rst"; d["model"] = p + d["model"]; d["flow"]["sdc"] = [p + f for f in d["flow"]["sdc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_DIR)/design.json

# The copy is made afresh whenever a patch or source changes, so synthesis
# and layout follow the content of its RTL and constraints, not their dates.
$(ECO_DIR)/design.md5: $(ECO_DIR)/design.json
	cd $(ECO_SRC) && cat rtl/*.sv constraints/*.sdc constraints/*.tcl | md5sum > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis of the patched RTL, from the copy's root so that it reads the
# copy's constraints
$(ECO_NETLIST): $(ECO_DIR)/design.md5 tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' > $(ECO_SYNTH_DIR)/sources.txt
	cd $(ECO_SRC) && gatesyn $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH_DIR)) $(abspath $(ECO_SYNTH_DIR))/sources.txt $(THREADS) \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || { tail -n 40 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_NETLIST)

# the ECO stage on the release's final database
# Its result is the variant's 6_1_fill.odb, from which the flow's own final
# report writes the DEF, netlist and parasitics as it does for the release.
$(ECO_RESULTS)/6_1_fill.odb: $(FINAL_DIR)/ocala_fpr.def $(ECO_DIR)/design.md5 flow/metal_eco.tcl flow/spef_ports.tcl
	mkdir -p $(ECO_RESULTS)
	ECO_START_DB=$(abspath $(FINAL_DIR)/ocala_fpr.odb) ECO_SDC=$(abspath $(ECO_SRC)/constraints/func.sdc) \
	  $(ECO_RUN) RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=6_1_metal_eco
	grep -E '^eco:' $(ECO_LOGS)/6_1_metal_eco.log

$(ECO_FINAL)/ocala_fpr.def: $(ECO_RESULTS)/6_1_fill.odb flow/final_timing.tcl
	rm -f $(ECO_LOGS)/6_report.log
	$(ECO_ORFS) do-6_report
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/ocala_fpr.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/ocala_fpr.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/ocala_fpr.spef
	cp $(ECO_RESULTS)/6_final.def $@
	for corner in slow fast; do \
	  FINAL_DIR=$(abspath $(ECO_FINAL)) $(ECO_RUN) SDC_FILE=$(abspath $(ECO_SRC)/constraints/func.sdc) \
	    RUN_SCRIPT=$(abspath flow/final_timing.tcl) RUN_LOG_NAME_STEM=6_timing_$$corner CORNERS=$$corner || exit 1; \
	done
	head -n 6 $(ECO_FINAL)/ocala_fpr_timing_slow.rpt $(ECO_FINAL)/ocala_fpr_timing_fast.rpt

eco-layout: $(ECO_FINAL)/ocala_fpr.def

# GDS with seal ring and fill, as for the release
$(ECO_RESULTS)/6_final.gds: $(ECO_FINAL)/ocala_fpr.def
	$(ECO_ORFS) do-gds

$(ECO_RESULTS)/6_2_seal.gds: $(ECO_RESULTS)/6_final.gds
	set -- $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(ECO_FINAL)/ocala_fpr.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$2 -rd height=$$1 \
	  -rd input=$< -rd output=$@ > $(ECO_LOGS)/6_2_seal.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_2_seal.log; exit 1; }

$(ECO_FINAL)/ocala_fpr.gds: $(ECO_RESULTS)/6_2_seal.gds scripts/seal_fill.py
	$(KIT_KLAYOUT) -r scripts/seal_fill.py -rd input=$< -rd output=$@ -rd threads=$(THREADS) \
	  > $(ECO_LOGS)/6_3_fill.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_3_fill.log; exit 1; }
	tail -n 16 $(ECO_LOGS)/6_3_fill.log

eco-gds: $(ECO_FINAL)/ocala_fpr.gds

# the change's sign-off checks while working, and its bench on the patched sources
METAL_ECO_CONFIG = signoff/ocala_fpr_v3_1.toml
METAL_ECO_CHECKS = lock,design,bench,frozen,equiv,rtl,lvs,drc,routing,antenna,timing
METAL_ECO_OUT = $(BUILD)/signoff/run_metal_eco_v3_1

metal-eco: eco-synth eco-gds

metal-eco-signoff: metal-eco
	signoff run $(METAL_ECO_CONFIG) --only $(METAL_ECO_CHECKS) --out $(METAL_ECO_OUT) $(SIGNOFF_FLAGS)

# every GDS layer against the release's, only metal and via layers may differ
metal-eco-layers: eco-gds
	$(KIT_KLAYOUT) -r scripts/base_layers.py -rd base=$(FINAL_DIR)/ocala_fpr.gds \
	  -rd changed=$(ECO_FINAL)/ocala_fpr.gds | tee $(ECO_DIR)/base_layers.txt
	tail -n 1 $(ECO_DIR)/base_layers.txt | grep -q PASS

# 3.1's final netlist against 3.0's with test_mode low, in eqcheck
# Revision bit 0 is moved in a copy of 3.0's netlist as the ECO moves it, so
# that the proof covers every other output. scan_en stays free.
ECO_EQ_DIR = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eqcheck/release_3_0_3_1
eqcheck-filter = awk '/^ *(sg13g2_Corner|sg13g2_Filler[0-9]+|bondpad_70x70|sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+) / { skip = 1 } \
  !skip { print } skip && /\);/ { skip = 0 }'

.PHONY: eco-equiv-base

eco-equiv-base:
	test -f $(FINAL_DIR)/ocala_fpr.v && test -f $(ECO_FINAL)/ocala_fpr.v
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(eqcheck-filter) $(FINAL_DIR)/ocala_fpr.v | python3 -c 'import re, sys; \
	  text = sys.stdin.read(); \
	  low = re.search(r"(u_metal_rev\.g_bit\[0\]\.u_low\s+)\(\.L_LO\(([^)]*)\)\);", text); \
	  high = re.search(r"(u_metal_rev\.g_bit\[0\]\.u_high\s+)\(\.L_HI\(([^)]*)\)\);", text); \
	  sys.exit("no revision bit 0 tie pair") if not (low and high) else None; \
	  text = text.replace(low.group(0), low.group(1) + "();").replace(high.group(0), high.group(1) + "(.L_HI(" + low.group(2) + "));"); \
	  sys.stdout.write(text)' > $(ECO_EQ_DIR)/in/reference.v
	$(eqcheck-filter) $(ECO_FINAL)/ocala_fpr.v > $(ECO_EQ_DIR)/in/netlist.v
	cp tools/eqcheck_pads.v $(ECO_EQ_DIR)/in/pads.v
	gatesyn ref --top ocala_fpr $(addprefix --lib ,$(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS)) \
	  -o $(ECO_EQ_DIR)/rtl_reference.v --findings $(ECO_EQ_DIR)/rtl_reference.findings $(SYNTH_SOURCES) \
	  > $(ECO_EQ_DIR)/rtl_reference.log 2>&1 || { tail -n 20 $(ECO_EQ_DIR)/rtl_reference.log; exit 1; }
	cp $(ECO_EQ_DIR)/rtl_reference.v.boxes $(ECO_EQ_DIR)/in/reference.v.boxes
	LIBS="$(CELL_LIB) $(SRAM_LIBS)" THREADS=$(THREADS) sh tools/eqcheck_job.sh $(ECO_EQ_DIR) \
	  | sed -e "/^hints:/d" -e "s/^constants: .*/constants: {test_mode: 0}/" > $(ECO_EQ_DIR)/job.yaml
	grep -q '^constants: {test_mode: 0}$$' $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; exit $$status
