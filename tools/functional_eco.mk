# EDIT DESCRIPTION
# An ECO is run with ECO_EDIT=FILE, a make fragment that describes one edit
# (ECO_KIND functional or metal). Without it the ECO targets only say so,
# and nothing here touches the main flow's targets.
ifneq ($(ECO_EDIT),)
ifndef ECO_KIND
include $(ECO_EDIT)
endif
ifeq ($(filter functional metal,$(ECO_KIND)),)
$(error $(ECO_EDIT) sets no ECO_KIND, which must be functional or metal)
endif
endif

ECO_TARGETS := eco-synth eco-cones eco-layout eco-handoff eco-views eco-check-views eco-check-views-fails \
	eco-own-checks eco-xcheck

ifneq ($(ECO_KIND),functional)
$(ECO_TARGETS):
	@echo "$@: give ECO_EDIT=FILE, the description of a functional edit"; exit 1
else

$(foreach name,ECO_SOURCE ECO_UNITS ECO_SITES ECO_OUT ECO_REASON,$(if $($(name)),,$(error $(ECO_EDIT) sets no $(name))))
ECO_UNIT_SDC ?= constraints/eco_cones.sdc
ECO_SPLITS ?= $(shell sed -n 's/.*parameter int SPLITS = \([0-9]*\).*/\1/p' $(ECO_SOURCE)/rtl/jet_finder.sv)
ECO_SPARES ?=
ECO_CONE_SETUP_MARGIN ?= 0
ECO_HOLD_NAME ?= eco_hold
ECO_START := $(ECO_START_$(VARIANT))

# SYNTHESIS OF THE EDITED SOURCES
# The whole design is the sign-off reference of the ECO layouts. The units
# that hold the edit sites are synthesized alone, and the fan-in cones of
# their changed registers become the new logic.
ECO_SYNTH_DIR := $(ECO_OUT)/synth
ECO_UNIT_DIR := $(ECO_OUT)/units

$(ECO_OUT)/synth.sha256: layout-hash-check
	@mkdir -p $(@D)
	@{ gatesyn --version && echo SPLITS=$(ECO_SPLITS) UNIT_SDC=$(ECO_UNIT_SDC) && sha256sum tools/synth.tcl \
		&& cd $(ECO_SOURCE) && find rtl constraints -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new \
		|| { rm -f $@.new; echo "eco-synth: cannot read the sources in $(ECO_SOURCE)"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SYNTH_DIR)/jet_finder.v: $(ECO_OUT)/synth.sha256
	@mkdir -p $(@D)
	cd $(ECO_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl out=$(abspath $(@D)) splits=$(ECO_SPLITS) \
		threads=$(SYNTH_THREADS) > $(abspath $(@D))/synth.log 2>&1 || { tail -n 40 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# $(1) unit
define eco_unit_synth
$(ECO_UNIT_DIR)/$(1)/$(1).v: $(ECO_OUT)/synth.sha256
	@mkdir -p $$(@D)
	cd $(ECO_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl out=$$(abspath $$(@D)) top=$(1) threads=$$(SYNTH_THREADS) \
		sdc=$$(ECO_UNIT_SDC) > $$(abspath $$(@D))/synth.log 2>&1 || { tail -n 40 $$(abspath $$(@D))/synth.log; exit 1; }
	@sed 's/^/$(1): /' $$(@D)/summary.txt
endef
$(foreach unit,$(ECO_UNITS),$(eval $(call eco_unit_synth,$(unit))))

eco-synth: $(ECO_SYNTH_DIR)/jet_finder.v $(foreach unit,$(ECO_UNITS),$(ECO_UNIT_DIR)/$(unit)/$(unit).v)

# EDIT SITES
# Each site's cone is cut from its unit's netlist with the site's own
# arguments of scripts/eco_cone.py, which the description holds.
ECO_CONE_DIR := $(ECO_OUT)/cones
ECO_CONES := $(foreach site,$(ECO_SITES),$(ECO_CONE_DIR)/$(site).tcl)
ECO_CONE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# $(1) site
define eco_site_cone
$(if $(ECO_SITE_UNIT_$(1)),,$(error $(ECO_EDIT) sets no ECO_SITE_UNIT_$(1)))
$(ECO_CONE_DIR)/$(1).tcl: $(ECO_UNIT_DIR)/$(ECO_SITE_UNIT_$(1))/$(ECO_SITE_UNIT_$(1)).v scripts/eco_cone.py $(ECO_EDIT)
	@mkdir -p $$(@D)
	python3 scripts/eco_cone.py $$< --top $(ECO_SITE_UNIT_$(1)) --site $(1) $$(ECO_SITE_ARGS_$(1)) \
		$$(addprefix --lef ,$$(ECO_CONE_LEFS)) --output $$@
endef
$(foreach site,$(ECO_SITES),$(eval $(call eco_site_cone,$(site))))

eco-cones: $(ECO_CONES)

# START LAYOUT
# Read as it stands and never rebuilt here. Its hash changes only with the
# content of its files.
$(ECO_OUT)/start/%.sha256: layout-hash-check
	@test -n "$(ECO_START_$*)" || { echo "$(ECO_EDIT) sets no ECO_START_$*"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(ECO_START_$*)/,final.odb final.spef final.def) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ECO LAYOUT
# The edit writes the final layout to its own folder. The frozen flow's GDS,
# final reports and clock reports then run on that folder in a second make,
# with its final files taken as they are.
ECO_LAYOUT_DIR := $(ECO_OUT)/layout/$(VARIANT)
ECO_FINAL := $(addprefix $(ECO_LAYOUT_DIR)/,final.odb final.def final.v final.spef reports/utilization.txt)
ECO_LISTS := $(addprefix $(ECO_LAYOUT_DIR)/,removed_cells.txt added_cells.txt rerouted_nets.txt)
ECO_MAKE = $(MAKE) VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(addprefix -o ,$(ECO_FINAL))

ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
# This file is read before tools/layout.mk, so the frozen flow's constraints
# and settings are named here
ECO_LAYOUT_INPUTS := $(ECO_OUT)/start/$(VARIANT).sha256 $(ECO_CONES) $(ECO_SPARES) $(ECO_EDIT) \
	constraints/jet_finder.sdc flow/settings.tcl flow/functional_eco.tcl flow/spare_cells.tcl

$(ECO_LAYOUT_DIR)/hash/functional_eco.sha256: $(ECO_LAYOUT_INPUTS) layout-hash-check
	$(layout_hash)

$(ECO_LAYOUT_DIR)/functional_eco.odb $(ECO_FINAL) $(ECO_LISTS) &: $(ECO_LAYOUT_DIR)/hash/functional_eco.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "layout: functional_eco $(VARIANT)"
	@start=$$(date +%s); \
	VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DIR=$(ECO_START) ECO_CONES="$(ECO_CONES)" \
		$(if $(ECO_SPARES),SPARE_TABLE=$(ECO_SPARES)) ECO_CONE_SETUP_MARGIN=$(ECO_CONE_SETUP_MARGIN) ECO_HOLD_NAME=$(ECO_HOLD_NAME) \
		$(LAYPNR) flow/functional_eco.tcl > $(ECO_LAYOUT_DIR)/logs/functional_eco.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/logs/functional_eco.log; exit 1; }; \
	echo "functional_eco $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads" | tee -a $(ECO_LAYOUT_DIR)/logs/runtimes.txt
	@grep -e '^ECO ' $(ECO_LAYOUT_DIR)/logs/functional_eco.log

# The [frozen] table of the revision's sign-off configuration, with the
# removed cells as its exception
$(ECO_LAYOUT_DIR)/frozen.toml: $(ECO_LAYOUT_DIR)/removed_cells.txt scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $< --start $(ECO_START)/final.def --variant $(VARIANT) \
		--reason '$(ECO_REASON)' --output $@

eco-layout: $(ECO_FINAL) $(ECO_LAYOUT_DIR)/frozen.toml
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.gds \
		$(foreach mode,$(FINAL_MODES),$(ECO_LAYOUT_DIR)/reports/final_$(mode)_summary.rpt) \
		$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(ECO_LAYOUT_DIR)/reports/clock_$(mode)_$(corner).rpt))
endif

# HAND-OFF VIEWS
# The frozen flow's hand-off rules on the ECO layouts of both revisions.
# The LEF abstracts must come out as the start layouts' own.
# $(1) revision
eco_handoff_vars = VARIANT=$(1) HANDOFF_LAYOUT=$(abspath $(ECO_OUT)/layout/$(1)) HANDOFF_DIR=$(ECO_OUT)/handoff/$(1) \
	HANDOFF_WORK=$(ECO_OUT)/work_handoff/$(1)

# The sessions share one lock file with the frozen flow's
eco-handoff:
	@mkdir -p $(BUILD_DIR)/work_handoff
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-revision $(call eco_handoff_vars,$(revision)) &&) true

eco-views: eco-handoff
	@test -n "$(ECO_VIEWS)" || { echo "eco-views: $(ECO_EDIT) sets no ECO_VIEWS"; exit 1; }
	$(foreach revision,$(HANDOFF_REVISIONS),mkdir -p $(ECO_VIEWS)/$(revision) && \
		cp $(foreach corner,$(HANDOFF_CORNERS),$(ECO_OUT)/handoff/$(revision)/jet_finder_$(corner).lib) $(ECO_VIEWS)/$(revision)/ &&) true

eco-check-views eco-check-views-fails:
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) $(patsubst eco-%,%,$@)-revision \
		$(call eco_handoff_vars,$(revision)) || status=1;) exit $$status

# OWN CHECKS
# The frozen flow's checks of one revision, on its ECO folder, with revision
# B held to revision A's ECO layout
eco-own-checks:
	$(ECO_MAKE) $(OWN_CHECKS) NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_DIR=$(ECO_OUT)/scan_flush/$(VARIANT) \
		PIN_CHECK_DIR=$(ECO_OUT)/pins/$(VARIANT) REFERENCE_DIR=$(ECO_OUT)/layout/reva
	$(ECO_MAKE) vt-share VT_DESIGN=$(ECO_LAYOUT_DIR)/final.def

# The four-state reset check on the edited sources
eco-xcheck:
	$(MAKE) xcheck xcheck-fails-unreset XCHECK_ROOT=$(ECO_SOURCE) XCHECK_DIR=$(ECO_OUT)/xcheck

endif

.PHONY: $(ECO_TARGETS)
