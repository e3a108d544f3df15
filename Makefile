BUILD ?= build
THREADS ?= 8

# release under test
# 1.0 is the frozen design. 1.1 is the result port ECO on 1.0's routed
# database, whose patched sources lie in build/eco/src.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG = signoff/ocala_fpr_eco.toml
SIGNOFF_STAGE ?= eco/final
SIGNOFF_OUT = $(BUILD)/signoff/run_eco
SIGNOFF_RUN ?= $(BUILD)/signoff/run_eco
SOURCE_DIR = $(BUILD)/eco/src
DESIGN_JSON = $(BUILD)/eco/design.json
else ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG = signoff/ocala_fpr.toml
SOURCE_DIR = .
DESIGN_JSON = design.json
else
$(error RELEASE is 1.0 or 1.1)
endif

.PHONY: all ci readme-picture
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

# continuous integration, as the README's test command runs it
ci:
	sh .ci/run

# the README's layout pictures, made from the placed and routed databases' pictures
readme-picture: picture route-picture
	convert $(BUILD)/place/ocala_fpr_cells.png -resize 480x -colors 64 runs/layout_placed.png
	convert $(BUILD)/final/ocala_fpr.png -resize 480x -colors 64 runs/layout_routed.png
