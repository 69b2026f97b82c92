# HAND-OFF VIEWS
# make handoff builds the views of both revisions into build/handoff/VARIANT
# from the routed layout in build/layout/VARIANT, with scratch files in
# build/work_handoff/VARIANT. The layout is read as it stands and named by
# its full path, so that no rule here rebuilds it. A stage runs again only
# when the content of its inputs or the tool version changes: its hash file
# is rewritten only then, and its outputs depend on that file alone.
HANDOFF_REVISIONS := reva revb
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_DIR := $(BUILD_DIR)/handoff/$(VARIANT)
HANDOFF_WORK := $(BUILD_DIR)/work_handoff/$(VARIANT)
HANDOFF_LAYOUT := $(CURDIR)/$(BUILD_DIR)/layout/$(VARIANT)
HANDOFF_SDC := constraints/jet_finder.sdc
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_VIEWS_SDC := $(HANDOFF_WORK)/jet_finder_views.sdc
HANDOFF_COMMON := flow/settings.tcl flow/handoff_common.tcl
HANDOFF_ENV := VARIANT=$(VARIANT) LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
# One router session at a time, also under make -j
HANDOFF_LAYPNR := flock $(BUILD_DIR)/work_handoff/laypnr.lock laypnr -no_splash -exit -threads $(NUM_THREADS)
# Sessions that time the block (the models, and the flat block in the
# models' writer) start with the timer read as sign-off reads it
HANDOFF_TIMER := tools/handoff_timer.tcl
HANDOFF_TIMED = $(HANDOFF_LAYPNR) $(HANDOFF_TIMER)
HANDOFF_STA := sta -no_splash -exit

# $(1) command that prints the tool's version
define handoff_hash
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(filter-out handoff-hash-check,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(1) stage, $(2) script, $(3) more environment
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_DIR)
	@echo "handoff $(VARIANT): $(1)"
	@$(HANDOFF_ENV) $(3) $(HANDOFF_LAYPNR) flow/$(2).tcl > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# NETLISTS, PARASITICS AND LEF ABSTRACT
HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/jet_finder,.v _pg.v _SS.spef _FF.spef .lef)

$(HANDOFF_WORK)/hash/layout.sha256: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_COMMON) flow/handoff_layout.tcl handoff-hash-check
	$(call handoff_hash,laypnr -version)
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_WORK)/hash/layout.sha256
	$(call handoff_run,layout,handoff_layout)

# GDS
# The flow's GDS already holds the kit's cells, and the register files as
# the empty cells that the kit ships
$(HANDOFF_WORK)/hash/gds.sha256: $(HANDOFF_LAYOUT)/final.gds handoff-hash-check
	$(call handoff_hash,true)
$(HANDOFF_DIR)/jet_finder.gds: $(HANDOFF_WORK)/hash/gds.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.gds $@

# TIMING MODELS
# The views' copy of the SDC leaves out set_driving_cell, whose cell would
# enter every arc of the model. The kit's extraction rules have one model,
# so the typical corner reads the slow corner's SPEF, which equals the fast.
$(HANDOFF_VIEWS_SDC): $(HANDOFF_SDC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "$<: no set_driving_cell line to leave out"; exit 1; }
	grep -v '^set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "$@: set_driving_cell left in"; exit 1; fi

$(HANDOFF_WORK)/hash/model_%.sha256: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/jet_finder_SS.spef $(HANDOFF_DIR)/jet_finder_FF.spef \
		$(HANDOFF_VIEWS_SDC) $(HANDOFF_SDC_HELPER) $(HANDOFF_COMMON) $(HANDOFF_TIMER) flow/handoff_model.tcl handoff-hash-check
	$(call handoff_hash,laypnr -version)
$(HANDOFF_DIR)/jet_finder_%.lib: $(HANDOFF_WORK)/hash/model_%.sha256
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_DIR)
	@echo "handoff $(VARIANT): model_$*"
	@$(HANDOFF_ENV) CORNER=$* VIEWS_SDC=$(HANDOFF_VIEWS_SDC) SPEF_FILE=$(HANDOFF_DIR)/jet_finder_$(if $(filter FF,$*),FF,SS).spef \
		TIMER_SCRIPT=flow/handoff_model.tcl $(HANDOFF_TIMED) > $(HANDOFF_WORK)/logs/model_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/model_$*.log; exit 1; }

# STANDALONE SDC
# The timer of sign-off writes it from the project's SDC on the routed
# netlist, and notes the figures that it gives. Each written SDC is then
# read in a fresh session, where it must read without a message and give
# the same worst paths, TNS and check_setup report.
HANDOFF_SDC_ENV = $(HANDOFF_ENV) SDC_MODE=$* SPEF_FILE=$(HANDOFF_DIR)/jet_finder_SS.spef

$(HANDOFF_WORK)/hash/sdc_%.sha256: $(HANDOFF_DIR)/jet_finder.v $(HANDOFF_DIR)/jet_finder_SS.spef $(HANDOFF_SDC) \
		$(HANDOFF_SDC_HELPER) $(HANDOFF_COMMON) flow/handoff_sdc.tcl handoff-hash-check
	$(call handoff_hash,sta -version)
$(HANDOFF_DIR)/jet_finder_%.sdc $(HANDOFF_WORK)/readback/project_%.rpt &: $(HANDOFF_WORK)/hash/sdc_%.sha256
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/readback
	@echo "handoff $(VARIANT): sdc_$*"
	@$(HANDOFF_SDC_ENV) REPORT_FILE=$(HANDOFF_WORK)/readback/project_$*.rpt $(HANDOFF_STA) flow/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/logs/sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$*.log; exit 1; }

$(HANDOFF_WORK)/readback/written_%.rpt: $(HANDOFF_DIR)/jet_finder_%.sdc $(HANDOFF_COMMON) flow/handoff_readback.tcl
	@$(HANDOFF_SDC_ENV) REPORT_FILE=$@ $(HANDOFF_STA) flow/handoff_readback.tcl > $(HANDOFF_WORK)/logs/readback_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/readback_$*.log; exit 1; }
$(HANDOFF_WORK)/readback/%.diff: $(HANDOFF_WORK)/readback/project_%.rpt $(HANDOFF_WORK)/readback/written_%.rpt
	@diff $^ > $@.new || { echo "handoff $(VARIANT): jet_finder_$*.sdc times differently from $(HANDOFF_SDC)"; head -n 20 $@.new; exit 1; }
	@mv -f $@.new $@
	@echo "handoff $(VARIANT): jet_finder_$*.sdc reads back cleanly, with the worst paths, TNS and check_setup report of $(HANDOFF_SDC)"

# TARGETS
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/jet_finder.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jet_finder_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/jet_finder_$(mode).sdc)
HANDOFF_READBACK := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback/$(mode).diff)
HANDOFF_KEPT := $(addprefix $(HANDOFF_WORK)/hash/,layout.sha256 gds.sha256 \
	$(foreach corner,$(HANDOFF_CORNERS),model_$(corner).sha256) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).sha256)) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback/project_$(mode).rpt $(HANDOFF_WORK)/readback/written_$(mode).rpt)
.NOTINTERMEDIATE: $(HANDOFF_KEPT)

handoff:
	$(foreach revision,$(HANDOFF_REVISIONS),$(MAKE) handoff-revision VARIANT=$(revision) &&) true

handoff-revision: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "handoff $(VARIANT): %-22s %11d bytes\n", $$9, $$5}'

handoff-hash-check:

# COMMITTED VIEWS
# Integration takes the LEF abstracts and Liberty models from views/
VIEW_FILES := jet_finder.lef $(foreach corner,$(HANDOFF_CORNERS),jet_finder_$(corner).lib)

views: handoff
	$(foreach revision,$(HANDOFF_REVISIONS),mkdir -p views/$(revision) && \
		cp $(addprefix $(BUILD_DIR)/handoff/$(revision)/,$(VIEW_FILES)) views/$(revision)/ &&) true

# VIEW CHECKS
# The model alone in a small top against the flat routed block (netlist and
# SPEF), port slacks by group at SS and FF, and the abstract's pins and
# outline against the routed DEF. check-views-fails spoils a copy of each
# and passes only if the checks then fail on the spoiled item, and on no
# item that passes with the good copy.
VIEW_CHECK_DIR := $(HANDOFF_WORK)/check
VIEW_BAD_DIR := $(VIEW_CHECK_DIR)/bad
VIEW_CHECK_CORNERS := SS FF
VIEW_BAD_PIN := jet_data[0]
VIEW_BAD_SHIFT := 100
VIEW_MOVED_PIN := tower0_data[5]
VIEW_MOVED_BY := 0.5

$(VIEW_CHECK_DIR)/view_top.v: $(HANDOFF_DIR)/jet_finder.v scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py top $< $@

$(VIEW_CHECK_DIR)/flat_%.rpt: $(HANDOFF_DIR)/jet_finder.v $(HANDOFF_DIR)/jet_finder_%.spef $(HANDOFF_VIEWS_SDC) $(HANDOFF_SDC_HELPER) \
		flow/settings.tcl scripts/check_views.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "check-views $(VARIANT): flat block at $*"
	@$(HANDOFF_ENV) VIEW_SIDE=flat CORNER=$* NETLIST=$< SPEF_FILE=$(word 2,$^) VIEWS_SDC=$(HANDOFF_VIEWS_SDC) REPORT_FILE=$@ \
		$(HANDOFF_STA) scripts/check_views.tcl > $(HANDOFF_WORK)/logs/check_flat_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/check_flat_$*.log; exit 1; }

# The same flat block in the timer that wrote the model, for the table alone
$(VIEW_CHECK_DIR)/writer_%.rpt: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/jet_finder_%.spef $(VIEW_CHECK_DIR)/flat_%.rpt \
		$(HANDOFF_VIEWS_SDC) flow/settings.tcl scripts/check_views.tcl $(HANDOFF_TIMER)
	@echo "check-views $(VARIANT): flat block at $* in the model's writer"
	@$(HANDOFF_ENV) VIEW_SIDE=flat CORNER=$* ODB_FILE=$< SPEF_FILE=$(word 2,$^) FLAT_REPORT=$(word 3,$^) \
		VIEWS_SDC=$(HANDOFF_VIEWS_SDC) REPORT_FILE=$@ TIMER_SCRIPT=scripts/check_views.tcl $(HANDOFF_TIMED) \
		> $(HANDOFF_WORK)/logs/check_writer_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/check_writer_$*.log; exit 1; }

# $(1) model, $(2) flat report, $(3) report, $(4) log
view_model_run = $(HANDOFF_ENV) VIEW_SIDE=model CORNER=$* MODEL_LIB=$(1) TOP_NETLIST=$(VIEW_CHECK_DIR)/view_top.v \
	FLAT_REPORT=$(2) REPORT_FILE=$(3) $(HANDOFF_STA) scripts/check_views.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

$(VIEW_CHECK_DIR)/model_%.rpt: $(HANDOFF_DIR)/jet_finder_%.lib $(VIEW_CHECK_DIR)/view_top.v $(VIEW_CHECK_DIR)/flat_%.rpt scripts/check_views.tcl
	@echo "check-views $(VARIANT): model at $*"
	@$(call view_model_run,$<,$(VIEW_CHECK_DIR)/flat_$*.rpt,$@,$(HANDOFF_WORK)/logs/check_model_$*.log)

VIEW_CHECK_REPORTS := $(foreach corner,$(VIEW_CHECK_CORNERS),$(addprefix $(VIEW_CHECK_DIR)/,flat_$(corner).rpt model_$(corner).rpt writer_$(corner).rpt))
VIEW_TIMING_ARGS := $(foreach corner,$(VIEW_CHECK_CORNERS),--corner $(corner) $(VIEW_CHECK_DIR)/flat_$(corner).rpt \
	$(VIEW_CHECK_DIR)/model_$(corner).rpt --writer $(corner) $(VIEW_CHECK_DIR)/writer_$(corner).rpt)

check-views:
	@status=0; for revision in $(HANDOFF_REVISIONS); do $(MAKE) check-views-revision VARIANT=$$revision || status=1; done; exit $$status

check-views-revision: $(VIEW_CHECK_REPORTS) $(HANDOFF_DIR)/jet_finder.lef scripts/check_views.py
	@echo "check-views $(VARIANT)"
	@python3 scripts/check_views.py timing $(VIEW_TIMING_ARGS) > $(VIEW_CHECK_DIR)/timing.txt; timing=$$?; \
		cat $(VIEW_CHECK_DIR)/timing.txt; \
		python3 scripts/check_views.py lef --lef $(HANDOFF_DIR)/jet_finder.lef --def $(HANDOFF_LAYOUT)/final.def \
		> $(VIEW_CHECK_DIR)/lef.txt; abstract=$$?; cat $(VIEW_CHECK_DIR)/lef.txt; \
		test $$timing = 0 && test $$abstract = 0

check-views-fails:
	@status=0; for revision in $(HANDOFF_REVISIONS); do $(MAKE) check-views-fails-revision VARIANT=$$revision || status=1; done; exit $$status

check-views-fails-revision: $(VIEW_CHECK_DIR)/flat_SS.rpt $(VIEW_CHECK_DIR)/model_SS.rpt $(VIEW_CHECK_DIR)/view_top.v $(HANDOFF_DIR)/jet_finder_SS.lib \
		$(HANDOFF_DIR)/jet_finder.lef scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(VIEW_BAD_DIR)
	python3 scripts/check_views.py spoil-liberty $(HANDOFF_DIR)/jet_finder_SS.lib $(VIEW_BAD_DIR)/jet_finder_SS.lib \
		--pin '$(VIEW_BAD_PIN)' --shift $(VIEW_BAD_SHIFT)
	python3 scripts/check_views.py spoil-lef $(HANDOFF_DIR)/jet_finder.lef $(VIEW_BAD_DIR)/jet_finder.lef \
		--pin '$(VIEW_MOVED_PIN)' --shift $(VIEW_MOVED_BY)
	@$(call view_model_run,$(VIEW_BAD_DIR)/jet_finder_SS.lib,$(VIEW_CHECK_DIR)/flat_SS.rpt,$(VIEW_BAD_DIR)/model_SS.rpt,$(VIEW_BAD_DIR)/model_SS.log)
	@python3 scripts/check_views.py timing --corner SS $(VIEW_CHECK_DIR)/flat_SS.rpt $(VIEW_CHECK_DIR)/model_SS.rpt \
		> $(VIEW_BAD_DIR)/timing_good.txt || true
	@if python3 scripts/check_views.py timing --corner SS $(VIEW_CHECK_DIR)/flat_SS.rpt $(VIEW_BAD_DIR)/model_SS.rpt \
		> $(VIEW_BAD_DIR)/timing.txt; then cat $(VIEW_BAD_DIR)/timing.txt; echo "check-views-fails: a shifted arc passed"; exit 1; fi
	@cat $(VIEW_BAD_DIR)/timing.txt
	@grep -e '^FAIL SS ' $(VIEW_BAD_DIR)/timing_good.txt | cut -d: -f1 | sort > $(VIEW_BAD_DIR)/fails_good.txt
	@grep -e '^FAIL SS ' $(VIEW_BAD_DIR)/timing.txt | cut -d: -f1 | sort > $(VIEW_BAD_DIR)/fails_bad.txt
	@test "$$(comm -13 $(VIEW_BAD_DIR)/fails_good.txt $(VIEW_BAD_DIR)/fails_bad.txt)" = "FAIL SS setup jet" \
		&& test -z "$$(comm -23 $(VIEW_BAD_DIR)/fails_good.txt $(VIEW_BAD_DIR)/fails_bad.txt)" \
		|| { echo "check-views-fails: the shifted arc did not fail the jet group's setup alone"; exit 1; }
	@if python3 scripts/check_views.py lef --lef $(VIEW_BAD_DIR)/jet_finder.lef --def $(HANDOFF_LAYOUT)/final.def \
		> $(VIEW_BAD_DIR)/lef.txt; then cat $(VIEW_BAD_DIR)/lef.txt; echo "check-views-fails: a moved pin passed"; exit 1; fi
	@grep -e '^FAIL' $(VIEW_BAD_DIR)/lef.txt
	@test "$$(grep -c '^FAIL pin ' $(VIEW_BAD_DIR)/lef.txt)" = 1 && grep -q -F 'FAIL pin $(VIEW_MOVED_PIN):' $(VIEW_BAD_DIR)/lef.txt \
		|| { echo "check-views-fails: the abstract check did not fail on $(VIEW_MOVED_PIN) alone"; exit 1; }
	@echo "check-views-fails $(VARIANT): the shifted arc and the moved pin were both caught"

.PHONY: handoff handoff-revision handoff-hash-check views check-views check-views-revision \
	check-views-fails check-views-fails-revision
