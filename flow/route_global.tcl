source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow row_capacity.tcl]
set block [ord::get_db_block]
pin_access

# CLOCK NETS FIRST
# The clock nets that cross a macro row share the gaps between the macros with
# the hub's traffic to the strips. Routed together with it, ten of them went
# round the row's end at two to three times their pins' span, and their
# registers came 0.45 ns late. Routed first and on their own, each takes its
# shortest way, and the signal nets are then routed round them.
set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    CLOCK {
      lappend clock_nets [$net getName]
    }
    SIGNAL {
      lappend signal_nets $net
    }
  }
}
set_nets_to_route $clock_nets
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt -verbose

# SIGNAL NETS
# Each signal net is marked as changed, so that the incremental router routes
# it and leaves the clock routes as they are. The spare cells' ties and nets
# are held against repair, so the hold is lifted for the reconnection.
global_route -start_incremental
foreach net $signal_nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch false
  $net setDoNotTouch false
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}
# The router's rounds against overflow end at 50 by default, and builds of
# this layout have ended them with 20 to 70 tracks over capacity left in a few
# gcells at the gap mouths of row T and along its pin edges. More rounds let
# the signal nets settle around the clock routes, and the repairs' updates
# below get the same.
global_route -end_incremental -congestion_iterations 150 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# REPAIR ON THE GLOBAL ROUTES
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 150 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 150 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ANTENNAS
repair_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
