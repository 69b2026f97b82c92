# SYNTHESIS
# SPLITS follows the top's default unless given on the command line
SPLITS ?= $(shell sed -n 's/.*parameter int SPLITS = \([0-9]*\).*/\1/p' rtl/jet_finder.sv)
SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/jet_finder.v

ifneq ($(wildcard rtl/files.f),)
SYNTH_RTL := $(filter-out rtl/models/%,$(shell grep -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' rtl/files.f)) rtl/files.f
else
SYNTH_RTL := $(filter-out rtl/models/%,$(wildcard rtl/*.sv))
endif
SYNTH_INPUTS := $(SYNTH_RTL) constraints/jet_finder.sdc tools/synth.tcl

# The hash file changes only when an input's content, the tool or SPLITS
# changes, so a checkout or touch that keeps the content keeps the netlist.
$(SYNTH_DIR)/inputs.sha256: synth-hash-check
	@mkdir -p $(@D)
	@{ gatesyn --version; echo SPLITS=$(SPLITS); sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	gatesyn tools/synth.tcl out=$(SYNTH_DIR) splits=$(SPLITS) threads=$(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -e FLOW-040 -e PROOF-001 $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

synth-hash-check:

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# NETLIST defaults to the last netlist of the placement flow.
equiv: NETLIST ?= $(LAYOUT_DIR)/jet_finder_placed.v
equiv: OUT ?= build/equiv

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,R L SL,$(foreach group,SIMPLE AO OA INVBUF SEQ,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
EQUIV_MACRO_LIBS := $(ASAP7_NLDM)/fakeregfile_64x64.lib $(ASAP7_NLDM)/fakeregfile_32x46.lib
EQUIV_LIBS := $(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS)
EQUIV_PHYSICAL := TAPCELL_ASAP7_75t_R TAPCELL_WITH_FILLER_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
	DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx2b_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# The checker refuses inputs in its working folder and paths through a
# symbolic link (build/ is one), so it runs in the real folder with its
# inputs in in/. The scan outputs come off both designs, and scan_en is held
# at 0, which compares scan flops and clock gates in functional mode.
# An x of the RTL is a don't-care. A bank queue reads its entries by a 3-bit
# column whose codes 6 and 7 never occur after reset, so the RTL gives x there
# while synthesis picks a value; with x held strict no relation was found.
equiv: $(SYNTH_NETLIST)
	@test -f $(NETLIST) || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(OUT)/in $(OUT)/report.json $(OUT)/eqcheck.log
	mkdir -p $(OUT)/in
	gatesyn ref --top jet_finder $(addprefix --lib ,$(EQUIV_LIBS)) -G SPLITS=$(SPLITS) --remove-port scan_out \
		--findings $(OUT)/in/ref.findings -o $(OUT)/in/ref.v $(filter-out rtl/files.f,$(SYNTH_RTL)) > $(OUT)/ref.log 2>&1 \
		|| { tail -n 20 $(OUT)/ref.log; exit 1; }
	perl -0pe 's{^(module\s+jet_finder\s*\()(.*?)\)\s*;}{$$1 . join(",", grep { !/^\s*\\?scan_out\s*$$/ } split(/,/, $$2)) . ");"}sme; \
		s{^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $(NETLIST) > $(OUT)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(OUT)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'jet_finder'"; \
	  echo "verilog_design2_top: 'jet_finder'"; \
	  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
	  echo "ignored_cells: $(call equiv_list,$(EQUIV_PHYSICAL))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(OUT)/job.yaml
	cd $$(realpath $(OUT)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -e Verdict -e 'not equivalent' eqcheck.out; exit $$status

.PHONY: synth equiv synth-hash-check
