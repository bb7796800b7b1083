# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 4
FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/galah_func.sdc
FLOW_MODE_SDCS ?= constraints/galah_shift.sdc constraints/galah_bist.sdc
FLOW_RUN ?=
SYNTH_TOP ?= galah_chip
SYNTH_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/galah/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/galah/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/galah/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
SYNTH_NETLIST := $(FLOW_WORK)/synth/galah_chip.v
LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SDC_FILE=$(abspath $(FLOW_SDC)) \
  MODE_SDC_FILES="$(abspath $(FLOW_MODE_SDCS))"

# The flow's own variables give the libraries, so synthesis reads exactly what the layout reads.
flow_variable = $(patsubst $(1):%,%,$(filter-out $(1):,$(shell $(ORFS) print-$(1) 2>/dev/null)))

FORCE:
.PHONY: FORCE clock-tree-report tree-power synth floorplan place cts grt route eco final gds gds-density flow-picture flow-picture-routed flow-report flow-timing flow-clean

# A stage runs again only when the digest of its inputs changes: the stamp is
# rewritten only then, and make compares the stamp's age with the stage's database.
# Paths in the stamp are relative, so a build moved to another checkout is kept.
# A stage that fails takes its database away, since some write it before their
# last step.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(1) | sed 's| $(CURDIR)/| |' > $@.new
	@echo "$(2)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(FLOW_STAMPS)/synth.sum: FORCE
	$(call flow_stamp,$(SYNTH_SOURCES) $(FLOW_SDC) tools/synth.tcl,$(SYNTH_TOP) $(SYNTH_SOURCES))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(dir $@)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(FLOW_WORK)/synth \
	SYNTH_LIBERTY="$(call flow_variable,SLOW_LIB_FILES)" \
	SYNTH_LEF="$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(call flow_variable,DONT_USE_CELLS)" \
	gatesyn tools/synth.tcl > $(FLOW_WORK)/synth/synth.log 2>&1 || (tail -30 $(FLOW_WORK)/synth/synth.log; exit 1)

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage reads the database before it, its hooks, the flow settings and the constraints.
FLOW_SETTINGS := flow/config.mk $(FLOW_SDC)

define flow_stage
$(FLOW_STAMPS)/$(1).sum: FORCE $(2)
	$$(call flow_stamp,$(2) $(3) $(FLOW_SETTINGS),$(strip $(1) $(5)))

$(FLOW_RESULTS)/$(1).odb: $(FLOW_STAMPS)/$(1).sum
	$$(ORFS) $(4) || (rm -f $$@; exit 1)
endef

$(eval $(call flow_stage,1_synth,$(SYNTH_NETLIST),,do-yosys do-1_synth))
$(eval $(call flow_stage,2_1_floorplan,$(FLOW_RESULTS)/1_synth.odb,flow/pads.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl,do-2_1_floorplan))
$(eval $(call flow_stage,2_2_floorplan_macro,$(FLOW_RESULTS)/2_1_floorplan.odb,flow/keepout.tcl flow/macros.tcl flow/corner.tcl,do-2_2_floorplan_macro))
$(eval $(call flow_stage,2_3_floorplan_tapcell,$(FLOW_RESULTS)/2_2_floorplan_macro.odb,,do-2_3_floorplan_tapcell))
$(eval $(call flow_stage,2_4_floorplan_pdn,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb,flow/pdn.tcl flow/pad_feeds.tcl flow/corner.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_stage,3_1_place_gp_skip_io,$(FLOW_RESULTS)/2_4_floorplan_pdn.odb,flow/regions.tcl flow/scan_stitch.tcl flow/place_scan.tcl,do-3_1_place_gp_skip_io))
$(eval $(call flow_stage,3_2_place_iop,$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb,,do-3_2_place_iop))
$(eval $(call flow_stage,3_3_place_gp,$(FLOW_RESULTS)/3_2_place_iop.odb,,do-3_3_place_gp))
$(eval $(call flow_stage,3_4_place_resized,$(FLOW_RESULTS)/3_3_place_gp.odb,,do-3_4_place_resized))
$(eval $(call flow_stage,3_5_place_dp,$(FLOW_RESULTS)/3_4_place_resized.odb,flow/spares.tcl flow/placed.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

floorplan: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
place: $(FLOW_RESULTS)/3_5_place_dp.odb

# CLOCK TREE, ROUTING AND FINISH
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# CTS_ARGS replaces the flow's own options, so the cluster size of
# flow/route.mk is repeated here. It needs no distance between buffers on
# this kit and picks its own (flow/route.mk says why none is given).
# -no_insertion_delay makes it
# build each gate's tree on its own and leave the time behind the gates out,
# so the unit gates stay a few buffers from the pad; flow/clock_balance.tcl
# then puts the balancing delay behind them. The non-default rule goes on the
# root's nets only (see the specification, section "Clock tree"). The final
# report's extraction accepts the pads' abutted bond pads
# (tools/final_extract.tcl).
CTS_MAX_SKEW := 0.25
CTS_OPTIONS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(call flow_variable,CTS_CLUSTER_SIZE) \
  -max_skew $(CTS_MAX_SKEW) -no_insertion_delay -apply_ndr root_only
ROUTE_SETTINGS := flow/route.mk

$(eval $(call flow_stage,4_1_cts,$(FLOW_RESULTS)/3_5_place_dp.odb,$(ROUTE_SETTINGS) flow/clock_root.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_check.tcl flow/modes.tcl $(FLOW_MODE_SDCS),do-4_1_cts do-4_cts 'CTS_ARGS=$$(CTS_OPTIONS)',$(CTS_OPTIONS)))
$(eval $(call flow_stage,5_1_grt,$(FLOW_RESULTS)/4_1_cts.odb,$(ROUTE_SETTINGS) flow/fastroute.tcl flow/row_capacity.tcl flow/route_global.tcl,RUN_SCRIPT=$(abspath flow/route_global.tcl) RUN_LOG_NAME_STEM=5_1_grt run))
$(eval $(call flow_stage,5_2_route,$(FLOW_RESULTS)/5_1_grt.odb,$(ROUTE_SETTINGS) flow/route_first.tcl flow/route_check.tcl flow/clock_check.tcl,do-5_2_route PRE_DETAIL_ROUTE_TCL=$(abspath flow/route_first.tcl)))
$(eval $(call flow_stage,5_3_fillcell,$(FLOW_RESULTS)/5_2_route.odb,$(ROUTE_SETTINGS),do-5_3_fillcell do-5_route do-5_route.sdc))

# ECO
# flow/eco.tcl repairs the routed layout on extracted parasitics in every mode
# and writes it as the filled database that the final report reads, in place
# of the flow's own density fill.
ECO_INPUTS := flow/eco.tcl flow/clock_check.tcl flow/modes.tcl flow/fastroute.tcl flow/row_capacity.tcl scripts/extract_parasitics.tcl $(FLOW_MODE_SDCS)

$(eval $(call flow_stage,6_1_fill,$(FLOW_RESULTS)/5_3_fillcell.odb,$(ROUTE_SETTINGS) $(ECO_INPUTS),RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco run))
$(eval $(call flow_stage,6_final,$(FLOW_RESULTS)/6_1_fill.odb,$(ROUTE_SETTINGS) tools/final_extract.tcl,do-6_final.sdc do-6_report PRE_FINAL_REPORT_TCL=$(abspath tools/final_extract.tcl)))

cts: $(FLOW_RESULTS)/4_1_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/6_1_fill.odb
final: $(FLOW_RESULTS)/6_final.odb

# GDS
# KLayout streams the final DEF with the layouts of the cells, pads and SRAMs,
# then the kit's seal ring and fill go into the top cell. The kit's fill runs
# on a keep-out layout (flow/fill_keepout.py) and its shapes are added to the
# chip (flow/fill_merge.py).
KIT_KLAYOUT_PATH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT_PATH)/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT_PATH) klayout -n sg13g2 -zz
GDS_STEPS := $(FLOW_WORK)/gds
FLOW_GDS := $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-klayout_tech do-klayout do-gds-merged > /dev/null
	@grep -q "No orphan cells" $(FLOW_LOGS)/6_1_merge.log
	@! grep -q "^\[ERROR\]" $(FLOW_LOGS)/6_1_merge.log

# sealring.py hands its width to the ring's Y extent and its height to X, so
# the die's height goes in as width. Given the other way round on this die,
# the ring crossed the core at x = 2336 um.
$(GDS_STEPS)/sealed.gds: $(FLOW_RESULTS)/6_1_merged.gds
	@mkdir -p $(dir $@)
	die="$(call flow_variable,DIE_AREA)"; set -- $$die; \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$4 -rd height=$$3 \
	  -rd input=$< -rd output=$@ > $(GDS_STEPS)/sealed.log 2>&1

$(GDS_STEPS)/keepout.gds: $(GDS_STEPS)/sealed.gds flow/fill_keepout.py
	klayout -zz -r flow/fill_keepout.py -rd input=$< -rd output=$@ > $(GDS_STEPS)/keepout.log 2>&1

$(GDS_STEPS)/fill.gds: $(GDS_STEPS)/keepout.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ $< > $(GDS_STEPS)/fill.log 2>&1

$(FLOW_GDS): $(GDS_STEPS)/sealed.gds $(GDS_STEPS)/fill.gds flow/fill_merge.py
	klayout -zz -r flow/fill_merge.py -rd input=$< -rd fill=$(GDS_STEPS)/fill.gds -rd output=$@ \
	  > $(GDS_STEPS)/merge.log 2>&1
	cat $(GDS_STEPS)/merge.log

# The kit's density rules on the final GDS, outside sign-off (a quarter of an
# hour on a loaded machine).
$(GDS_STEPS)/density.log: $(FLOW_GDS)
	rm -rf $(GDS_STEPS)/density
	$(PYTHON_EXE) $(KIT_KLAYOUT_PATH)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=$(SYNTH_TOP) \
	  --density_only --density_thr=4 --run_dir=$(GDS_STEPS)/density > $@ 2>&1 || (grep "Violated" $@; exit 1)

gds-density: $(GDS_STEPS)/density.log

gds: $(FLOW_GDS)

# PICTURE AND REPORT
# The picture is drawn from the placed DEF, since the viewer can't read the
# placer's database. With FLOW_RUN set it lands in runs/ to be committed with
# the run's record, else beside the build.
FLOW_PICTURE := $(if $(FLOW_RUN),runs/$(FLOW_RUN)/placed.png,$(FLOW_WORK)/placed.png)
FLOW_REPORT := $(FLOW_WORK)/placed.rpt

$(FLOW_PICTURE): $(FLOW_RESULTS)/3_5_place_dp.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	FLOW_LEFS="$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1

$(FLOW_REPORT): $(FLOW_RESULTS)/3_5_place_dp.odb flow/report_place.tcl flow/corner.tcl
	FLOW_REPORT=$@ $(ORFS) RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=placed_report run > /dev/null
	cat $@ | head -12

ROUTED_PICTURE := $(if $(FLOW_RUN),runs/$(FLOW_RUN)/routed.png,$(FLOW_WORK)/routed.png)

$(ROUTED_PICTURE): $(FLOW_RESULTS)/6_final.odb flow/picture_routed.tcl
	@mkdir -p $(dir $@)
	FLOW_LEFS="$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
	FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/picture_routed.tcl > $(FLOW_WORK)/picture_routed.log 2>&1

flow-picture: $(FLOW_PICTURE)
flow-picture-routed: $(ROUTED_PICTURE)
flow-report: $(FLOW_REPORT)

# Timing of any stage from its database, as FLOW_STAGE=5_1_grt (default the
# final one), at both corners and by path group.
FLOW_STAGE ?= 6_final
flow-timing:
	FLOW_STAGE_DB=$(FLOW_STAGE).odb FLOW_STAGE_SDC=$(patsubst 4_1_cts,4_cts,$(patsubst 5_2_route,5_1_grt,$(FLOW_STAGE))).sdc \
	FLOW_REPORT=$(FLOW_WORK)/$(FLOW_STAGE).timing \
	$(ORFS) RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$(FLOW_STAGE)_timing run > /dev/null
	grep -A6 "group\|worst\|tns" $(FLOW_WORK)/$(FLOW_STAGE).timing | grep "VIOLATED\|MET\|group\|worst\|tns"

flow-clean:
	rm -rf $(FLOW_WORK)

# CLOCK TREE REPORT
# The tree's cells by clock and kind, the trunk by net and the cells behind
# each first-level gate, on any stage's database (TREE_STAGE).
TREE_STAGE ?= 4_1_cts
TREE_DIR := $(FLOW_WORK)/tree

clock-tree-report: $(FLOW_RESULTS)/$(TREE_STAGE).odb
	@mkdir -p $(TREE_DIR)
	TREE_DB=$< TREE_REPORT=$(TREE_DIR)/$(TREE_STAGE).txt $(LAYPNR) -no_init -exit scripts/clock_tree_report.tcl \
	  > $(TREE_DIR)/$(TREE_STAGE).log 2>&1 || (tail -5 $(TREE_DIR)/$(TREE_STAGE).log; exit 1)

# POWER BEFORE ROUTING
# Power of the tree-built layout on a workload's gate-level activity
# (TREE_ACTIVITY, the activity.tcl of a power run on that netlist), with
# wires estimated from placement, as a table for scripts/power_breakdown.py.
tree-power: $(FLOW_RESULTS)/4_1_cts.odb
	@test -f "$(TREE_ACTIVITY)" || { echo "FAIL tree-power: no activity file in TREE_ACTIVITY"; exit 1; }
	@mkdir -p $(TREE_DIR)
	TREE_POWER_DB=4_1_cts.odb TREE_POWER_ACTIVITY=$(abspath $(TREE_ACTIVITY)) TREE_POWER_TABLE=$(TREE_DIR)/power.tsv \
	  $(ORFS) RUN_SCRIPT=$(abspath scripts/tree_power.tcl) RUN_LOG_NAME_STEM=tree_power run > $(TREE_DIR)/power.log 2>&1 \
	  || (tail -5 $(TREE_DIR)/power.log; exit 1)
