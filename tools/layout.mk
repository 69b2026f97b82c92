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
	@{ laypnr -version; $(if $(LAYOUT_HASH_EXTRA),echo "$(LAYOUT_HASH_EXTRA)";) sha256sum $(filter-out layout-hash-check reference-layout,$^); } > $@.new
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

# Revision A writes its core size, macros and pin shapes to
# pin_positions.txt. Revision B reads them, so it builds revision A first.
# It also stitches revision A's scan chains, which revision A writes to
# scan_order.txt.
ifeq ($(VARIANT),revb)
LAYOUT_REFERENCE := $(REFERENCE_DIR)/pin_positions.txt
SCAN_REFERENCE := $(REFERENCE_DIR)/scan_order.txt
FLOORPLAN_OUTPUTS := $(LAYOUT_DIR)/floorplan.odb
SCAN_STITCH_OUTPUTS := $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_REFERENCE) $(SCAN_REFERENCE): reference-layout
	@test -f $@
reference-layout:
	$(MAKE) VARIANT=reva LAYOUT_DIR=$(REFERENCE_DIR) final
.PHONY: reference-layout
else
LAYOUT_REFERENCE :=
SCAN_REFERENCE :=
FLOORPLAN_OUTPUTS := $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/pin_positions.txt
SCAN_STITCH_OUTPUTS := $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_DIR)/scan_order.txt
endif

$(LAYOUT_DIR)/hash/floorplan.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/floorplan.tcl $(LAYOUT_REFERENCE) layout-hash-check
	$(layout_hash)
$(FLOORPLAN_OUTPUTS) &: $(LAYOUT_DIR)/hash/floorplan.sha256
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

$(LAYOUT_DIR)/hash/scan_stitch.sha256: $(LAYOUT_DIR)/global_place.odb $(LAYOUT_SHARED) flow/scan_stitch.tcl $(SCAN_REFERENCE) layout-hash-check
	$(layout_hash)
$(SCAN_STITCH_OUTPUTS) &: $(LAYOUT_DIR)/hash/scan_stitch.sha256
	$(call layout_run,scan_stitch,scan_stitch)

$(LAYOUT_DIR)/hash/place.sha256: $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/detail_place.tcl \
		flow/spare_cells.tcl eco/spare_cells.csv scripts/spare_map.py layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/jet_finder_placed.def $(LAYOUT_DIR)/jet_finder_placed.v &: $(LAYOUT_DIR)/hash/place.sha256
	$(call layout_run,place,detail_place)

# Timing at the slow corner in the func mode
$(LAYOUT_DIR)/hash/place_reports.sha256: $(LAYOUT_DIR)/place.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/reports.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/reports/place_summary.rpt: $(LAYOUT_DIR)/hash/place_reports.sha256
	$(call layout_run,place_reports,reports,STAGE=place)

# CLOCK TREE
$(LAYOUT_DIR)/hash/cts.sha256: $(LAYOUT_DIR)/place.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/cts.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/hash/cts.sha256
	$(call layout_run,cts,cts)

# TIMING REPAIR
$(LAYOUT_DIR)/hash/repair.sha256: $(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/repair.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/repair.odb: $(LAYOUT_DIR)/hash/repair.sha256
	$(call layout_run,repair,repair)

# ROUTING
# The hold repair at global route takes an option of laypnr's own from a hook
GLOBAL_ROUTE_HOOK := tools/global_route_hold.tcl

$(LAYOUT_DIR)/hash/global_route.sha256: $(LAYOUT_DIR)/repair.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/global_route.tcl \
		$(GLOBAL_ROUTE_HOOK) layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/hash/global_route.sha256
	$(call layout_run,global_route,global_route,HOLD_HOOK=$(GLOBAL_ROUTE_HOOK))

$(LAYOUT_DIR)/hash/detail_route.sha256: $(LAYOUT_DIR)/global_route.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/detail_route.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/detail_route.odb $(LAYOUT_DIR)/detail_route.spef &: $(LAYOUT_DIR)/hash/detail_route.sha256
	$(call layout_run,detail_route,detail_route)

# ECO
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN raise the targets of the edit, so
# they count as inputs
$(LAYOUT_DIR)/hash/eco.sha256: private LAYOUT_HASH_EXTRA = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
$(LAYOUT_DIR)/hash/eco.sha256: $(LAYOUT_DIR)/detail_route.odb $(LAYOUT_DIR)/detail_route.spef $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/eco.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.spef &: $(LAYOUT_DIR)/hash/eco.sha256
	$(call layout_run,eco,eco)

# MODE REPORTS BEFORE DETAILED ROUTING
# Setup at SS and hold at FF in each sign-off mode from the globally routed
# database, one corner a session
MODE_REPORTS := $(foreach mode,func shift capture,$(LAYOUT_DIR)/reports/global_route_$(mode)_SS_setup.txt \
	$(LAYOUT_DIR)/reports/global_route_$(mode)_FF_hold.txt)

$(LAYOUT_DIR)/reports/global_route_%_SS_setup.txt: $(LAYOUT_DIR)/global_route.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/mode_reports.tcl
	$(call layout_run,mode_$*_SS,mode_reports,STAGE=global_route SDC_MODE=$* CORNER=SS)

$(LAYOUT_DIR)/reports/global_route_%_FF_hold.txt: $(LAYOUT_DIR)/global_route.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/mode_reports.tcl
	$(call layout_run,mode_$*_FF,mode_reports,STAGE=global_route SDC_MODE=$* CORNER=FF)

mode-reports: $(MODE_REPORTS)
	@cat $^
.PHONY: mode-reports

# FINAL
FINAL_OUTPUTS := $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.v final.spef reports/utilization.txt)
FINAL_MODES := func shift capture
FINAL_CORNERS := SS TT FF
FINAL_REPORTS := $(foreach mode,$(FINAL_MODES),$(LAYOUT_DIR)/reports/final_$(mode)_summary.rpt)
CLOCK_REPORTS := $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(LAYOUT_DIR)/reports/clock_$(mode)_$(corner).rpt))
CTS_CLOCK_REPORTS := $(foreach corner,$(FINAL_CORNERS),$(LAYOUT_DIR)/reports/cts_clock_$(corner).rpt)

$(LAYOUT_DIR)/hash/final.sha256: $(LAYOUT_DIR)/eco.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/final.tcl layout-hash-check
	$(layout_hash)
$(FINAL_OUTPUTS) &: $(LAYOUT_DIR)/hash/final.sha256
	$(call layout_run,final,final)

$(LAYOUT_DIR)/hash/final_reports.sha256: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC) $(LAYOUT_SHARED) flow/final_reports.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/reports/final_%_summary.rpt: $(LAYOUT_DIR)/hash/final_reports.sha256
	$(call layout_run,final_reports_$*,final_reports,SDC_MODE=$*)

# GDS
# KLayout streams the DEF with the platform's layer map and the kit's cell
# layouts. The register files have no layout and stay empty cells.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/hash/gds.sha256: $(LAYOUT_DIR)/final.def flow/stream_gds.py layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/hash/gds.sha256
	@echo "layout: gds"
	@start=$$(date +%s); \
	klayout -zz -r flow/stream_gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
		-rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds_files=$(GDS_CELLS)" \
		-rd "allow_empty=fakeregfile_.*" -rd top=jet_finder > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s, 1 thread" | tee -a $(LAYOUT_DIR)/logs/runtimes.txt

# CLOCK REPORTS
# Insertion delay and skew at each corner: after the tree with estimated
# wires (func mode), and on the final layout with extracted wires in every
# mode. A report fails when the core clock is over its limits.
$(LAYOUT_DIR)/hash/cts_clock.sha256: $(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC) $(LAYOUT_SHARED) scripts/clock_report.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/reports/cts_clock_%.rpt: $(LAYOUT_DIR)/hash/cts_clock.sha256
	@$(LAYOUT_ENV) ODB_FILE=$(LAYOUT_DIR)/cts.odb CORNER=$* SDC_MODE=func REPORT_FILE=$@ \
		$(LAYPNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/cts_clock_$*.log 2>&1 \
		|| { grep -e FAIL -e Error $(LAYOUT_DIR)/logs/cts_clock_$*.log; exit 1; }
	@grep -e '^clk  *[0-9]' $@ | sed 's/^/cts $* /'

$(LAYOUT_DIR)/hash/clock.sha256: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC) $(LAYOUT_SHARED) scripts/clock_report.tcl layout-hash-check
	$(layout_hash)
$(LAYOUT_DIR)/reports/clock_%.rpt: $(LAYOUT_DIR)/hash/clock.sha256
	@$(LAYOUT_ENV) ODB_FILE=$(LAYOUT_DIR)/final.odb SPEF_FILE=$(LAYOUT_DIR)/final.spef \
		SDC_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT_FILE=$@ \
		$(LAYPNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_$*.log 2>&1 \
		|| { grep -e FAIL -e Error $(LAYOUT_DIR)/logs/clock_$*.log; exit 1; }
	@grep -e '^clk  *[0-9]' $@ | sed 's/^/$* /'

# The report must fail on the same layout with the limits set below what
# it measures
clock-report-fails: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@if $(LAYOUT_ENV) ODB_FILE=$(LAYOUT_DIR)/final.odb SPEF_FILE=$(LAYOUT_DIR)/final.spef SDC_MODE=func CORNER=SS \
		CLOCK_MAX_INSERTION=200 CLOCK_MAX_SKEW=10 REPORT_FILE=$(LAYOUT_DIR)/reports/clock_low_limits.rpt \
		$(LAYPNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_low_limits.log 2>&1; then \
		echo "clock report passed limits of 200 ps and 10 ps"; exit 1; fi
	@grep -e '^FAIL' $(LAYOUT_DIR)/reports/clock_low_limits.rpt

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
cts: $(LAYOUT_DIR)/cts.odb $(CTS_CLOCK_REPORTS)
repair: $(LAYOUT_DIR)/repair.odb
global-route: $(LAYOUT_DIR)/global_route.odb
detail-route: $(LAYOUT_DIR)/detail_route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(FINAL_OUTPUTS) $(LAYOUT_DIR)/final.gds $(FINAL_REPORTS) $(CTS_CLOCK_REPORTS) $(CLOCK_REPORTS)
clock-report: $(CLOCK_REPORTS)
picture: $(LAYOUT_PICTURE)

.PHONY: floorplan scan pdn global-place scan-stitch place cts repair global-route detail-route eco final \
	clock-report clock-report-fails picture layout-hash-check
