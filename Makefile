BUILD ?= build
THREADS ?= 8

# release under test
# 3.0 is built here from synthesis, and 3.1 as a metal-only ECO on its routed
# database, from the patched copy of the sources (tools/eco.mk). Earlier
# releases are built from the commit that released them, in a work tree of
# their own (earlier releases, below).
RELEASE ?= 3.1
ifeq ($(RELEASE),3.1)
SIGNOFF_CONFIG = signoff/ocala_fpr_v3_1.toml
SOURCE_DIR = $(BUILD)/eco/src
DESIGN_JSON = $(BUILD)/eco/design.json
SIGNOFF_STAGE = eco/final
SIGNOFF_OUT = $(BUILD)/signoff/run_v3_1
SIGNOFF_RUN = $(SIGNOFF_OUT)
else ifeq ($(RELEASE),3.0)
SIGNOFF_CONFIG = signoff/ocala_fpr.toml
SOURCE_DIR = .
DESIGN_JSON = design.json
else ifeq ($(filter 1.0 1.1 2.0,$(RELEASE)),)
$(error RELEASE is 3.1, 3.0, 2.0, 1.1 or 1.0)
endif

.PHONY: all ci readme-picture eco-picture
all: place

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/signoff.mk
include tools/timing.mk
include tools/handoff.mk
include tools/eco.mk
include tools/port_timing.mk
include tools/host_sim.mk
include tools/reset_network.mk
include tools/power_breakdown.mk
include tools/enable_duty.mk
include tools/gate_fault.mk
include tools/stuck_fault.mk
include tools/fault_model.mk

# continuous integration, as the README's test command runs it
ci:
	sh .ci/run

# the README's layout pictures, made from the placed and routed databases' pictures
readme-picture: picture route-picture eco-picture
	convert $(BUILD)/place/ocala_fpr_cells.png -resize 480x -colors 64 runs/layout_placed.png
	convert $(BUILD)/final/ocala_fpr.png -resize 480x -colors 64 runs/layout_routed.png
	convert $(BUILD)/final/ocala_fpr_spares.png -resize 960x -colors 16 runs/layout_spares.png
	convert $(ECO_FINAL)/ocala_fpr.png -resize 480x -colors 64 runs/layout_routed_3_1.png

# routed layout of 3.1
eco-picture: $(ECO_FINAL)/ocala_fpr.def
	QT_QPA_PLATFORM=offscreen $(PNR_RUN) RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=6_picture_eco OPENROAD_EXE=$(shell command -v $(PICTURE_TOOL)) \
	  LAYOUT_DIR=$(abspath $(ECO_FINAL))

# earlier releases
# 1.0 and 1.1 come from the commit of the 1.1 release, whose sources and
# scripts build 1.0 from synthesis and 1.1 as its ECO. Their DEF and GDS are
# compared with the hashes recorded in runs/release_hashes.csv (run V1).
# 2.0 comes from the last commit of its own release, which builds and signs it
# off as it did then.
RELEASE_COMMIT = 0be18ab
RELEASE_TREE = $(BUILD)/releases/tree
RELEASE_2_0_COMMIT = 23174a4
RELEASE_2_0_TREE = $(BUILD)/releases/tree_2_0
RELEASE_THREADS ?= $(THREADS)

.PHONY: release-tree release-tree-2.0 release-build release-hashes

release-tree:
	test -d $(RELEASE_TREE) || git worktree add --detach -f $(RELEASE_TREE) $(RELEASE_COMMIT)
	test "$$(git -C $(RELEASE_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_COMMIT)

release-tree-2.0:
	test -d $(RELEASE_2_0_TREE) || git worktree add --detach -f $(RELEASE_2_0_TREE) $(RELEASE_2_0_COMMIT)
	test "$$(git -C $(RELEASE_2_0_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_2_0_COMMIT)

# RELEASE is given again, since a value from this make's command line would
# reach the work tree's make, which knows only 1.0 and 1.1.
release-build: release-tree
	$(MAKE) -C $(RELEASE_TREE) --no-print-directory gds eco-gds RELEASE=1.0 THREADS=$(RELEASE_THREADS)

release-hashes: release-build
	python3 scripts/release_hashes.py --reference runs/release_hashes.csv \
	  1.0:$(RELEASE_TREE)/build/final 1.1:$(RELEASE_TREE)/build/eco/final
