# RELEASE 1.3: SYNTHESIS OF THE SECOND COPY
# The whole design with release 1.2's and release 1.3's patches, the
# reference of the metal-only layouts' sign-off
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_INPUTS = $(METAL_DIR)/source.sha256 tools/synth.tcl

$(METAL_DIR)/synth.sha256: $(METAL_SOURCE)/design.json $(METAL_SYNTH_INPUTS) eco-source-hash-check
	@{ gatesyn --version; echo SPLITS=$(SPLITS); sha256sum $(METAL_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_SYNTH_DIR)/jet_finder.v: $(METAL_DIR)/synth.sha256
	@mkdir -p $(METAL_SYNTH_DIR)
	cd $(METAL_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$(METAL_SYNTH_DIR) splits=$(SPLITS) \
		threads=$(SYNTH_THREADS) > $(CURDIR)/$(METAL_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(CURDIR)/$(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/summary.txt

metal-synth: $(METAL_SYNTH_DIR)/jet_finder.v

.PHONY: metal-synth

# EDIT SITES OF RELEASE 1.3
# The nets that the new terms read, found by their function in each
# revision's release 1.2 netlist
METAL_START_DIR := $(ECO_DIR)/layout/$(VARIANT)
METAL_SITES := $(METAL_DIR)/sites/$(VARIANT).tcl
METAL_ROLES := read_id_n=load_read\&select0:inverted read_status_n=load_read\&select1:inverted \
	snap_valid_n=snap_valid:inverted $(foreach bit,0 1 2 3 4 5 6 7,drops_n$(bit)=snap_drops_last[$(bit)]:inverted)
HRDATA_D_PINS := $(foreach bit,$(shell seq 0 31),'u_regs.u_fabric.hrdata[$(bit)]$$_SDFFE_PP0P_/D')

$(METAL_SITES): $(METAL_START_DIR)/final.v scripts/metal_sites.py
	@mkdir -p $(@D)
	python3 scripts/metal_sites.py $< --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--reset 'u_fabric_reset.u_bypass/Y' --pins $(HRDATA_D_PINS) \
		$(addprefix --role ,$(METAL_ROLES)) --output $(@:.tcl=.csv) --tcl $@ > $(@:.tcl=.log) \
		|| { cat $(@:.tcl=.log); exit 1; }
	@grep '^role' $(@:.tcl=.log)

# SPARE USE
# Built from both revisions' layouts and compared with the committed table,
# which the layout stage reads
METAL_EDIT := eco/release_1_3/edit.csv
SPARE_USE := eco/release_1_3/spare_use.csv
SPARE_LEFT := eco/release_1_3/spare_left.csv

$(METAL_DIR)/spare_use.csv $(METAL_DIR)/spare_left.csv &: $(METAL_EDIT) eco/spare_cells.csv scripts/spare_use.py \
		$(ECO_DIR)/layout/reva/final.def $(ECO_DIR)/layout/revb/final.def
	@mkdir -p $(@D)
	python3 scripts/spare_use.py $(METAL_EDIT) eco/spare_cells.csv \
		--site 'id=u_regs.u_fabric.hrdata[0]$$_SDFFE_PP0P_' --site 'status=u_regs.u_fabric.hrdata[4]$$_SDFFE_PP0P_' \
		--def-a $(ECO_DIR)/layout/reva/final.def --def-b $(ECO_DIR)/layout/revb/final.def \
		--output $(METAL_DIR)/spare_use.csv --left $(METAL_DIR)/spare_left.csv

spare-use: $(METAL_DIR)/spare_use.csv

.PHONY: spare-use

# METAL-ONLY LAYOUT
# The edit reads the routed release 1.2 layout of the same revision and
# writes the final layout of release 1.3 to its own folder. The checks and
# reports of the frozen flow then run on that folder in a second make.
METAL_LAYOUT_DIR := $(METAL_DIR)/layout/$(VARIANT)
METAL_FINAL := $(addprefix $(METAL_LAYOUT_DIR)/,final.odb final.def final.v final.spef reports/utilization.txt)
METAL_MAKE = $(MAKE) VARIANT=$(VARIANT) LAYOUT_DIR=$(METAL_LAYOUT_DIR) $(addprefix -o ,$(METAL_FINAL))

ifeq ($(filter $(ECO_DIR)/% $(METAL_DIR)/%,$(LAYOUT_DIR)),)
METAL_LAYOUT_INPUTS := $(METAL_START_DIR)/final.odb $(METAL_START_DIR)/final.spef $(METAL_SITES) $(SPARE_USE) \
	$(LAYOUT_SDC) $(LAYOUT_SHARED) flow/metal_eco.tcl

$(METAL_LAYOUT_DIR)/hash/metal_eco.sha256: $(METAL_LAYOUT_INPUTS) layout-hash-check
	$(layout_hash)

METAL_LISTS := $(addprefix $(METAL_LAYOUT_DIR)/,used_spares.txt touched_nets.txt new_nets.txt)

$(METAL_LAYOUT_DIR)/metal_eco.odb $(METAL_FINAL) $(METAL_LISTS) &: $(METAL_LAYOUT_DIR)/hash/metal_eco.sha256
	@mkdir -p $(METAL_LAYOUT_DIR)/logs $(METAL_LAYOUT_DIR)/reports
	@echo "layout: metal_eco $(VARIANT)"
	@start=$$(date +%s); \
	VARIANT=$(VARIANT) LAYOUT_DIR=$(METAL_LAYOUT_DIR) ECO_START_DIR=$(METAL_START_DIR) METAL_SITES=$(METAL_SITES) \
		SPARE_USE=$(SPARE_USE) $(LAYPNR) flow/metal_eco.tcl > $(METAL_LAYOUT_DIR)/logs/metal_eco.log 2>&1 \
		|| { tail -n 30 $(METAL_LAYOUT_DIR)/logs/metal_eco.log; exit 1; }; \
	echo "metal_eco $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads" | tee -a $(METAL_LAYOUT_DIR)/logs/runtimes.txt
	@grep -e '^METAL ' $(METAL_LAYOUT_DIR)/logs/metal_eco.log

metal-layout: $(METAL_FINAL) $(METAL_SYNTH_DIR)/jet_finder.v $(METAL_DIR)/spare_use.csv
	$(METAL_MAKE) $(METAL_LAYOUT_DIR)/final.gds \
		$(foreach mode,$(FINAL_MODES),$(METAL_LAYOUT_DIR)/reports/final_$(mode)_summary.rpt) \
		$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(METAL_LAYOUT_DIR)/reports/clock_$(mode)_$(corner).rpt))
endif

.PHONY: metal-layout

# HAND-OFF VIEWS OF RELEASE 1.3
# The LEF abstracts must come out as release 1.1's, the timing models are
# rebuilt, each corner in a session of its own as for every release.
METAL_HANDOFF_DIR = $(METAL_DIR)/handoff/$(VARIANT)
METAL_HANDOFF_VARS = HANDOFF_LAYOUT=$(CURDIR)/$(METAL_LAYOUT_DIR) HANDOFF_DIR=$(METAL_HANDOFF_DIR) \
	HANDOFF_WORK=$(METAL_DIR)/work_handoff/$(VARIANT)
METAL_VIEWS_DIR := views/release_1_3

metal-handoff:
	@mkdir -p $(BUILD_DIR)/work_handoff
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-revision VARIANT=$(revision) \
		$(subst $(VARIANT),$(revision),$(METAL_HANDOFF_VARS)) &&) true

metal-views: metal-handoff
	$(foreach revision,$(HANDOFF_REVISIONS),mkdir -p $(METAL_VIEWS_DIR)/$(revision) && \
		cp $(foreach corner,$(HANDOFF_CORNERS),$(METAL_DIR)/handoff/$(revision)/jet_finder_$(corner).lib) $(METAL_VIEWS_DIR)/$(revision)/ &&) true

metal-check-views:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) check-views-revision VARIANT=$$revision HANDOFF_LAYOUT=$(CURDIR)/$(METAL_DIR)/layout/$$revision \
			HANDOFF_DIR=$(METAL_DIR)/handoff/$$revision HANDOFF_WORK=$(METAL_DIR)/work_handoff/$$revision || status=1; \
	done; exit $$status

metal-check-views-fails:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) check-views-fails-revision VARIANT=$$revision HANDOFF_LAYOUT=$(CURDIR)/$(METAL_DIR)/layout/$$revision \
			HANDOFF_DIR=$(METAL_DIR)/handoff/$$revision HANDOFF_WORK=$(METAL_DIR)/work_handoff/$$revision || status=1; \
	done; exit $$status

# OWN CHECKS ON THE METAL-ONLY LAYOUTS
metal-own-checks:
	$(METAL_MAKE) $(OWN_CHECKS) NETLIST=$(METAL_LAYOUT_DIR)/final.v SCAN_DIR=$(METAL_DIR)/scan_flush/$(VARIANT) \
		PIN_CHECK_DIR=$(METAL_DIR)/pins/$(VARIANT) REFERENCE_DIR=$(METAL_DIR)/layout/reva
	$(MAKE) vt-share VT_DESIGN=$(METAL_LAYOUT_DIR)/final.def

# The four-state reset check on the patched sources of release 1.3
metal-xcheck:
	$(MAKE) xcheck xcheck-fails-unreset XCHECK_ROOT=$(METAL_SOURCE) XCHECK_DIR=$(METAL_DIR)/xcheck

.PHONY: metal-handoff metal-views metal-check-views metal-check-views-fails metal-own-checks metal-xcheck
