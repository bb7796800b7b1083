# INPUTS
# The checks read the flow's final layout unless told otherwise. Another
# layout comes with its results folder, output folder, sign-off configuration
# and design file, for example:
#   make checks checks-sim CHECKS_RESULTS=other/results CHECKS_DIR=build/checks/other \
#     CHECKS_CONFIG=signoff/other.toml CHECKS_DESIGN=other/design.json
# CHECKS_STAGE=3_place reads the placed design.
CHECKS_RESULTS ?= $(FLOW_RESULTS)
CHECKS_DIR ?= build/checks
CHECKS_CONFIG ?= $(SIGNOFF_CONFIG)
CHECKS_LIMITS ?= $(patsubst %.toml,%.limits.toml,$(CHECKS_CONFIG))
CHECKS_DESIGN ?= design.json
CHECKS_CONSTRAINTS ?= constraints
CHECKS_STAGE ?= 6_final
CHECKS_DEF ?= $(CHECKS_RESULTS)/$(CHECKS_STAGE).def
CHECKS_NETLIST ?= $(CHECKS_RESULTS)/$(CHECKS_STAGE).v
CHECKS_PARASITICS ?= extract
CHECKS_THREADS := 4

# KIT VIEWS
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_SRAM_NAMES := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECKS_LEFS := $(addprefix $(CHECKS_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach name,$(CHECKS_SRAM_NAMES),$(CHECKS_SRAM)/lef/$(name).lef)
CHECKS_LIBERTY_slow := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach name,$(CHECKS_SRAM_NAMES),$(CHECKS_SRAM)/lib/$(name)_slow_1p08V_125C.lib)
CHECKS_LIBERTY_typ := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach name,$(CHECKS_SRAM_NAMES),$(CHECKS_SRAM)/lib/$(name)_typ_1p20V_25C.lib)
CHECKS_LIBERTY_fast := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECKS_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach name,$(CHECKS_SRAM_NAMES),$(CHECKS_SRAM)/lib/$(name)_fast_1p32V_m55C.lib)

.PHONY: checks tm2-spacing gating-fraction utilization clock-skew timing-report signoff-timing power-ratios power-breakdown ir-maps feed-current checks-cases receiver-resets

checks: gating-fraction utilization clock-skew power-ratios ir-maps feed-current test-mode-power check-routed-layers check-spares receiver-resets tm2-spacing

# The routed-layer and spare-cell checks read the final layout of the same
# results folder.
check-routed-layers check-spares: ROUTED_DEF = $(CHECKS_RESULTS)/6_final.def

# CLOCK GATING
gating-fraction:
	@mkdir -p $(CHECKS_DIR)/gating
	@CHECKS_NETLIST=$(CHECKS_NETLIST) CHECKS_LIBERTY="$(CHECKS_LIBERTY_typ)" \
	  sta -no_init -no_splash -threads 1 -exit scripts/gating_fraction.tcl > $(CHECKS_DIR)/gating/gating.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(CHECKS_DIR)/gating/gating.log; \
	  grep -q '^PASS gating' $(CHECKS_DIR)/gating/gating.log && [ $$status -eq 0 ]

# UTILIZATION
# The floorplan check's own measure, on any layout.
utilization:
	@mkdir -p $(CHECKS_DIR)/utilization
	@FLOORPLAN_DEF=$(CHECKS_DEF) ONLY_CHECKS=utilization \
	  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/utilization/utilization.log 2>&1; \
	  status=$$?; grep '^\(PASS\|FAIL\|Floorplan\)' $(CHECKS_DIR)/utilization/utilization.log; \
	  grep -q '^PASS utilization' $(CHECKS_DIR)/utilization/utilization.log && [ $$status -eq 0 ]

# CORNER PARASITICS
# One extraction of the routed layout serves every corner. As in sign-off and
# the flow's ECO stage, its capacitance is taken 12% higher at the slow corner
# and 12% lower at the fast one, by the unit line of each corner's copy. The
# timing scripts refuse a copy whose unit line is not their corner's.
CLOCK_DIR := $(CHECKS_DIR)/clock
CLOCK_CORNERS := slow typ fast
CHECKS_CAPACITANCE_slow := 1.12
CHECKS_CAPACITANCE_typ := 1
CHECKS_CAPACITANCE_fast := 0.88
CLOCK_SPEF := $(CLOCK_DIR)/$(notdir $(basename $(CHECKS_DEF))).spef
CLOCK_CORNER_SPEFS := $(foreach corner,$(CLOCK_CORNERS),$(basename $(CLOCK_SPEF))_$(corner).spef)

$(CLOCK_SPEF): $(CHECKS_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(CLOCK_DIR)
	CHECKS_LEFS="$(CHECKS_LEFS)" CHECKS_DEF=$(CHECKS_DEF) CHECKS_SPEF=$@ \
	  CHECKS_RCX_RULES=$(CHECKS_PLATFORM)/rcx_patterns.rules \
	  openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/extract_parasitics.tcl > $(CLOCK_DIR)/extract.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/extract.log; rm -f $@; exit 1; }

$(CLOCK_CORNER_SPEFS): $(basename $(CLOCK_SPEF))_%.spef: $(CLOCK_SPEF)
	@[ "$$(sed -n '/^\*C_UNIT /p;/^\*NAME_MAP/q;/^\*D_NET/q' $<)" = "*C_UNIT 1 PF" ] || \
	  { echo "FAIL extraction: $< does not give its capacitance in units of 1 PF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CHECKS_CAPACITANCE_$*) PF/' $< > $@.new
	@mv $@.new $@

# CLOCK SKEW
# One session for each mode and corner, on that corner's parasitics.
# CHECKS_PARASITICS=estimate takes placement estimates instead, which serve
# only until the layout is routed.
CLOCK_MODES := func shift bist
CLOCK_FORMAT := "%-9s %-6s %-6s %6s %5s %5s %8s %8s %8s %8s %8s %13s %8s %6s %-9s %s\n"

# $(1) corner, for the shell
clock_corner_settings = case $(1) in \
  slow) lib="$(CHECKS_LIBERTY_slow)"; scale=$(CHECKS_CAPACITANCE_slow);; \
  typ) lib="$(CHECKS_LIBERTY_typ)"; scale=$(CHECKS_CAPACITANCE_typ);; \
  fast) lib="$(CHECKS_LIBERTY_fast)"; scale=$(CHECKS_CAPACITANCE_fast);; esac

clock-skew: $(if $(filter estimate,$(CHECKS_PARASITICS)),,$(CLOCK_CORNER_SPEFS))
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.rows $(CLOCK_DIR)/*.status
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(CHECKS_THREADS) -L 1 sh -c ' \
	    $(call clock_corner_settings,$$1); \
	    CHECKS_MODE=$$0 CHECKS_CORNER=$$1 CHECKS_LIBERTY="$$lib" CHECKS_LEFS="$(CHECKS_LEFS)" \
	    CHECKS_DEF=$(CHECKS_DEF) CHECKS_SDC=$(CHECKS_CONSTRAINTS)/galah_$$0.sdc \
	    CHECKS_PARASITICS=$(if $(filter estimate,$(CHECKS_PARASITICS)),estimate,$(basename $(CLOCK_SPEF))_$$1.spef) \
	    CHECKS_CAPACITANCE_SCALE=$$scale CHECKS_RC=$(CHECKS_PLATFORM)/setRC.tcl \
	    CHECKS_ROWS=$(CLOCK_DIR)/$$0_$$1.rows CHECKS_ARRIVALS=$(CLOCK_DIR)/$$0_$$1.arrivals \
	    openroad -no_init -threads 1 -exit scripts/clock_skew.tcl > $(CLOCK_DIR)/$$0_$$1.log 2>&1; \
	    echo $$? > $(CLOCK_DIR)/$$0_$$1.status'
	@echo "Insertion delay, skew and slew in ns"
	@printf $(CLOCK_FORMAT) clock mode corner sinks macro bufs min mean max skew limit "macro range" slew limit parasitic verdict
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  cat $(CLOCK_DIR)/$${mode}_$${corner}.rows 2>/dev/null; done; done
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_DIR)/$${mode}_$${corner}.log; \
	  grep -h '^\(FAIL\|SKIP\)' $$log; \
	  if [ "$$(cat $(CLOCK_DIR)/$${mode}_$${corner}.status)" != 0 ] || ! grep -q "^PASS clock-skew $$mode $$corner" $$log; then \
	    status=1; grep -q '^FAIL' $$log || { echo "FAIL clock-skew $$mode $$corner: session ended without a verdict"; tail -3 $$log; }; \
	  fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS clock-skew: every clock of every mode within its limit at every corner"; \
	else echo "FAIL clock-skew"; fi; exit $$status

# TIMING REPORT
# Worst setup and hold slack of each capturing clock in every mode and corner,
# on the same corner parasitics as the clock check. The release record takes
# its figures from the sign-off command instead (signoff-timing).
timing-report: $(CLOCK_CORNER_SPEFS)
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.timing
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(CHECKS_THREADS) -L 1 sh -c ' \
	    $(call clock_corner_settings,$$1); \
	    CHECKS_MODE=$$0 CHECKS_CORNER=$$1 CHECKS_LIBERTY="$$lib" CHECKS_LEFS="$(CHECKS_LEFS)" \
	    CHECKS_DEF=$(CHECKS_DEF) CHECKS_SDC=$(CHECKS_CONSTRAINTS)/galah_$$0.sdc \
	    CHECKS_PARASITICS=$(basename $(CLOCK_SPEF))_$$1.spef CHECKS_CAPACITANCE_SCALE=$$scale \
	    CHECKS_ROWS=$(CLOCK_DIR)/$$0_$$1.timing \
	    openroad -no_init -threads 1 -exit scripts/timing_report.tcl > $(CLOCK_DIR)/$$0_$$1.timing.log 2>&1'
	@echo "Worst slack by capturing clock in ns (setup, hold, then their endpoints)"
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  if grep -q "^DONE timing-report $$mode $$corner" $(CLOCK_DIR)/$${mode}_$${corner}.timing.log; then \
	    cat $(CLOCK_DIR)/$${mode}_$${corner}.timing; \
	  else grep -h '^FAIL' $(CLOCK_DIR)/$${mode}_$${corner}.timing.log || \
	    echo "FAIL timing-report $$mode $$corner: no result"; tail -3 $(CLOCK_DIR)/$${mode}_$${corner}.timing.log; status=1; fi; \
	done; done; exit $$status

# SIGN-OFF TIMING
# Setup and hold slack of every mode and corner as the sign-off command
# reported them, for the release record. Nothing is timed again here.
SIGNOFF_REPORT ?= build/signoff/$(notdir $(basename $(CHECKS_CONFIG)))/report.json

signoff-timing:
	@python3 scripts/signoff_timing.py --config $(CHECKS_CONFIG) --report $(SIGNOFF_REPORT)

# POWER RATIOS
# Sign-off's power check runs once for each workload, which it takes from
# its workload variable, on the final layout in POWER_RESULTS. The full-load
# run also gives the static drop.
POWER_DIR := $(CHECKS_DIR)/power
POWER_WORKLOADS := load_full load_idle load_partial
POWER_RESULTS ?= $(CHECKS_RESULTS)
POWER_INPUTS := $(POWER_RESULTS)/6_final.def $(CHECKS_DESIGN) $(CHECKS_CONFIG) $(wildcard tb/*)
comma := ,

$(POWER_DIR)/%/report.json: $(POWER_INPUTS)
	@mkdir -p $(POWER_DIR)
	-signoff run $(CHECKS_CONFIG) --only power$(if $(filter load_full,$*),$(comma)ir) -D workload=$* -D results=$(POWER_RESULTS) \
	  -j $(CHECKS_THREADS) --out $(POWER_DIR)/$* > $(POWER_DIR)/$*.log 2>&1
	@tail -3 $(POWER_DIR)/$*.log

# One sign-off run at a time, also under make -j
$(POWER_DIR)/load_idle/report.json: | $(POWER_DIR)/load_full/report.json
$(POWER_DIR)/load_partial/report.json: | $(POWER_DIR)/load_idle/report.json

power-ratios: $(foreach load,$(POWER_WORKLOADS),$(POWER_DIR)/$(load)/report.json)
	@POWER_REPORTS="$(foreach load,$(POWER_WORKLOADS),$(load) $(POWER_DIR)/$(load)/report.json)" \
	  tclsh scripts/power_ratios.tcl

# POWER BREAKDOWN
# Power of each run by unit and kind, with its clock sources and macro
# enables, read on the netlist of the layout that the runs measured.
POWER_BREAKDOWN_LIBERTY := $(CHECKS_LIBERTY_typ)

power-breakdown: $(foreach load,$(POWER_WORKLOADS),$(POWER_DIR)/$(load)/report.json)
	@status=0; for load in $(POWER_WORKLOADS); do \
	  python3 scripts/power_breakdown.py --workload $$load --netlist $(POWER_RESULTS)/6_final.v \
	    --instances $(POWER_DIR)/$$load/power/instances.tsv --report $(POWER_DIR)/$$load/report.json \
	    --activity $(POWER_DIR)/$$load/activity --liberty $(POWER_BREAKDOWN_LIBERTY) \
	    > $(POWER_DIR)/breakdown_$$load.txt || status=1; \
	  grep '^\(PASS\|FAIL\)' $(POWER_DIR)/breakdown_$$load.txt || { echo "FAIL power-breakdown $$load: no verdict"; status=1; }; \
	done; exit $$status

# STATIC DROP MAPS
IR_DIR := $(CHECKS_DIR)/ir
IR_SOURCE ?= $(POWER_DIR)/load_full/ir

ir-maps: $(POWER_DIR)/load_full/report.json
	@mkdir -p $(IR_DIR)
	@python3 scripts/ir_maps.py --source $(IR_SOURCE) --limits $(CHECKS_LIMITS) --out $(IR_DIR)

# FEED CURRENT
# The current of each core supply pad in the full-load run's drop analysis,
# at 1.25 times full load, against its feed's strap width and cuts as the
# floorplan stage drew them.
FEED_FLOORPLAN_LOG ?= $(subst /results/,/logs/,$(CHECKS_RESULTS))/2_4_floorplan_pdn.log

feed-current: $(POWER_DIR)/load_full/report.json
	@python3 scripts/feed_current.py --ir $(POWER_DIR)/load_full/ir --def $(CHECKS_DEF) \
	  --floorplan-log $(FEED_FLOORPLAN_LOG) --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef

# TOPMETAL2 WIDE-LINE SPACING
# The kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um
# over a parallel run of more than 50 um. The kit's deck reports no marker for
# it even where the rule is broken, so our own deck checks the final GDS.
TM2_DIR := $(CHECKS_DIR)/tm2_spacing
TM2_GDS ?= $(CHECKS_RESULTS)/6_final.gds
tm2_spacing = rm -f $(3); klayout -b -r scripts/tm2_spacing.drc -rd input=$(abspath $(1)) -rd top_cell=$(2) \
  -rd report=$(abspath $(3)) > $(3).log 2>&1; python3 scripts/drc_markers.py $(3) --name tm2-spacing

tm2-spacing:
	@mkdir -p $(TM2_DIR)
	@test -f $(TM2_GDS) || { echo "FAIL tm2-spacing: no $(TM2_GDS)"; exit 1; }
	@$(call tm2_spacing,$(TM2_GDS),galah_chip,$(TM2_DIR)/tm2.lyrdb)

# BAD INPUTS
# Each case must give its check the listed outcome with the listed text in a
# verdict line, so that a case failing for another reason counts as a miss.
# The clock and timing cases run at the slow corner, on the SPEF named after
# the layout and constraints (DEF:SDC:SPEF) or else on placement estimates.
CHECKS_CASES := tests/cases/checks

checks-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@grep -v '^#' $(CHECKS_CASES)/cases.txt | { \
	  missed=0; total=0; \
	  while read -r check input outcome text; do \
	    total=$$((total + 1)); \
	    case $$check in \
	      gating) output=$$(CHECKS_TOP=gating_case CHECKS_NETLIST=$(CHECKS_CASES)/gating/$$input \
	        CHECKS_LIBERTY="$(CHECKS_LIBERTY_typ)" sta -no_init -no_splash -threads 1 -exit scripts/gating_fraction.tcl 2>&1);; \
	      utilization) output=$$(FLOORPLAN_DEF=tests/cases/floorplan/$$input ONLY_CHECKS=utilization \
	        FLOW_SETTINGS=tests/cases/floorplan/settings_metal5.mk \
	        openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl 2>&1);; \
	      clock|timing) IFS=: read -r def sdc spef <<< "$$input"; \
	        output=$$(CHECKS_MODE=case CHECKS_CORNER=slow CHECKS_LIBERTY="$(CHECKS_LIBERTY_slow)" \
	        CHECKS_LEFS="$(CHECKS_LEFS)" CHECKS_DEF=$(CHECKS_CASES)/clock/$$def CHECKS_SDC=$(CHECKS_CASES)/clock/$$sdc \
	        CHECKS_PARASITICS=$${spef:+$(CHECKS_CASES)/clock/}$${spef:-estimate} \
	        CHECKS_CAPACITANCE_SCALE=$(CHECKS_CAPACITANCE_slow) CHECKS_RC=$(CHECKS_PLATFORM)/setRC.tcl \
	        CHECKS_ROWS=$(CHECKS_DIR)/cases/$$check.rows CHECKS_ARRIVALS=$(CHECKS_DIR)/cases/clock.arrivals \
	        openroad -no_init -threads 1 -exit scripts/$$([ $$check = clock ] && echo clock_skew || echo timing_report).tcl 2>&1);; \
	      signoff-timing) output=$$(python3 scripts/signoff_timing.py --config $(SIGNOFF_CONFIG) \
	        --report $(CHECKS_CASES)/signoff_timing/$$input 2>&1);; \
	      extraction) output=$$(CHECKS_LEFS="$(CHECKS_LEFS)" CHECKS_DEF=$(CHECKS_CASES)/clock/$$input \
	        CHECKS_SPEF=$(CHECKS_DIR)/cases/extracted.spef CHECKS_RCX_RULES=$(CHECKS_PLATFORM)/rcx_patterns.rules \
	        openroad -no_init -threads 1 -exit scripts/extract_parasitics.tcl 2>&1);; \
	      power) output=$$(POWER_REPORTS="$(foreach load,$(POWER_WORKLOADS),$(load) $(CHECKS_CASES)/power/$$input/$(load).json)" \
	        tclsh scripts/power_ratios.tcl 2>&1);; \
	      breakdown) output=$$(python3 scripts/power_breakdown.py --workload case \
	        --netlist $(CHECKS_CASES)/breakdown/$$input/netlist.v --instances $(CHECKS_CASES)/breakdown/$$input/instances.tsv \
	        --liberty $(POWER_BREAKDOWN_LIBERTY) 2>&1);; \
	      ir) output=$$(python3 scripts/ir_maps.py --source $(CHECKS_CASES)/ir/$$input \
	        --limits signoff/galah.limits.toml --out $(CHECKS_DIR)/cases/ir_$$input 2>&1);; \
	      feed-current) output=$$(python3 scripts/feed_current.py --ir $(CHECKS_CASES)/feed_current/$$input \
	        --def $(CHECKS_CASES)/feed_current/pads.def --floorplan-log $(CHECKS_CASES)/feed_current/floorplan.log \
	        --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef 2>&1);; \
	      test-power) case=$(CHECKS_CASES)/test_power/$$input; mkdir -p $(CHECKS_DIR)/cases/test_power_$$input; \
	        output=$$(TEST_POWER_STEP=measure TEST_POWER_MODE=case TEST_POWER_RESULT=$(CHECKS_DIR)/cases/test_power_$$input/figures.txt \
	        TEST_POWER_VCD=$$case/activity.vcd TEST_POWER_SCOPE=case_tb/dut CHECKS_LEFS="$(CHECKS_LEFS)" \
	        CHECKS_LIBERTY="$(CHECKS_LIBERTY_typ)" CHECKS_DEF=$$case/layout.def CHECKS_PARASITICS=$$case/layout.spef \
	        CHECKS_SDC=$(CHECKS_CASES)/test_power/case.sdc CHECKS_LIMITS=signoff/galah.limits.toml \
	        openroad -no_init -threads 1 -exit scripts/test_mode_power.tcl 2>&1);; \
	      test-power-verdict) case=$(CHECKS_CASES)/test_power/$$input; \
	        output=$$(TEST_POWER_STEP=verdict TEST_POWER_FULL_LOAD=$(CHECKS_CASES)/power/on_target/load_full.json \
	        CHECKS_LIMITS=signoff/galah.limits.toml TEST_POWER_RESULTS="shift $$case/shift.txt bist $$case/bist.txt" \
	        tclsh scripts/test_mode_power.tcl 2>&1);; \
	      tm2) mkdir -p $(CHECKS_DIR)/cases/tm2; $(PYTHON_EXE) $(CHECKS_CASES)/tm2/layouts.py $(CHECKS_DIR)/cases/tm2 \
        && output=$$($(call tm2_spacing,$(CHECKS_DIR)/cases/tm2/$$input.gds,case,$(CHECKS_DIR)/cases/tm2/$$input.lyrdb) 2>&1);; \
      *) output="no such check $$check"; false;; \
	    esac; \
	    status=$$?; \
	    if [ $$outcome = fail ]; then word=FAIL; want=1; else word=PASS; want=0; fi; \
	    if [ $$status -eq $$want ] && printf '%s\n' "$$output" | grep "^$$word" | grep -qF -- "$$text"; then \
	      echo "as expected: $$check $$input $$outcome"; \
	      printf '%s\n' "$$output" | grep "^$$word" | grep -F -- "$$text" | head -1 | sed 's/^/    /'; \
	    else \
	      missed=$$((missed + 1)); \
	      echo "MISSED: $$check $$input should $$outcome with '$$text' (exit $$status)"; \
	      printf '%s\n' "$$output" | grep '^\(PASS\|FAIL\|SKIP\)\|rror' | sed 's/^/    /'; \
	    fi; \
	  done; \
	  echo "Check cases: $$((total - missed)) of $$total as expected"; \
	  [ $$missed -eq 0 ]; }

# RECEIVER RESETS
# The receiver's core-clock registers are cleared asynchronously by the core
# reset alone; a soft tag reset reaches them as a flush on core edges. A copy
# whose tag valid flop is cleared from the flush request must fail.
RECEIVER_DIR := $(CHECKS_DIR)/receiver_resets
receiver_resets = CHECKS_NETLIST=$(1) CHECKS_LIBERTY="$(CHECKS_LIBERTY_typ)" CHECKS_SDC=$(CHECKS_CONSTRAINTS)/galah_func.sdc \
  sta -no_init -no_splash -threads 1 -exit scripts/receiver_resets.tcl

receiver-resets:
	@mkdir -p $(RECEIVER_DIR)
	@$(call receiver_resets,$(CHECKS_NETLIST)) > $(RECEIVER_DIR)/$(CHECKS_STAGE).log 2>&1; status=$$?; \
	  grep -v '^Warning' $(RECEIVER_DIR)/$(CHECKS_STAGE).log | tail -4; \
	  grep -q '^PASS receiver-resets' $(RECEIVER_DIR)/$(CHECKS_STAGE).log && [ $$status -eq 0 ]
	@python3 tests/cases/receiver/plant.py $(CHECKS_NETLIST) $(RECEIVER_DIR)/planted.v
	@if $(call receiver_resets,$(RECEIVER_DIR)/planted.v) > $(RECEIVER_DIR)/planted.log 2>&1; then \
	  echo "MISSED: receiver-resets passed a tag valid flop cleared from the flush request"; exit 1; \
	elif grep -q 'tag_valid.* cleared from u_core.u_tag_rx.u_read_reset' $(RECEIVER_DIR)/planted.log; then \
	  echo "as expected: receiver-resets fails a tag valid flop cleared from the flush request"; \
	else echo "MISSED: receiver-resets failed the planted copy for another reason"; tail -3 $(RECEIVER_DIR)/planted.log; exit 1; fi
