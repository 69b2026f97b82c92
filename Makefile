NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD_DIR := build
SYNTH_DIR ?= $(BUILD_DIR)/synth
LAYOUT_DIR ?= $(BUILD_DIR)/layout
LAYOUT_PICTURE := doc/layout_placed.png

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: place

-include tools/*.mk

# CHECKS
check-floorplan: $(LAYOUT_DIR)/jet_finder_placed.def
	python3 scripts/check_floorplan.py $<

.PHONY: all check-floorplan
