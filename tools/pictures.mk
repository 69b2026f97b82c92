# PICTURES
# KLayout draws the routed layouts from the final DEF of each revision, a
# small one of revision A for the README, and revision A's congestion from
# the usage that laypnr's global router left in its database. The logs and
# the congestion tables stay in the revision's reports folder.
REVA_LAYOUT ?= $(BUILD_DIR)/layout/reva
REVB_LAYOUT ?= $(BUILD_DIR)/layout/revb
PICTURE_PLATFORM := $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS := $(PICTURE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PICTURE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PICTURE_PLATFORM)/lef/fakeregfile_64x64.lef $(PICTURE_PLATFORM)/lef/fakeregfile_32x46.lef
PICTURES := doc/layout_reva.png doc/layout_revb.png doc/layout_small.png doc/congestion_reva.png

# The layout of the revision that VARIANT does not name has no rules here. It
# is built when missing and otherwise taken as it is.
ifneq ($(LAYOUT_DIR),$(REVA_LAYOUT))
$(REVA_LAYOUT)/final.def $(REVA_LAYOUT)/global_route.odb:
	$(MAKE) VARIANT=reva LAYOUT_DIR=$(REVA_LAYOUT) final
endif
ifneq ($(LAYOUT_DIR),$(REVB_LAYOUT))
$(REVB_LAYOUT)/final.def:
	$(MAKE) VARIANT=revb LAYOUT_DIR=$(REVB_LAYOUT) final
endif

# $(1) DEF, $(2) width in pixels, $(3) style, $(4) log, $(5) options of the style
define layout_picture
	@mkdir -p $(dir $(4))
	@echo "picture: $@"
	@klayout -zz -r scripts/picture_layout.py -rd def_file=$(1) -rd image_file=$@ -rd width=$(2) \
		-rd style=$(3) -rd "lef_files=$(PICTURE_LEFS)" $(5) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	@grep '^PICTURE' $(4)
endef

doc/layout_reva.png: $(REVA_LAYOUT)/final.def scripts/picture_layout.py
	$(call layout_picture,$<,1600,full,$(REVA_LAYOUT)/reports/picture_layout.log)

doc/layout_revb.png: $(REVB_LAYOUT)/final.def scripts/picture_layout.py
	$(call layout_picture,$<,1600,full,$(REVB_LAYOUT)/reports/picture_layout.log)

doc/layout_small.png: $(REVA_LAYOUT)/final.def scripts/picture_layout.py
	$(call layout_picture,$<,600,small,$(REVA_LAYOUT)/reports/picture_small.log)

# CONGESTION
$(REVA_LAYOUT)/reports/congestion_gcells.csv $(REVA_LAYOUT)/reports/congestion_macros.csv &: \
		$(REVA_LAYOUT)/global_route.odb flow/picture_congestion.tcl $(LAYOUT_SHARED)
	@mkdir -p $(REVA_LAYOUT)/reports
	@echo "congestion table: revision A"
	@VARIANT=reva LAYOUT_DIR=$(REVA_LAYOUT) CONGESTION_FILE=$(REVA_LAYOUT)/reports/congestion_gcells.csv \
		MACRO_FILE=$(REVA_LAYOUT)/reports/congestion_macros.csv $(LAYPNR) flow/picture_congestion.tcl \
		> $(REVA_LAYOUT)/reports/congestion_gcells.log 2>&1 || { tail -n 20 $(REVA_LAYOUT)/reports/congestion_gcells.log; exit 1; }
	@grep '^CONGESTION' $(REVA_LAYOUT)/reports/congestion_gcells.log

doc/congestion_reva.png: $(REVA_LAYOUT)/reports/congestion_gcells.csv $(REVA_LAYOUT)/reports/congestion_macros.csv \
		scripts/picture_congestion.py
	@echo "picture: $@"
	@klayout -zz -r scripts/picture_congestion.py -rd table_file=$(word 1,$^) -rd macro_file=$(word 2,$^) \
		-rd image_file=$@ -rd width=1600 -rd halo=2.0 \
		-rd "title=Revision A at global route: used over available tracks per gcell, M2 to M7" \
		> $(REVA_LAYOUT)/reports/picture_congestion.log 2>&1 || { tail -n 20 $(REVA_LAYOUT)/reports/picture_congestion.log; exit 1; }
	@grep '^PICTURE' $(REVA_LAYOUT)/reports/picture_congestion.log

pictures: $(PICTURES)

.PHONY: pictures
