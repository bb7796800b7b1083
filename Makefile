# Galah-COR: RTL to placed chip, checks and sign-off.
# Tool-specific rules live in tools/ (see tools/README.rst).
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/galah.toml

include tools/flow.mk
include tools/equivalence.mk
include tests/floorplan.mk
include scripts/checks.mk
include tools/checks_sim.mk
include scripts/test_power.mk
include tools/handoff.mk

.PHONY: packages ci bench model-test netlist-lint receiver-resets-placed check-placed check-placed-cases placed-timing early signoff help

help:
	@echo "make ci          continuous-integration checks (the README's test command)"
	@echo "make bench       bench, coverage, mutants, design and lock checks of the sign-off command"
	@echo "make place       synthesis, floorplan, grid, scan and placement"
	@echo "make equivalence placed netlist against the RTL"
	@echo "make early       sign-off constraint checks on the placed layout"
	@echo "make gds         the layout through routing to the final GDS"
	@echo "make signoff     the chip to GDS, then the sign-off command and our checks on it"
	@echo "make signoff-timing  setup and hold by mode and corner from a sign-off report"
	@echo "make checks-sim  scan shift, reset from unknown and BIST on the latest netlist"
	@echo "make check-routed-layers  signal and clock wiring of the final layout held to Metal1 to Metal5"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout, in build/handoff"

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-bench

model-test:
	python3 -m model.tests

# PLACED DESIGN
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies stop the flow here.
CHECK_PLACED_DIR := build/check_placed
MODE_SDCS := constraints/galah_func.sdc constraints/galah_shift.sdc constraints/galah_bist.sdc

PLACED_ENV = LEFS="$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
  LIBERTY="$(call flow_variable,SLOW_LIB_FILES)" OPENROAD=$(OPENROAD)

# Shift mode holds scan_en high, so every functional data pin is cut there by
# design; sign-off's own constraint checks cover that mode.
check-placed: $(FLOW_RESULTS)/3_5_place_dp.odb
	@mkdir -p $(CHECK_PLACED_DIR)
	@status=0; for sdc in $(MODE_SDCS); do \
	  skip=""; case $$sdc in *shift*) skip="shift mode cuts the functional data pins by design";; esac; \
	  $(PLACED_ENV) PLACED_SKIP_SETUP="$$skip" scripts/check_placed.sh $(FLOW_RESULTS)/3_place.def $$sdc \
	    $(CHECK_PLACED_DIR)/$$(basename $$sdc .sdc).log || status=1; \
	done; exit $$status

# BAD INPUTS FOR THE PLACED-DESIGN GATE
# Each case must fail with its own message.
check-placed-cases: $(FLOW_RESULTS)/3_5_place_dp.odb
	@mkdir -p $(CHECK_PLACED_DIR)/cases
	python3 tests/cases/placed/plant.py $(FLOW_RESULTS)/3_place.def $(CHECK_PLACED_DIR)/cases
	@missed=0; while read -r def sdc text; do \
	  [ "$$def" = placed ] && def=$(FLOW_RESULTS)/3_place.def || def=$(CHECK_PLACED_DIR)/cases/$$def; \
	  if $(PLACED_ENV) scripts/check_placed.sh $$def $$sdc $(CHECK_PLACED_DIR)/cases/last.log > $(CHECK_PLACED_DIR)/cases/last.out; then \
	    echo "MISSED: $$(basename $$def) $$sdc passed"; missed=$$((missed + 1)); \
	  elif grep -q -- "$$text" $(CHECK_PLACED_DIR)/cases/last.out $(CHECK_PLACED_DIR)/cases/last.log; then \
	    echo "as expected: $$(basename $$def) $$sdc fails with '$$text'"; \
	  else echo "MISSED: $$(basename $$def) $$sdc failed without '$$text'"; missed=$$((missed + 1)); fi; \
	done < tests/cases/placed/cases.txt; [ $$missed -eq 0 ]

# NETLIST READABILITY
# The placed netlist must read as plain Verilog against the cell libraries,
# since the bench, the hand-off and other tools read it. A copy with a wire
# that takes an instance's name must fail.
NETLIST_LINT_DIR := build/netlist_lint
netlist_lint = yosys -q -p "$(foreach lib,$(call flow_variable,SLOW_LIB_FILES),read_liberty -lib $(lib);) read_verilog $(1)"

netlist-lint: $(FLOW_RESULTS)/3_5_place_dp.odb
	@mkdir -p $(NETLIST_LINT_DIR)
	@$(call netlist_lint,$(FLOW_RESULTS)/3_place.v) > $(NETLIST_LINT_DIR)/placed.log 2>&1 \
	  && echo "PASS netlist-lint: 3_place.v reads as Verilog" \
	  || { echo "FAIL netlist-lint: 3_place.v"; tail -3 $(NETLIST_LINT_DIR)/placed.log; exit 1; }
	@sed '0,/^ *wire /s/^\( *\)wire .*/&\n\1wire u_pad_core_clk;/' $(FLOW_RESULTS)/3_place.v > $(NETLIST_LINT_DIR)/clash.v
	@grep -q '^ *wire u_pad_core_clk;' $(NETLIST_LINT_DIR)/clash.v
	@if $(call netlist_lint,$(NETLIST_LINT_DIR)/clash.v) > $(NETLIST_LINT_DIR)/clash.log 2>&1; then \
	  echo "MISSED: netlist-lint passed a wire named after the instance u_pad_core_clk"; exit 1; \
	else echo "as expected: netlist-lint fails a wire named after an instance"; fi

# RECEIVER RESETS ON THE PLACED NETLIST
receiver-resets-placed: $(FLOW_RESULTS)/3_5_place_dp.odb
	@$(MAKE) --no-print-directory receiver-resets CHECKS_STAGE=3_place

# Placed timing of the functional and BIST modes at the slow corner, with the
# committed constraints of each mode read on the placed layout as sign-off
# reads them; the flow's own report resolves the constraints before scan.
placed-timing: $(FLOW_RESULTS)/3_5_place_dp.odb
	@mkdir -p build/placed_timing
	for mode in func bist; do \
	  MODE=$$mode DEF=$(FLOW_RESULTS)/3_place.def OUT=build/placed_timing/$$mode.rpt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/placed_timing.tcl > build/placed_timing/$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: $$(grep -m1 'worst slack' build/placed_timing/$$mode.rpt) $$(grep -m1 'tns' build/placed_timing/$$mode.rpt)"; \
	done

early: $(FLOW_RESULTS)/3_5_place_dp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early

# SIGN-OFF
# Rebuilds the chip to GDS from the sources, then runs the sign-off command
# and our own checks side by side on the same final layout. Every step runs,
# and the target fails if any of them failed; the open items stand in
# tb/pending.
SIGNOFF_THREADS := 8
SIGNOFF_ARGS ?=

signoff: packages gds
	@status=0; mkdir -p build; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > build/signoff_galah.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -k checks checks-sim || status=1; \
	wait $$command || status=1; \
	cat build/signoff_galah.log; \
	exit $$status

# PACKAGES
# The Python modules and system programs that the checks and the hand-off
# import, installed where missing, as continuous integration does.
packages:
	scripts/packages.sh

handoff: packages

# CONTINUOUS INTEGRATION
ci: bench model-test place check-placed check-placed-cases netlist-lint receiver-resets-placed equivalence early check-floorplan check-floorplan-cases
