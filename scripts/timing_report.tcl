# READ
foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECKS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECKS_DEF)

# PARASITICS
# Each corner reads its own scaled copy of the extraction, as in the clock check.
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set parasitics $::env(CHECKS_PARASITICS)
if {![file exists $parasitics]} {
  puts "FAIL timing-report $mode $corner: no parasitics ($parasitics)"
  exit 1
}
set scale [expr {[info exists ::env(CHECKS_CAPACITANCE_SCALE)] ? $::env(CHECKS_CAPACITANCE_SCALE) : ""}]
set unit ""
set stream [open $parasitics]
while {[gets $stream line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> value kind]} {
    set unit [expr {$kind eq "PF" ? $value : $value / 1000.0}]
  }
}
close $stream
if {![string is double -strict $scale] || ![string is double -strict $unit]} {
  puts "FAIL timing-report $mode $corner: no capacitance scale given, or no unit line in $parasitics"
  exit 1
}
if {abs($unit - $scale) > 1e-6} {
  puts "FAIL timing-report $mode $corner: $parasitics gives capacitance in units of $unit pF, the $corner corner reads the extraction at $scale pF"
  exit 1
}
read_spef $parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECKS_SDC) {
  read_sdc $sdc
}

# WORST SLACK BY CAPTURE CLOCK
# Path groups are named after the capturing clock, so each clock's worst setup
# and hold path is the first of its group.
set rows [open $::env(CHECKS_ROWS) w]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set figures {}
  foreach kind {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend figures "-" "no path"
      continue
    }
    set path [lindex $paths 0]
    lappend figures [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  puts $rows [format "%-10s %-6s %-5s %8s %8s  %s | %s" $clock $mode $corner \
    [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3]]
}
close $rows
puts "DONE timing-report $mode $corner"
