NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD_DIR := build
SYNTH_DIR ?= $(BUILD_DIR)/synth
# reva or revb, two layouts of one netlist
VARIANT ?= reva
LAYOUT_DIR ?= $(BUILD_DIR)/layout/$(VARIANT)
REFERENCE_DIR ?= $(BUILD_DIR)/layout/reva
LAYOUT_PICTURE := doc/layout_placed.png
# Release 1.2 is an ECO on release 1.1's layouts, built under its own folder
ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/source
# Release 1.3 is a metal-only change on release 1.2's layouts
METAL_DIR := $(BUILD_DIR)/metal
METAL_SOURCE := $(METAL_DIR)/source

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: place

-include tools/*.mk

# CHECKS
# Revision B is also held to revision A's pins and macros, and both revisions
# to the die and pins of release 1.0, which chip integration holds
RELEASE_PINS := views/release_1_0_pins.csv
FLOORPLAN_REFERENCE := $(if $(filter revb,$(VARIANT)),--reference $(REFERENCE_DIR)/final.def)
FLOORPLAN_ARGS = --variant $(VARIANT) $(FLOORPLAN_REFERENCE) --release-pins $(RELEASE_PINS)

check-floorplan: $(LAYOUT_DIR)/jet_finder_placed.def $(RELEASE_PINS)
	python3 scripts/check_floorplan.py $< $(FLOORPLAN_ARGS)

check-layout: $(LAYOUT_DIR)/final.def $(RELEASE_PINS)
	python3 scripts/check_floorplan.py $< $(FLOORPLAN_ARGS)

# A copy of the routed DEF with one kept pin moved by one track, and another
# with one kept pin on another layer, must each fail the pin checks on that
# pin and no other check that passes on the layout itself
PIN_CHECK_DIR := $(BUILD_DIR)/pins/$(VARIANT)
PIN_MOVED := tower0_data[5]
PIN_RELAYERED := jet_data[0]
PIN_OTHER_LAYER := M6
PIN_CHECK_NAMES := -e '^FAIL release ' -e '^FAIL pin ' -e "^FAIL revision A's pins kept" -e '^FAIL north pin order'

# $(1) spoiled copy, $(2) its pin
define pin_check_fails
	@if python3 scripts/check_floorplan.py $(PIN_CHECK_DIR)/$(1).def $(FLOORPLAN_ARGS) > $(PIN_CHECK_DIR)/$(1).txt; then \
		echo "check-layout-fails: the check passed with $(2) $(1)"; exit 1; fi
	@grep -e '^FAIL' $(PIN_CHECK_DIR)/$(1).txt
	@others=$$(grep -e '^FAIL' $(PIN_CHECK_DIR)/$(1).txt | cut -d: -f1 | sort | comm -13 $(PIN_CHECK_DIR)/fails_good.txt - \
		| grep -v $(PIN_CHECK_NAMES)); \
		test -z "$$others" || { echo "check-layout-fails: $(1) copy also failed $$others"; exit 1; }
	@grep -e '^FAIL release ' $(PIN_CHECK_DIR)/$(1).txt | grep -q -F '$(2)' \
		|| { echo "check-layout-fails: the release pin check did not name $(2)"; exit 1; }
endef

check-layout-fails: $(LAYOUT_DIR)/final.def $(RELEASE_PINS) scripts/check_floorplan.py scripts/pin_reference.py
	@mkdir -p $(PIN_CHECK_DIR)
	python3 scripts/pin_reference.py spoil $< $(PIN_CHECK_DIR)/moved.def --pin '$(PIN_MOVED)' --tracks 1
	python3 scripts/pin_reference.py spoil $< $(PIN_CHECK_DIR)/relayered.def --pin '$(PIN_RELAYERED)' --layer $(PIN_OTHER_LAYER)
	@python3 scripts/check_floorplan.py $< $(FLOORPLAN_ARGS) > $(PIN_CHECK_DIR)/good.txt || true
	@grep -e '^FAIL' $(PIN_CHECK_DIR)/good.txt | cut -d: -f1 | sort > $(PIN_CHECK_DIR)/fails_good.txt || true
	$(call pin_check_fails,moved,$(PIN_MOVED))
	$(call pin_check_fails,relayered,$(PIN_RELAYERED))
	@echo "check-layout-fails $(VARIANT): $(PIN_MOVED) moved by one track and $(PIN_RELAYERED) on $(PIN_OTHER_LAYER) were both caught"

# SLVT SHARE
VT_DESIGN ?= $(LAYOUT_DIR)/jet_finder_placed.def

vt-share: $(VT_DESIGN)
	python3 scripts/vt_share.py $(VT_DESIGN)

.PHONY: all check-floorplan check-layout check-layout-fails vt-share

# RELEASE 1.2 ECO SOURCES
# The frozen design stays as it is, so make still rebuilds release 1.1. The
# patches in eco/ apply to a copy of its sources, bench, cases, model and
# constraints, where the cases are built again from the patched model. A
# patch that no longer applies exactly stops the build.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model constraints design.json
ECO_SOURCE_INPUTS = $(ECO_PATCHES) scripts/relocate_design.py \
	$(filter-out tests/cases/%,$(shell find $(ECO_COPIED) -type f | LC_ALL=C sort))

$(ECO_DIR)/source.sha256: eco-source-hash-check
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patches in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	rm -f $(ECO_SOURCE)/tests/cases/*.hex
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
			|| { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SOURCE) && python3 tests/make_cases.py > make_cases.log
	python3 scripts/relocate_design.py $@ $(ECO_SOURCE)

eco-source-hash-check:

eco-source: $(ECO_SOURCE)/design.json

.PHONY: eco-source eco-source-hash-check

# RELEASE 1.3 SOURCES
# The metal-only change of release 1.3 has its own patches in a folder that
# the rules above do not read, so the release 1.2 copy and everything built
# from it stay as they are. They go on top of release 1.2's patches in a
# second copy.
METAL_PATCHES := $(sort $(wildcard eco/release_1_3/*.patch))
METAL_SOURCE_INPUTS = $(ECO_SOURCE_INPUTS) $(METAL_PATCHES)

$(METAL_DIR)/source.sha256: eco-source-hash-check
	@mkdir -p $(@D)
	@sha256sum $(METAL_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_SOURCE)/design.json: $(METAL_DIR)/source.sha256
	@test -n "$(METAL_PATCHES)" || { echo "metal-source: no patches in eco/release_1_3/"; exit 1; }
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_COPIED) $(METAL_SOURCE)/
	rm -f $(METAL_SOURCE)/tests/cases/*.hex
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
		patch -d $(METAL_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
			|| { echo "metal-source: $$patch does not apply"; exit 1; }; \
	done
	cd $(METAL_SOURCE) && python3 tests/make_cases.py > make_cases.log
	python3 scripts/relocate_design.py $@ $(METAL_SOURCE)

metal-source: $(METAL_SOURCE)/design.json

.PHONY: metal-source

# RELEASE 1.3 MASKS
# Release 1.3 may change only the metal and via masks. Its GDS is compared
# flattened with release 1.2's, layer by layer, and the layers that differ
# are the masks to be made again. The release 1.2 GDS is read as it stands,
# so that no rule here builds the ECO again.
PYTHON_EXE ?= python3
ASAP7_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
METAL_MASKS := (M[1-9]|V[0-8])\..*
METAL_MASK_DIR = $(METAL_DIR)/masks/$(VARIANT)
MASK_COMPARE = $(PYTHON_EXE) scripts/gds_layers.py --layer-map $(ASAP7_LAYER_MAP) --allow '$(METAL_MASKS)' --threads $(NUM_THREADS)

metal-gds-layers: scripts/gds_layers.py
	@mkdir -p $(METAL_MASK_DIR)
	$(MASK_COMPARE) $(ECO_DIR)/layout/$(VARIANT)/final.gds $(METAL_DIR)/layout/$(VARIANT)/final.gds \
		--report $(METAL_MASK_DIR)/masks.txt

# A copy of the release 1.3 GDS with one spare cell moved by one placement
# site must fail on the base layers of that cell
MASK_MOVED_CELL := spare_r2c5_nand0
MASK_MOVE_X := 0.054

metal-gds-layers-fails: scripts/gds_layers.py scripts/gds_move_cell.py
	@mkdir -p $(METAL_MASK_DIR)
	$(PYTHON_EXE) scripts/gds_move_cell.py $(METAL_DIR)/layout/$(VARIANT)/final.gds $(METAL_MASK_DIR)/moved.gds \
		--def $(METAL_DIR)/layout/$(VARIANT)/final.def --instance $(MASK_MOVED_CELL) --dx $(MASK_MOVE_X)
	@if $(MASK_COMPARE) $(ECO_DIR)/layout/$(VARIANT)/final.gds $(METAL_MASK_DIR)/moved.gds \
			--report $(METAL_MASK_DIR)/moved.txt > /dev/null; then \
		echo "metal-gds-layers-fails: $(MASK_MOVED_CELL) moved by one site passed"; exit 1; fi
	@grep -e '^FAIL: layers outside the allowed set differ: ' $(METAL_MASK_DIR)/moved.txt \
		|| { tail -n 1 $(METAL_MASK_DIR)/moved.txt; echo "metal-gds-layers-fails: the comparison failed for another reason"; exit 1; }
	@rm -f $(METAL_MASK_DIR)/moved.gds
	@echo "metal-gds-layers-fails $(VARIANT): $(MASK_MOVED_CELL) moved by one site was caught"

.PHONY: metal-gds-layers metal-gds-layers-fails

# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, then the flow through placement
# with its own checks, the equivalence of the placed netlist with the RTL,
# the early sign-off run on the placed layout and the four-state reset check.
# Last, the release 1.2 patches are applied to a copy and its bench runs,
# and the same for release 1.3's patches on top of them, so that the patches
# stay applicable.
CI_DIR := $(BUILD_DIR)/ci
PLACED_DEF ?= $(LAYOUT_DIR)/jet_finder_placed.def

ci:
	@mkdir -p $(CI_DIR)
	python3 model/jet_model.py --selftest
	signoff run signoff/jet_finder.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_DIR)/function
	$(MAKE) synth place check-placed check-floorplan equiv xcheck xcheck-fails-unreset
	signoff run signoff/jet_finder.toml --early $(PLACED_DEF) -j $(NUM_THREADS) --out $(CI_DIR)/early
	$(MAKE) eco-source
	signoff run signoff/jet_finder_eco.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_DIR)/eco_function
	$(MAKE) metal-source
	signoff run signoff/jet_finder_metal.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_DIR)/metal_function

.PHONY: ci

# SIGN-OFF
# Release 1.3 is what ships: both revisions of release 1.1 rebuilt from the
# committed files, release 1.2's functional ECO on each, the metal-only
# change on each release 1.2 layout, and their hand-off views. The sign-off
# command then runs on each revision's metal-only configuration, one at a
# time, and on revision B's logic against revision A's. The project's own
# checks follow on each metal-only layout: the floorplan, utilization and
# pin check (and its failing copies), scan flush (and its failing copy),
# clock insertion and skew at every corner and mode (and a run that must
# fail), the SLVT share, the hand-off view check (and its failing copies),
# the four-state reset check on the patched sources, and the layer by layer
# comparison of each GDS with its release 1.2 GDS (and a copy with one cell
# moved, which must fail). A failed build stops it. A failed check does not
# stop the checks after it, and the run fails at the end with the list.
OWN_CHECKS := check-layout check-layout-fails scan-flush scan-flush-broken clock-report clock-report-fails
SIGNOFF_FLAGS ?=

# $(1) build steps, $(2) checks
define signoff_steps
	$(1)
	@failed=0; \
	for step in $(2); do \
		echo "== $$step"; \
		sh -c "$$step" || { echo "FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make signoff: $$failed steps failed"; exit 1; fi
endef

SIGNOFF_BUILD := $(MAKE) synth && $(MAKE) final VARIANT=reva && $(MAKE) final VARIANT=revb
SIGNOFF_ECO_BUILD := $(SIGNOFF_BUILD) && $(MAKE) eco-layout VARIANT=reva && $(MAKE) eco-layout VARIANT=revb
SIGNOFF_METAL_STEPS := \
	"signoff run signoff/jet_finder_metal.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"signoff run signoff/jet_finder_metal_revb.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"signoff run signoff/jet_finder_metal_revb_logic.toml --only frozen -j $(NUM_THREADS)" \
	"$(MAKE) metal-own-checks VARIANT=reva" \
	"$(MAKE) metal-own-checks VARIANT=revb" \
	"$(MAKE) metal-check-views" \
	"$(MAKE) metal-check-views-fails" \
	"$(MAKE) metal-xcheck" \
	"$(MAKE) metal-gds-layers VARIANT=reva" \
	"$(MAKE) metal-gds-layers VARIANT=revb" \
	"$(MAKE) metal-gds-layers-fails VARIANT=reva"

signoff:
	$(call signoff_steps,$(SIGNOFF_ECO_BUILD) && $(MAKE) metal-layout VARIANT=reva && $(MAKE) metal-layout VARIANT=revb \
		&& $(MAKE) metal-handoff,$(SIGNOFF_METAL_STEPS))

# Release 1.2's own sign-off, on its ECO layouts and their views
SIGNOFF_ECO_STEPS := \
	"signoff run signoff/jet_finder_eco.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"signoff run signoff/jet_finder_eco_revb.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"signoff run signoff/jet_finder_eco_revb_logic.toml --only frozen -j $(NUM_THREADS)" \
	"$(MAKE) eco-own-checks VARIANT=reva" \
	"$(MAKE) eco-own-checks VARIANT=revb" \
	"$(MAKE) eco-check-views" \
	"$(MAKE) eco-check-views-fails" \
	"$(MAKE) eco-xcheck"

signoff-1.2:
	$(call signoff_steps,$(SIGNOFF_ECO_BUILD) && $(MAKE) eco-handoff,$(SIGNOFF_ECO_STEPS))

# Release 1.1's own sign-off, on the frozen layouts and their views
SIGNOFF_1_1_STEPS := \
	"signoff run signoff/jet_finder.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"signoff run signoff/jet_finder_revb.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"$(MAKE) $(OWN_CHECKS) VARIANT=reva NETLIST=$(BUILD_DIR)/layout/reva/final.v" \
	"$(MAKE) vt-share VARIANT=reva VT_DESIGN=$(BUILD_DIR)/layout/reva/final.def" \
	"$(MAKE) $(OWN_CHECKS) VARIANT=revb NETLIST=$(BUILD_DIR)/layout/revb/final.v" \
	"$(MAKE) vt-share VARIANT=revb VT_DESIGN=$(BUILD_DIR)/layout/revb/final.def" \
	"$(MAKE) check-views" \
	"$(MAKE) check-views-fails" \
	"$(MAKE) xcheck xcheck-fails-unreset"

signoff-1.1:
	$(call signoff_steps,$(SIGNOFF_BUILD) && $(MAKE) handoff,$(SIGNOFF_1_1_STEPS))

# The release runs every check with the release bars, and nothing may be open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

release-1.2:
	$(MAKE) signoff-1.2 SIGNOFF_FLAGS=--release

release-1.1:
	$(MAKE) signoff-1.1 SIGNOFF_FLAGS=--release

.PHONY: signoff signoff-1.2 signoff-1.1 release release-1.2 release-1.1
