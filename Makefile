BUILD ?= build
THREADS ?= 8

# release under test
# 4.0 is built here from synthesis. 3.1, the metal-only ECO on 3.0's routed
# database, and 3.0 itself are built and signed off in a work tree of the last
# commit that built them, as the earlier releases are (below).
RELEASE ?= 4.0
ifeq ($(RELEASE),4.0)
SIGNOFF_CONFIG = signoff/ocala_fpr.toml
SOURCE_DIR = .
DESIGN_JSON = design.json
else ifeq ($(filter 1.0 1.1 2.0 3.0 3.1,$(RELEASE)),)
$(error RELEASE is 4.0, 3.1, 3.0, 2.0, 1.1 or 1.0)
endif

.PHONY: all ci readme-picture
all: place

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/signoff.mk
include tools/timing.mk
include tools/handoff.mk
include tools/port_timing.mk
include tools/host_sim.mk
include tools/reset_network.mk
include tools/power_breakdown.mk
include tools/enable_duty.mk
include tools/gate_fault.mk
include tools/stuck_fault.mk
include tools/fault_model.mk
include tools/repair_bench.mk
include tools/sensor_timing.mk

# continuous integration, as the README's test command runs it
ci:
	sh .ci/run

# the README's layout pictures, made from the placed and routed databases' pictures
readme-picture: picture route-picture
	convert $(BUILD)/place/ocala_fpr_cells.png -resize 480x -colors 64 runs/layout_placed.png
	convert $(BUILD)/final/ocala_fpr.png -resize 480x -colors 64 runs/layout_routed.png
	convert $(BUILD)/final/ocala_fpr_spares.png -resize 960x -colors 16 runs/layout_spares.png

# earlier releases
# 1.0 and 1.1 come from the commit of the 1.1 release, whose sources and
# scripts build 1.0 from synthesis and 1.1 as its ECO. Their DEF and GDS are
# compared with the hashes recorded in runs/release_hashes.csv (run V1).
# 2.0 comes from the last commit of its own release, which builds and signs it
# off as it did then. 3.0 and 3.1 come from the last commit that built them:
# 3.0 from synthesis, and 3.1 as the metal-only ECO of eco/gate_test.patch
# (flow/metal_eco.tcl, tools/eco.mk, signoff/ocala_fpr_v3_1.toml), which 4.0
# carries in its RTL.
RELEASE_COMMIT = 0be18ab
RELEASE_TREE = $(BUILD)/releases/tree
RELEASE_2_0_COMMIT = 23174a4
RELEASE_2_0_TREE = $(BUILD)/releases/tree_2_0
RELEASE_3_1_COMMIT = 30b34ff
RELEASE_3_1_TREE = $(BUILD)/releases/tree_3_1
RELEASE_THREADS ?= $(THREADS)

.PHONY: release-tree release-tree-2.0 release-tree-3.1 release-build release-hashes

release-tree:
	test -d $(RELEASE_TREE) || git worktree add --detach -f $(RELEASE_TREE) $(RELEASE_COMMIT)
	test "$$(git -C $(RELEASE_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_COMMIT)

release-tree-2.0:
	test -d $(RELEASE_2_0_TREE) || git worktree add --detach -f $(RELEASE_2_0_TREE) $(RELEASE_2_0_COMMIT)
	test "$$(git -C $(RELEASE_2_0_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_2_0_COMMIT)

release-tree-3.1:
	test -d $(RELEASE_3_1_TREE) || git worktree add --detach -f $(RELEASE_3_1_TREE) $(RELEASE_3_1_COMMIT)
	test "$$(git -C $(RELEASE_3_1_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_3_1_COMMIT)

# RELEASE is given again, since a value from this make's command line would
# reach the work tree's make, which knows only 1.0 and 1.1.
release-build: release-tree
	$(MAKE) -C $(RELEASE_TREE) --no-print-directory gds eco-gds RELEASE=1.0 THREADS=$(RELEASE_THREADS)

release-hashes: release-build
	python3 scripts/release_hashes.py --reference runs/release_hashes.csv \
	  1.0:$(RELEASE_TREE)/build/final 1.1:$(RELEASE_TREE)/build/eco/final
