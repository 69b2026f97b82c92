# RELEASE 1.2 ECO: SYNTHESIS OF THE PATCHED COPY
# The whole patched design is the reference of the ECO layouts' sign-off.
# The two edit sites are also synthesized alone in their units, jet_select
# and ahb_regs, whose fan-in cones of the changed registers become the new
# logic of the ECO.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_UNIT_DIR := $(ECO_DIR)/units
ECO_UNITS := jet_select ahb_regs
ECO_SYNTH_INPUTS = $(ECO_DIR)/source.sha256 tools/synth.tcl

$(ECO_DIR)/synth.sha256: $(ECO_SOURCE)/design.json $(ECO_SYNTH_INPUTS) eco-source-hash-check
	@{ gatesyn --version; echo SPLITS=$(SPLITS); sha256sum $(ECO_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SYNTH_DIR)/jet_finder.v: $(ECO_DIR)/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$(ECO_SYNTH_DIR) splits=$(SPLITS) \
		threads=$(SYNTH_THREADS) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt

# $(1) unit
define eco_unit_synth
$(ECO_UNIT_DIR)/$(1)/$(1).v: $(ECO_DIR)/synth.sha256
	@mkdir -p $$(@D)
	cd $(ECO_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$$(@D) top=$(1) \
		threads=$$(SYNTH_THREADS) sdc=constraints/eco_cones.sdc > $(CURDIR)/$$(@D)/synth.log 2>&1 \
		|| { tail -n 40 $(CURDIR)/$$(@D)/synth.log; exit 1; }
	@sed 's/^/$(1): /' $$(@D)/summary.txt
endef
$(foreach unit,$(ECO_UNITS),$(eval $(call eco_unit_synth,$(unit))))

eco-synth: $(ECO_SYNTH_DIR)/jet_finder.v $(foreach unit,$(ECO_UNITS),$(ECO_UNIT_DIR)/$(unit)/$(unit).v)

.PHONY: eco-synth

# EDIT SITES
# The fan-in cones of the changed registers, cut from the unit netlists:
# the 24 Et bits of the jet word, and the two bits of the read data that
# ID changes. The fabric's reset comes into ahb_regs from the bypass cell of
# its reset synchronizer.
ECO_CONE_DIR := $(ECO_DIR)/cones
ECO_CONES := $(ECO_CONE_DIR)/jet.tcl $(ECO_CONE_DIR)/id.tcl
ECO_CONE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

$(ECO_CONE_DIR)/jet.tcl: $(ECO_UNIT_DIR)/jet_select/jet_select.v scripts/eco_cone.py
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py $< --top jet_select --prefix u_select. \
		--targets 'jet_data\[([0-9]|1[0-9]|2[0-3])\]\$$_DFF_P_' --expect 24 --site jet \
		$(addprefix --lef ,$(ECO_CONE_LEFS)) --output $@

$(ECO_CONE_DIR)/id.tcl: $(ECO_UNIT_DIR)/ahb_regs/ahb_regs.v scripts/eco_cone.py
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py $< --top ahb_regs --prefix u_regs. --port 'hrst=u_fabric_reset.u_bypass/Y' \
		--targets 'u_fabric\.hrdata\[[01]\]\$$.*' --expect 2 --site id \
		$(addprefix --lef ,$(ECO_CONE_LEFS)) --output $@

eco-cones: $(ECO_CONES)

.PHONY: eco-cones

# ECO LAYOUT
# The edit reads the routed release 1.1 layout of the same revision, which
# make builds first, and writes the final layout of release 1.2 to its own
# folder. The checks and reports of the frozen flow then run on that folder
# in a second make, with its final files taken as they are.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout/$(VARIANT)
ECO_FINAL := $(addprefix $(ECO_LAYOUT_DIR)/,final.odb final.def final.v final.spef reports/utilization.txt)
ECO_MAKE = $(MAKE) VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(addprefix -o ,$(ECO_FINAL))

ifeq ($(filter $(ECO_DIR)/% $(METAL_DIR)/%,$(LAYOUT_DIR)),)
SPARE_TABLE := eco/spare_cells.csv
ECO_LAYOUT_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(ECO_CONES) $(wildcard $(SPARE_TABLE)) \
	$(LAYOUT_SDC) $(LAYOUT_SHARED) flow/functional_eco.tcl $(wildcard flow/spare_cells.tcl)

$(ECO_LAYOUT_DIR)/hash/functional_eco.sha256: $(ECO_LAYOUT_INPUTS) layout-hash-check
	$(layout_hash)

$(ECO_LAYOUT_DIR)/functional_eco.odb $(ECO_FINAL) &: $(ECO_LAYOUT_DIR)/hash/functional_eco.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "layout: functional_eco $(VARIANT)"
	@start=$$(date +%s); \
	VARIANT=$(VARIANT) LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DIR=$(LAYOUT_DIR) ECO_CONES="$(ECO_CONES)" \
		$(if $(wildcard $(SPARE_TABLE)),SPARE_TABLE=$(SPARE_TABLE)) \
		$(LAYPNR) flow/functional_eco.tcl > $(ECO_LAYOUT_DIR)/logs/functional_eco.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/logs/functional_eco.log; exit 1; }; \
	echo "functional_eco $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads" | tee -a $(ECO_LAYOUT_DIR)/logs/runtimes.txt
	@grep -e '^ECO ' $(ECO_LAYOUT_DIR)/logs/functional_eco.log

eco-layout: $(ECO_FINAL)
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.gds \
		$(foreach mode,$(FINAL_MODES),$(ECO_LAYOUT_DIR)/reports/final_$(mode)_summary.rpt) \
		$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(ECO_LAYOUT_DIR)/reports/clock_$(mode)_$(corner).rpt))

# The frozen table of the revision's sign-off configuration, from the cells
# that the edit removed
$(ECO_LAYOUT_DIR)/frozen.toml: $(ECO_LAYOUT_DIR)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_LAYOUT_DIR)/removed_cells.txt --start $(LAYOUT_DIR)/final.def \
		--variant $(VARIANT) --output $@

# The whole patched design is the sign-off reference of the layout
eco-layout: $(ECO_LAYOUT_DIR)/frozen.toml $(ECO_SYNTH_DIR)/jet_finder.v
endif

# HAND-OFF VIEWS OF RELEASE 1.2
# The frozen flow's hand-off rules on the ECO layouts. The LEF abstracts
# must come out as release 1.1's, the timing models are rebuilt.
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff/$(VARIANT)
ECO_HANDOFF_VARS = HANDOFF_LAYOUT=$(CURDIR)/$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_WORK=$(ECO_DIR)/work_handoff/$(VARIANT)
ECO_VIEWS_DIR := views/release_1_2

# The hand-off sessions share one lock file with the frozen flow's
eco-handoff:
	@mkdir -p $(BUILD_DIR)/work_handoff
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-revision VARIANT=$(revision) \
		$(subst $(VARIANT),$(revision),$(ECO_HANDOFF_VARS)) &&) true

eco-views: eco-handoff
	$(foreach revision,$(HANDOFF_REVISIONS),mkdir -p $(ECO_VIEWS_DIR)/$(revision) && \
		cp $(foreach corner,$(HANDOFF_CORNERS),$(ECO_DIR)/handoff/$(revision)/jet_finder_$(corner).lib) $(ECO_VIEWS_DIR)/$(revision)/ &&) true

eco-check-views:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) check-views-revision VARIANT=$$revision HANDOFF_LAYOUT=$(CURDIR)/$(ECO_DIR)/layout/$$revision \
			HANDOFF_DIR=$(ECO_DIR)/handoff/$$revision HANDOFF_WORK=$(ECO_DIR)/work_handoff/$$revision || status=1; \
	done; exit $$status

eco-check-views-fails:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) check-views-fails-revision VARIANT=$$revision HANDOFF_LAYOUT=$(CURDIR)/$(ECO_DIR)/layout/$$revision \
			HANDOFF_DIR=$(ECO_DIR)/handoff/$$revision HANDOFF_WORK=$(ECO_DIR)/work_handoff/$$revision || status=1; \
	done; exit $$status

# OWN CHECKS ON THE ECO LAYOUTS
# The frozen flow's checks of one revision, on its ECO folder
eco-own-checks:
	$(ECO_MAKE) $(OWN_CHECKS) NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_DIR=$(ECO_DIR)/scan_flush/$(VARIANT) \
		PIN_CHECK_DIR=$(ECO_DIR)/pins/$(VARIANT) REFERENCE_DIR=$(ECO_DIR)/layout/reva
	$(MAKE) vt-share VT_DESIGN=$(ECO_LAYOUT_DIR)/final.def

# The four-state reset check on the patched sources
eco-xcheck:
	$(MAKE) xcheck xcheck-fails-unreset XCHECK_ROOT=$(ECO_SOURCE) XCHECK_DIR=$(ECO_DIR)/xcheck

.PHONY: eco-layout eco-handoff eco-views eco-check-views eco-check-views-fails eco-own-checks eco-xcheck
