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

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: place

-include tools/*.mk

# CHECKS
# Both revisions are held to the die and pins of release 2.0, which chip
# integration holds, and to release 1.0's pin order along every edge.
# Revision B is also held to revision A's pins and macros.
RELEASE_PINS := views/release_2_0_pins.csv
ORDER_PINS := views/release_1_0_pins.csv
FLOORPLAN_REFERENCE := $(if $(filter revb,$(VARIANT)),--reference $(REFERENCE_DIR)/final.def)
FLOORPLAN_ARGS = --variant $(VARIANT) $(FLOORPLAN_REFERENCE) --release-pins $(RELEASE_PINS) --order-pins $(ORDER_PINS)

# The placed layout has no clock tree or repair cells yet, so only the
# routed one is held to the lower utilization bound
check-floorplan: $(LAYOUT_DIR)/jet_finder_placed.def $(RELEASE_PINS) $(ORDER_PINS)
	python3 scripts/check_floorplan.py $< $(FLOORPLAN_ARGS)

check-layout: $(LAYOUT_DIR)/final.def $(RELEASE_PINS) $(ORDER_PINS)
	python3 scripts/check_floorplan.py $< $(FLOORPLAN_ARGS) --routed

# Copies of the routed DEF with one kept pin moved by one track, one kept pin
# on another layer, and two neighbouring pins swapped must each fail the pin
# checks on those pins and no other check that passes on the layout itself
PIN_CHECK_DIR := $(BUILD_DIR)/pins/$(VARIANT)
PIN_MOVED := tower0_data[5]
PIN_RELAYERED := jet_data[0]
PIN_OTHER_LAYER := M6
PIN_SWAPPED := tower0_data[5] tower0_data[6]
PIN_CHECK_NAMES := -e '^FAIL release ' -e '^FAIL order ' -e '^FAIL pin ' -e "^FAIL revision A's pins kept" -e '^FAIL north pin order'

# $(1) spoiled copy, $(2) its pins, $(3) checks whose FAIL lines must name each pin
define pin_check_fails
	@if python3 scripts/check_floorplan.py $(PIN_CHECK_DIR)/$(1).def $(FLOORPLAN_ARGS) --routed > $(PIN_CHECK_DIR)/$(1).txt; then \
		echo "check-layout-fails: the check passed with the $(1) copy of $(2)"; exit 1; fi
	@grep -e '^FAIL' $(PIN_CHECK_DIR)/$(1).txt
	@others=$$(grep -e '^FAIL' $(PIN_CHECK_DIR)/$(1).txt | cut -d: -f1 | sort | comm -13 $(PIN_CHECK_DIR)/fails_good.txt - \
		| grep -v $(PIN_CHECK_NAMES)); \
		test -z "$$others" || { echo "check-layout-fails: $(1) copy also failed $$others"; exit 1; }
	@$(foreach check,$(3),$(foreach pin,$(2),grep -e '^FAIL $(check) ' $(PIN_CHECK_DIR)/$(1).txt | grep -q -F '$(pin)' \
		|| { echo "check-layout-fails: the $(check) check did not name $(pin) in the $(1) copy"; exit 1; };))
endef

check-layout-fails: $(LAYOUT_DIR)/final.def $(RELEASE_PINS) $(ORDER_PINS) scripts/check_floorplan.py scripts/pin_reference.py
	@mkdir -p $(PIN_CHECK_DIR)
	python3 scripts/pin_reference.py spoil $< $(PIN_CHECK_DIR)/moved.def --pin '$(PIN_MOVED)' --tracks 1
	python3 scripts/pin_reference.py spoil $< $(PIN_CHECK_DIR)/relayered.def --pin '$(PIN_RELAYERED)' --layer $(PIN_OTHER_LAYER)
	python3 scripts/pin_reference.py spoil $< $(PIN_CHECK_DIR)/swapped.def --pin '$(word 1,$(PIN_SWAPPED))' --swap '$(word 2,$(PIN_SWAPPED))'
	@python3 scripts/check_floorplan.py $< $(FLOORPLAN_ARGS) --routed > $(PIN_CHECK_DIR)/good.txt || true
	@grep -e '^FAIL' $(PIN_CHECK_DIR)/good.txt | cut -d: -f1 | sort > $(PIN_CHECK_DIR)/fails_good.txt || true
	$(call pin_check_fails,moved,$(PIN_MOVED),release)
	$(call pin_check_fails,relayered,$(PIN_RELAYERED),release)
	$(call pin_check_fails,swapped,$(PIN_SWAPPED),release order)
	@echo "check-layout-fails $(VARIANT): $(PIN_MOVED) moved by one track, $(PIN_RELAYERED) on $(PIN_OTHER_LAYER)" \
		"and $(word 1,$(PIN_SWAPPED)) swapped with $(word 2,$(PIN_SWAPPED)) were all caught"

# SLVT SHARE
VT_DESIGN ?= $(LAYOUT_DIR)/jet_finder_placed.def

vt-share: $(VT_DESIGN)
	python3 scripts/vt_share.py $(VT_DESIGN)

.PHONY: all check-floorplan check-layout check-layout-fails vt-share

# CONTINUOUS INTEGRATION
# Function checks of the sign-off command and the unit benches, then the
# flow through placement with its own checks, the equivalence of the placed netlist with the RTL,
# the four-state reset check on the RTL and the synthesized netlist, and the
# early sign-off run on the placed layout.
CI_DIR := $(BUILD_DIR)/ci
PLACED_DEF ?= $(LAYOUT_DIR)/jet_finder_placed.def

ci:
	@mkdir -p $(CI_DIR)
	python3 model/jet_model.py --selftest
	signoff run signoff/jet_finder.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_DIR)/function
	$(MAKE) units
	$(MAKE) synth place check-placed check-floorplan equiv xcheck xcheck-fails-unreset xcheck-netlist
	signoff run signoff/jet_finder.toml --early $(PLACED_DEF) -j $(NUM_THREADS) --out $(CI_DIR)/early

.PHONY: ci

# SIGN-OFF
# Both revisions are built from the committed files and their hand-off
# views are written. The sign-off command then runs on each revision, one at
# a time; revision B's configuration also holds its logic, ports and pins to
# revision A's. The project's own checks follow on each layout: the
# floorplan, utilization and pin check (and its failing copies), scan flush
# (and its failing copy), clock insertion and skew at every corner and mode
# (and a run that must fail), the SLVT share, the hand-off view check (and
# its failing copies), the four-state reset check on the RTL and the
# synthesized netlist, the unit benches and the
# top bench on register-file models that return the new word at a shared
# edge. A failed build stops it. A failed check does not stop the checks
# after it, and the run fails at the end with the list.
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

SIGNOFF_BUILD := $(MAKE) synth && $(MAKE) final VARIANT=reva && $(MAKE) final VARIANT=revb && $(MAKE) handoff
SIGNOFF_STEPS := \
	"signoff run signoff/jet_finder.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"signoff run signoff/jet_finder_revb.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)" \
	"$(MAKE) $(OWN_CHECKS) VARIANT=reva NETLIST=$(BUILD_DIR)/layout/reva/final.v" \
	"$(MAKE) vt-share VARIANT=reva VT_DESIGN=$(BUILD_DIR)/layout/reva/final.def" \
	"$(MAKE) $(OWN_CHECKS) VARIANT=revb NETLIST=$(BUILD_DIR)/layout/revb/final.v" \
	"$(MAKE) vt-share VARIANT=revb VT_DESIGN=$(BUILD_DIR)/layout/revb/final.def" \
	"$(MAKE) check-views" \
	"$(MAKE) check-views-fails" \
	"$(MAKE) xcheck xcheck-fails-unreset xcheck-netlist" \
	"$(MAKE) units" \
	"$(MAKE) same-edge-bench"

signoff:
	$(call signoff_steps,$(SIGNOFF_BUILD),$(SIGNOFF_STEPS))

# The release runs every check with the release bars, and nothing may be open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

.PHONY: signoff release
