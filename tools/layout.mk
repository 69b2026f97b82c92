# LAYOUT
# Each stage reads the previous checkpoint and writes $(LAYOUT_DIR)/STAGE.odb.
# A stage runs again only when the content of its inputs or the tool version
# changes: the hash file of a stage is rewritten only then, and the stage's
# database depends on that file alone.
LAYOUT_NETLIST ?= $(SYNTH_DIR)/jet_finder.v
LAYOUT_SDC := constraints/jet_finder.sdc
LAYOUT_SHARED := flow/settings.tcl
LAYPNR := laypnr -no_splash -exit -threads $(NUM_THREADS)
LAYOUT_ENV := VARIANT=$(VARIANT) LAYOUT_DIR=$(LAYOUT_DIR) REFERENCE_DIR=$(REFERENCE_DIR) NETLIST=$(LAYOUT_NETLIST)

define layout_hash
	@mkdir -p $(@D)
	@{ laypnr -version; sha256sum $(filter-out layout-hash-check,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(1) stage, $(2) script, $(3) more environment; the log and the run time
# go to $(LAYOUT_DIR)/logs
define layout_run
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(3) $(LAYPNR) flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads" | tee -a $(LAYOUT_DIR)/logs/runtimes.txt
endef

$(LAYOUT_DIR)/hash/floorplan.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/floorplan.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/hash/floorplan.sha256
	$(call layout_run,floorplan,floorplan)

$(LAYOUT_DIR)/hash/scan_swap.sha256: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_SHARED) flow/scan_swap.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/hash/scan_swap.sha256
	$(call layout_run,scan_swap,scan_swap)

$(LAYOUT_DIR)/hash/pdn.sha256: $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_SHARED) flow/pdn.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/hash/pdn.sha256
	$(call layout_run,pdn,pdn)

$(LAYOUT_DIR)/hash/global_place.sha256: $(LAYOUT_DIR)/pdn.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/place.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/hash/global_place.sha256
	$(call layout_run,global_place,place)

$(LAYOUT_DIR)/hash/scan_stitch.sha256: $(LAYOUT_DIR)/global_place.odb $(LAYOUT_SHARED) flow/scan_stitch.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/hash/scan_stitch.sha256
	$(call layout_run,scan_stitch,scan_stitch)

$(LAYOUT_DIR)/hash/place.sha256: $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/detail_place.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/jet_finder_placed.def $(LAYOUT_DIR)/jet_finder_placed.v &: $(LAYOUT_DIR)/hash/place.sha256
	$(call layout_run,place,detail_place)

# Timing at the slow corner in the func mode
$(LAYOUT_DIR)/hash/place_reports.sha256: $(LAYOUT_DIR)/place.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/reports.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/reports/place_summary.rpt: $(LAYOUT_DIR)/hash/place_reports.sha256
	$(call layout_run,place_reports,reports,STAGE=place)

# PICTURE
$(LAYOUT_DIR)/hash/picture.sha256: $(LAYOUT_DIR)/jet_finder_placed.def $(LAYOUT_SHARED) flow/picture.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_PICTURE): $(LAYOUT_DIR)/hash/picture.sha256
	DEF_FILE=$(LAYOUT_DIR)/jet_finder_placed.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

layout-hash-check:

floorplan: $(LAYOUT_DIR)/floorplan.odb
scan: $(LAYOUT_DIR)/scan_swap.odb
pdn: $(LAYOUT_DIR)/pdn.odb
global-place: $(LAYOUT_DIR)/global_place.odb
scan-stitch: $(LAYOUT_DIR)/scan_stitch.odb
place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/reports/place_summary.rpt
picture: $(LAYOUT_PICTURE)

.PHONY: floorplan scan pdn global-place scan-stitch place picture layout-hash-check
