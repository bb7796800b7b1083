# CLOCK NETS FIRST
# Global routing takes the clock nets ahead of the signal nets, each its
# shortest way, so that the tree keeps the balance it was built with. The
# detailed router is told the same: it routes the clock nets first, and they
# give way last.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -drc_report_iter_step 5 -first_nets $clock_nets]
set ::env(DETAILED_ROUTE_ARGS) $route_args
puts "Detailed routing takes [llength $clock_nets] clock nets first"
