# UNIT BENCHES
# Verilator builds each unit bench from the whole RTL and the macro models, so
# a bench picks its own modules by its top. A run passes when it exits 0 and
# its last line reports PASS.
UNIT_DIR ?= $(BUILD_DIR)/units
UNIT_THREADS ?= 4
UNIT_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-LATCH -Wno-MULTITOP
UNIT_RTL := $(filter-out rtl/jet_finder.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.v)
UNIT_MODELS := rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_64x64.v
SAME_EDGE_MODELS := tb/variants/fakeregfile_32x46.v tb/variants/fakeregfile_64x64.v

# $(1) run name, $(2) bench top, $(3) build options, $(4) plusargs, $(5) macro models and further sources
define unit_bench
$(UNIT_DIR)/$(1)/V$(2): $(UNIT_RTL) $(5) tb/unit/$(2).sv
	@mkdir -p $(UNIT_DIR)/$(1)
	verilator $(UNIT_OPTIONS) -j $(UNIT_THREADS) $(3) --top-module $(2) -Mdir $(UNIT_DIR)/$(1) \
		$(5) $(UNIT_RTL) tb/unit/$(2).sv > $(UNIT_DIR)/$(1)/build.log 2>&1 \
		|| { tail -n 20 $(UNIT_DIR)/$(1)/build.log; exit 1; }

unit-$(1): $(UNIT_DIR)/$(1)/V$(2)
	@$(UNIT_DIR)/$(1)/V$(2) $(4) > $(UNIT_DIR)/$(1).log 2>&1; status=$$$$?; \
		last=$$$$(grep -v '^- ' $(UNIT_DIR)/$(1).log | grep -v '^\s*$$$$' | tail -n 1); \
		if [ $$$$status -eq 0 ] && echo "$$$$last" | grep -q PASS && ! echo "$$$$last" | grep -q FAIL; then \
			echo "PASS $(1): $$$$last"; else echo "FAIL $(1) (exit $$$$status): $$$$last"; exit 1; fi

.PHONY: unit-$(1)
endef

UNIT_RUNS := accum_bank bank_restart ram_gates ahb_regs bx_timer jets share_xbar3 share_xbar4 split_unit3 split_unit4 \
	readback_window3 readback_window4

$(eval $(call unit_bench,accum_bank,accum_bank_tb,,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,bank_restart,bank_restart_tb,,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,ram_gates,ram_gates_tb,,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,ahb_regs,ahb_regs_tb,,,$(UNIT_MODELS)))
$(eval $(call unit_bench,bx_timer,bx_timer_tb,,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,jets,jets_tb,--unroll-count 4,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,share_xbar3,share_xbar_tb,-GSPLITS=3,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,share_xbar4,share_xbar_tb,-GSPLITS=4,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,split_unit3,split_unit_tb,-GSPLITS=3,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,split_unit4,split_unit_tb,-GSPLITS=4,+seed=1,$(UNIT_MODELS)))
$(eval $(call unit_bench,readback_window3,readback_window_tb,-GSPLITS=3,,$(UNIT_MODELS) rtl/jet_finder.sv))
$(eval $(call unit_bench,readback_window4,readback_window_tb,-GSPLITS=4,,$(UNIT_MODELS) rtl/jet_finder.sv))

# The register files' unit bench on the same-edge models, once expecting the
# new word and once the old one, which must fail to show that the models differ
$(eval $(call unit_bench,ram_gates_new,ram_gates_tb,,+seed=1 +same_edge=new,$(SAME_EDGE_MODELS)))

# The bank benches on the same-edge models, which must pass unchanged
$(eval $(call unit_bench,accum_bank_new,accum_bank_tb,,+seed=1,$(SAME_EDGE_MODELS)))
$(eval $(call unit_bench,bank_restart_new,bank_restart_tb,,+seed=1,$(SAME_EDGE_MODELS)))

unit-ram-gates-old-fails: $(UNIT_DIR)/ram_gates_new/Vram_gates_tb
	@if $(UNIT_DIR)/ram_gates_new/Vram_gates_tb +seed=1 > $(UNIT_DIR)/ram_gates_old.log 2>&1; then \
		echo "FAIL ram_gates_old: the same-edge models passed as old-word models"; exit 1; fi
	@grep -m 3 'same edge' $(UNIT_DIR)/ram_gates_old.log
	@echo "PASS ram_gates_old: the same-edge models fail the old-word checks"

# Every run is tried, and the closing line counts them
units:
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS) ram_gates_new ram-gates-old-fails accum_bank_new bank_restart_new; do \
		if $(MAKE) --no-print-directory unit-$$run UNIT_DIR=$(UNIT_DIR); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "units: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: units unit-ram-gates-old-fails

# SAME-EDGE BENCH
# The locked top bench under the sign-off bench check, with register file
# models that return the new word when a read and a write of one word meet at
# one edge. The runs are then repeated with the models' report on, to count
# those meetings.
SAME_EDGE_DIR := $(UNIT_DIR)/same_edge
SAME_EDGE_CONFIG := $(SAME_EDGE_DIR)/jet_finder_same_edge.toml
SAME_EDGE_COMMON := $(SAME_EDGE_DIR)/jet_finder_common.toml

same-edge-bench: $(SAME_EDGE_MODELS) signoff/jet_finder.toml signoff/jet_finder_common.toml
	@mkdir -p $(SAME_EDGE_DIR)
	sed -e 's#"rtl/models/fakeregfile_#"tb/variants/fakeregfile_#' signoff/jet_finder_common.toml > $(SAME_EDGE_COMMON)
	sed -e 's#"rtl/models/fakeregfile_#"tb/variants/fakeregfile_#' -e 's#^name = .*#name = "jet_finder-same-edge"#' \
		-e 's#"signoff/jet_finder_common.toml"#"$(SAME_EDGE_COMMON)"#' signoff/jet_finder.toml > $(SAME_EDGE_CONFIG)
	@test $$(cat $(SAME_EDGE_CONFIG) $(SAME_EDGE_COMMON) | grep -c '"tb/variants/fakeregfile_') -eq 2
	@! cat $(SAME_EDGE_CONFIG) $(SAME_EDGE_COMMON) | grep -q 'rtl/models/'
	signoff run $(SAME_EDGE_CONFIG) --only lock,design,bench -j $(UNIT_THREADS) --out $(SAME_EDGE_DIR)/signoff \
		| tee $(SAME_EDGE_DIR)/signoff.log
	@grep -q '^PASS  bench' $(SAME_EDGE_DIR)/signoff.log
	@grep -q 'tb/variants/fakeregfile_32x46.v' $(SAME_EDGE_DIR)/signoff/bench/models.sv
	@grep -q 'tb/variants/fakeregfile_64x64.v' $(SAME_EDGE_DIR)/signoff/bench/models.sv
	@for command in $(SAME_EDGE_DIR)/signoff/bench/run.*.log.cmd; do \
		run=$$(basename $$command .log.cmd); \
		sh -c "$$(cat $$command) +same_edge_report" > $(SAME_EDGE_DIR)/$$run.log 2>&1; \
		verdict=$$(grep '^BENCH ' $(SAME_EDGE_DIR)/$$run.log | tail -n 1); \
		echo "$$run: $$verdict, $$(grep -c 'u_bank.*read as written' $(SAME_EDGE_DIR)/$$run.log) bank and $$(grep -c 'u_table.*read as written' $(SAME_EDGE_DIR)/$$run.log) table meetings"; \
		test "$$verdict" = "BENCH PASS" || exit 1; \
	done

.PHONY: same-edge-bench

# MUTANTS
# One-line mutants of each release's change against the working tree, each
# with the bench runs that must catch it. The script exits 1 when a mutant
# survives, and the lists name the expected survivors with their reasons.
MUTANT_JOBS ?= 2

mutants-%: tests/mutants/%.tsv scripts/eco_mutants.py
	@mkdir -p $(UNIT_DIR)
	python3 scripts/eco_mutants.py --list $< --source . --out $(UNIT_DIR)/mutants/$* \
		--jobs $(MUTANT_JOBS) --threads 2 > $(UNIT_DIR)/mutants_$*.txt; status=$$?; \
		cat $(UNIT_DIR)/mutants_$*.txt; exit $$status
