# METAL-ONLY ECO
# Run with ECO_EDIT=FILE, a description with ECO_KIND metal. The fragment
# is read here unless tools/functional_eco.mk has read it already.
ifneq ($(ECO_EDIT),)
ifndef ECO_KIND
include $(ECO_EDIT)
endif
endif

METAL_TARGETS_MADE := metal-synth metal-sites metal-spare-use metal-layout metal-gds-layers metal-gds-layers-fails \
	metal-handoff metal-views metal-check-views metal-check-views-fails metal-own-checks metal-xcheck

ifneq ($(ECO_KIND),metal)
$(METAL_TARGETS_MADE):
	@echo "$@: give ECO_EDIT=FILE, the description of a metal-only edit"; exit 1
else

$(foreach name,METAL_EDIT METAL_TARGETS METAL_RESET METAL_PINS METAL_ROLES METAL_OUT,$(if $($(name)),,$(error $(ECO_EDIT) sets no $(name))))
METAL_SPARES ?= eco/spare_cells.csv
METAL_SPARE_USE ?=
METAL_FABRIC ?=
METAL_SOURCE ?=
METAL_MASKS ?= (M[1-9]|V[0-8])\..*
METAL_MOVED_CELL ?=
METAL_START := $(METAL_START_$(VARIANT))

# SYNTHESIS OF THE EDITED SOURCES
# The sign-off reference of the metal-only layouts
METAL_SPLITS ?= $(shell sed -n 's/.*parameter int SPLITS = \([0-9]*\).*/\1/p' $(METAL_SOURCE)/rtl/jet_finder.sv)

$(METAL_OUT)/synth.sha256: layout-hash-check
	@test -n "$(METAL_SOURCE)" || { echo "metal-synth: $(ECO_EDIT) sets no METAL_SOURCE"; exit 1; }
	@mkdir -p $(@D)
	@{ gatesyn --version && echo SPLITS=$(METAL_SPLITS) && sha256sum tools/synth.tcl \
		&& cd $(METAL_SOURCE) && find rtl constraints -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new \
		|| { rm -f $@.new; echo "metal-synth: cannot read the sources in $(METAL_SOURCE)"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_OUT)/synth/jet_finder.v: $(METAL_OUT)/synth.sha256
	@mkdir -p $(@D)
	cd $(METAL_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl out=$(abspath $(@D)) splits=$(METAL_SPLITS) \
		threads=$(SYNTH_THREADS) > $(abspath $(@D))/synth.log 2>&1 || { tail -n 40 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/summary.txt

metal-synth: $(METAL_OUT)/synth/jet_finder.v

# START LAYOUTS
# Read as they stand and never rebuilt here. Their hashes change only with
# the content of their files.
$(METAL_OUT)/start/%.sha256: layout-hash-check
	@test -n "$(METAL_START_$*)" || { echo "$(ECO_EDIT) sets no METAL_START_$*"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(METAL_START_$*)/,final.odb final.spef final.def final.v reports/utilization.txt) \
		> $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# NETS OF THE EDIT
# Found by their logic function in this revision's start netlist
METAL_SITES := $(METAL_OUT)/sites/$(VARIANT).tcl

$(METAL_SITES): $(METAL_OUT)/start/$(VARIANT).sha256 scripts/metal_sites.py $(ECO_EDIT)
	@mkdir -p $(@D)
	python3 scripts/metal_sites.py $(METAL_START)/final.v --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		$(if $(METAL_FABRIC),--fabric '$(METAL_FABRIC)') --reset '$(METAL_RESET)' --pins $(foreach pin,$(METAL_PINS),'$(pin)') \
		$(foreach role,$(METAL_ROLES),--role '$(role)') --output $(@:.tcl=.csv) --tcl $@ > $(@:.tcl=.log) \
		|| { cat $(@:.tcl=.log); exit 1; }
	@grep '^role' $(@:.tcl=.log)

metal-sites: $(METAL_SITES)

# SPARE USE
# One table for both revisions, so that both use the same spare names. A
# committed table, where the description names one, must hold the same rows.
METAL_SPARE_TABLES := $(METAL_OUT)/spare_use.csv $(METAL_OUT)/spare_left.csv

$(METAL_SPARE_TABLES) &: $(METAL_EDIT) $(METAL_SPARES) scripts/spare_use.py $(ECO_EDIT) \
		$(METAL_OUT)/start/reva.sha256 $(METAL_OUT)/start/revb.sha256
	@mkdir -p $(@D)
	python3 scripts/spare_use.py $(METAL_EDIT) $(METAL_SPARES) \
		$(foreach target,$(METAL_TARGETS),--site '$(firstword $(subst :, ,$(target)))') \
		--def-a $(METAL_START_reva)/final.def --def-b $(METAL_START_revb)/final.def \
		--output $(METAL_OUT)/spare_use.csv --left $(METAL_OUT)/spare_left.csv
ifneq ($(METAL_SPARE_USE),)
	@grep -v '^#' $(METAL_SPARE_USE) > $(METAL_OUT)/spare_use_committed.csv
	@grep -v '^#' $(METAL_OUT)/spare_use.csv | cmp - $(METAL_OUT)/spare_use_committed.csv \
		|| { echo "metal-spare-use: the spares differ from $(METAL_SPARE_USE)"; rm -f $(METAL_SPARE_TABLES); exit 1; }
	@echo "metal-spare-use: the same rows as $(METAL_SPARE_USE)"
endif

metal-spare-use: $(METAL_OUT)/spare_use.csv

# METAL-ONLY LAYOUT
# The edit writes the final layout to its own folder. The frozen flow's GDS,
# final reports and clock reports then run on that folder in a second make.
METAL_LAYOUT_DIR := $(METAL_OUT)/layout/$(VARIANT)
METAL_FINAL := $(addprefix $(METAL_LAYOUT_DIR)/,final.odb final.def final.v final.spef reports/utilization.txt)
METAL_LISTS := $(addprefix $(METAL_LAYOUT_DIR)/,used_spares.txt touched_nets.txt new_nets.txt)
METAL_MAKE = $(MAKE) VARIANT=$(VARIANT) LAYOUT_DIR=$(METAL_LAYOUT_DIR) $(addprefix -o ,$(METAL_FINAL))

ifneq ($(LAYOUT_DIR),$(METAL_LAYOUT_DIR))
METAL_LAYOUT_INPUTS := $(METAL_OUT)/start/$(VARIANT).sha256 $(METAL_SITES) $(METAL_OUT)/spare_use.csv $(ECO_EDIT) \
	$(LAYOUT_SDC) $(LAYOUT_SHARED) flow/metal_eco.tcl

$(METAL_LAYOUT_DIR)/hash/metal_eco.sha256: $(METAL_LAYOUT_INPUTS) layout-hash-check
	$(layout_hash)

$(METAL_LAYOUT_DIR)/metal_eco.odb $(METAL_FINAL) $(METAL_LISTS) &: $(METAL_LAYOUT_DIR)/hash/metal_eco.sha256
	@mkdir -p $(METAL_LAYOUT_DIR)/logs $(METAL_LAYOUT_DIR)/reports
	@echo "layout: metal_eco $(VARIANT)"
	@start=$$(date +%s); \
	VARIANT=$(VARIANT) LAYOUT_DIR=$(METAL_LAYOUT_DIR) ECO_START_DIR=$(METAL_START) METAL_SITES=$(METAL_SITES) \
		SPARE_USE=$(METAL_OUT)/spare_use.csv METAL_TARGETS='$(METAL_TARGETS)' \
		$(LAYPNR) flow/metal_eco.tcl > $(METAL_LAYOUT_DIR)/logs/metal_eco.log 2>&1 \
		|| { tail -n 30 $(METAL_LAYOUT_DIR)/logs/metal_eco.log; exit 1; }; \
	echo "metal_eco $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads" | tee -a $(METAL_LAYOUT_DIR)/logs/runtimes.txt
	@grep -e '^METAL ' $(METAL_LAYOUT_DIR)/logs/metal_eco.log

metal-layout: $(METAL_FINAL)
	$(METAL_MAKE) $(METAL_LAYOUT_DIR)/final.gds \
		$(foreach mode,$(FINAL_MODES),$(METAL_LAYOUT_DIR)/reports/final_$(mode)_summary.rpt) \
		$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(METAL_LAYOUT_DIR)/reports/clock_$(mode)_$(corner).rpt))
endif

# MASKS
# The new GDS is compared flattened with the start layout's, layer by layer.
# Any layer outside METAL_MASKS that differs fails, and the layers that
# differ are the masks to be made again. Both files are read as they stand.
METAL_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
METAL_MASK_DIR := $(METAL_OUT)/masks/$(VARIANT)
METAL_MASK_COMPARE = python3 scripts/gds_layers.py --layer-map $(METAL_LAYER_MAP) --allow '$(METAL_MASKS)' \
	--threads $(NUM_THREADS)

metal-gds-layers: scripts/gds_layers.py
	@mkdir -p $(METAL_MASK_DIR)
	$(METAL_MASK_COMPARE) $(METAL_START)/final.gds $(METAL_LAYOUT_DIR)/final.gds --report $(METAL_MASK_DIR)/masks.txt

# A copy of the new GDS with one cell moved by one placement site (the first
# used spare unless METAL_MOVED_CELL names another) must fail on base layers
METAL_MOVE_X := 0.054

metal-gds-layers-fails: scripts/gds_layers.py scripts/gds_move_cell.py
	@mkdir -p $(METAL_MASK_DIR)
	@cell='$(METAL_MOVED_CELL)'; test -n "$$cell" || cell=$$(head -n 1 $(METAL_LAYOUT_DIR)/used_spares.txt); \
	test -n "$$cell" || { echo "metal-gds-layers-fails: no cell to move"; exit 1; }; \
	echo "metal-gds-layers-fails: moving $$cell by $(METAL_MOVE_X) um"; \
	python3 scripts/gds_move_cell.py $(METAL_LAYOUT_DIR)/final.gds $(METAL_MASK_DIR)/moved.gds \
		--def $(METAL_LAYOUT_DIR)/final.def --instance "$$cell" --dx $(METAL_MOVE_X) || exit 1; \
	if $(METAL_MASK_COMPARE) $(METAL_START)/final.gds $(METAL_MASK_DIR)/moved.gds \
			--report $(METAL_MASK_DIR)/moved.txt > /dev/null; then \
		echo "metal-gds-layers-fails: $$cell moved by one site passed"; exit 1; fi; \
	grep -e '^FAIL: layers outside the allowed set differ: ' $(METAL_MASK_DIR)/moved.txt \
		|| { tail -n 1 $(METAL_MASK_DIR)/moved.txt; echo "metal-gds-layers-fails: the comparison failed for another reason"; exit 1; }; \
	rm -f $(METAL_MASK_DIR)/moved.gds; \
	echo "metal-gds-layers-fails $(VARIANT): $$cell moved by one site was caught"

# HAND-OFF VIEWS
# The LEF abstracts must come out as the start layouts' own, the timing
# models are written again, one session a corner.
# $(1) revision
metal_handoff_vars = VARIANT=$(1) HANDOFF_LAYOUT=$(abspath $(METAL_OUT)/layout/$(1)) HANDOFF_DIR=$(METAL_OUT)/handoff/$(1) \
	HANDOFF_WORK=$(METAL_OUT)/work_handoff/$(1)

metal-handoff:
	@mkdir -p $(BUILD_DIR)/work_handoff
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-revision $(call metal_handoff_vars,$(revision)) &&) true

metal-views: metal-handoff
	@test -n "$(METAL_VIEWS)" || { echo "metal-views: $(ECO_EDIT) sets no METAL_VIEWS"; exit 1; }
	$(foreach revision,$(HANDOFF_REVISIONS),mkdir -p $(METAL_VIEWS)/$(revision) && \
		cp $(foreach corner,$(HANDOFF_CORNERS),$(METAL_OUT)/handoff/$(revision)/jet_finder_$(corner).lib) $(METAL_VIEWS)/$(revision)/ &&) true

metal-check-views metal-check-views-fails:
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) $(patsubst metal-%,%,$@)-revision \
		$(call metal_handoff_vars,$(revision)) || status=1;) exit $$status

# OWN CHECKS
metal-own-checks:
	$(METAL_MAKE) $(OWN_CHECKS) NETLIST=$(METAL_LAYOUT_DIR)/final.v SCAN_DIR=$(METAL_OUT)/scan_flush/$(VARIANT) \
		PIN_CHECK_DIR=$(METAL_OUT)/pins/$(VARIANT) REFERENCE_DIR=$(METAL_OUT)/layout/reva
	$(METAL_MAKE) vt-share VT_DESIGN=$(METAL_LAYOUT_DIR)/final.def

# The four-state reset check on the edited sources
metal-xcheck:
	@test -n "$(METAL_SOURCE)" || { echo "metal-xcheck: $(ECO_EDIT) sets no METAL_SOURCE"; exit 1; }
	$(MAKE) xcheck xcheck-fails-unreset XCHECK_ROOT=$(METAL_SOURCE) XCHECK_DIR=$(METAL_OUT)/xcheck
endif

.PHONY: $(METAL_TARGETS_MADE)
