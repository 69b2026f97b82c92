# SCAN FLUSH
# Poppy shifts a PRBS through every chain of a stitched netlist, in four
# states from an unknown start, and compares each scan_out with its scan_in
# delayed by the chain's traced length. NETLIST defaults to the routed
# netlist of the layout folder once it exists, else to the placed one.
SCAN_DIR ?= build/scan_flush
SCAN_CUT_CHAIN ?= 3

scan-flush scan-flush-broken: NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/jet_finder_placed.v) build/layout/jet_finder_placed.v)

ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_CELL_LIBS := $(foreach vt,R L SL,$(foreach group,SIMPLE AO OA INVBUF SEQ,$(wildcard $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
SCAN_CELL_LEFS := $(wildcard $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef)
SCAN_CELL_MODELS := $(SCAN_DIR)/cells.v
SCAN_MACRO_MODELS := rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v
SCAN_BENCH := tb/scan_flush_tb.sv

# Cell functions come from the Liberty views, for all three Vt flavors, plus
# clock gate and empty physical cell models
$(SCAN_CELL_MODELS): scripts/cell_models.py $(SCAN_CELL_LIBS)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --liberty $(SCAN_CELL_LIBS) --lef $(SCAN_CELL_LEFS) --output $@

# $(1) netlist, $(2) chain table, $(3) log
scan_sim = poppy sim --timescale 1ns/1ps $(abspath $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(1) $(SCAN_BENCH)) \
	--top scan_flush_tb --threads $(NUM_THREADS) +chains=$(abspath $(2)) > $(3) 2>&1

scan-flush: $(SCAN_CELL_MODELS) $(SCAN_BENCH) scripts/scan_chains.py
	@test -f $(NETLIST) || { echo "scan-flush: no netlist $(NETLIST)"; exit 1; }
	@echo "scan-flush: $(NETLIST)"
	python3 scripts/scan_chains.py $(NETLIST) --output $(SCAN_DIR)/chains.txt
	@start=$$(date +%s); \
	$(call scan_sim,$(NETLIST),$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/flush.log) \
		|| { tail -n 14 $(SCAN_DIR)/flush.log; exit 1; }; \
	grep -e '^SCAN' $(SCAN_DIR)/flush.log; \
	echo "scan-flush: simulation $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads"

# The same bench on a copy with one chain cut must fail on that chain alone.
# The chain table comes from the intact netlist.
scan-flush-broken: $(SCAN_CELL_MODELS) $(SCAN_BENCH) scripts/scan_chains.py scripts/cut_scan_chain.py
	@test -f $(NETLIST) || { echo "scan-flush-broken: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/broken
	python3 scripts/scan_chains.py $(NETLIST) --output $(SCAN_DIR)/broken/chains.txt > $(SCAN_DIR)/broken/chains.log
	python3 scripts/cut_scan_chain.py $(NETLIST) $(SCAN_DIR)/broken/jet_finder_cut.v --chain $(SCAN_CUT_CHAIN)
	@if $(call scan_sim,$(SCAN_DIR)/broken/jet_finder_cut.v,$(SCAN_DIR)/broken/chains.txt,$(SCAN_DIR)/broken/flush.log); then \
		echo "scan-flush-broken: the bench passed a cut chain"; exit 1; fi
	@grep -e '^SCAN chain' $(SCAN_DIR)/broken/flush.log
	@grep -q -e 'SCAN chain $(SCAN_CUT_CHAIN):.*FAIL' $(SCAN_DIR)/broken/flush.log \
		&& grep -q -F 'SCAN FLUSH FAIL: 1 of 8 chains' $(SCAN_DIR)/broken/flush.log \
		|| { echo "scan-flush-broken: the run did not fail on chain $(SCAN_CUT_CHAIN) alone"; tail -n 14 $(SCAN_DIR)/broken/flush.log; exit 1; }
	@echo "scan-flush-broken: chain $(SCAN_CUT_CHAIN) cut and caught"

.PHONY: scan-flush scan-flush-broken
