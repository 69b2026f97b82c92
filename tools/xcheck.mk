# FOUR-STATE RESET CHECK
# Poppy runs the RTL from an all-unknown start in four states: after both
# resets at their minimum length, no control output may be unknown.
# XCHECK_ROOT is the folder of the sources, the repository or a patched copy.
XCHECK_DIR ?= build/xcheck
XCHECK_ROOT ?= .
XCHECK_SOURCES = $(addprefix $(XCHECK_ROOT)/,$(shell grep -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' $(XCHECK_ROOT)/rtl/files.f) \
	rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v \
	tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v tb/models/AOI22x1_ASAP7_75t_R.v tb/reset_xcheck_tb.sv)

xcheck: $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	poppy sim $(abspath $(XCHECK_SOURCES)) --top reset_xcheck_tb --threads 1 $(XCHECK_ARGS) \
		> $(XCHECK_DIR)/xcheck.log 2>&1 || { grep -v 'time unit' $(XCHECK_DIR)/xcheck.log | tail -n 12; exit 1; }
	@grep -e XCHECK $(XCHECK_DIR)/xcheck.log

# The same check with the resets left out must fail
xcheck-fails-unreset: $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	@if poppy sim $(abspath $(XCHECK_SOURCES)) --top reset_xcheck_tb --threads 1 +skip_reset \
		> $(XCHECK_DIR)/unreset.log 2>&1; then echo "xcheck passed without reset"; exit 1; fi
	@grep -e 'XCHECK FAIL' $(XCHECK_DIR)/unreset.log

# The same bench on a netlist, with the cell models of the scan flush and
# without timing, since the models carry none. XCHECK_NETLIST defaults to
# the synthesized netlist.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_NETLIST_SOURCES = $(SCAN_CELL_MODELS) rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v \
	$(XCHECK_NETLIST) tb/reset_xcheck_tb.sv

xcheck-netlist: $(XCHECK_NETLIST_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck-netlist: $(XCHECK_NETLIST)"
	@start=$$(date +%s); \
	poppy sim --timescale 1ns/1ps -nospecify $(abspath $(XCHECK_NETLIST_SOURCES)) --top reset_xcheck_tb \
		--threads $(NUM_THREADS) $(XCHECK_ARGS) > $(XCHECK_DIR)/netlist.log 2>&1 \
		|| { grep -v 'time unit' $(XCHECK_DIR)/netlist.log | tail -n 16; exit 1; }; \
	grep -e XCHECK $(XCHECK_DIR)/netlist.log; \
	grep -q -e 'XCHECK PASS' $(XCHECK_DIR)/netlist.log || exit 1; \
	echo "xcheck-netlist: simulation $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads"

.PHONY: xcheck xcheck-fails-unreset xcheck-netlist
