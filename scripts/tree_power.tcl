# POWER BEFORE ROUTING
# Power of the tree-built layout on a workload's gate-level activity, with
# wires estimated from placement, to judge a change before routing. The
# activity comes from the sign-off command's power run on the same netlist
# (its activity.tcl, one line per pin), read here pin by pin on the drivers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_POWER_DB) 3_place.sdc
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Only its value lines are read.
namespace eval ::so {}
set stream [open $::env(TREE_POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $stream
set matched 0
set missed 0
set skipped 0
foreach name [array names ::so::activity] {
  # Cells that the layout tools made (tree, balancing, repair and hold
  # buffers) are numbered afresh in every run, so the same name can stand for
  # another cell here. Their activity is left to propagate from the cells of
  # the netlist ahead of them.
  if {[regexp {^(rebuffer|hold|clock_balance|clock_trunk|clock_root|remap|fanout|load_slew|split|wire|clkbuf|clkload|max_cap|max_length)} $name]} {
    incr skipped
    continue
  }
  set dot [string last . $name]
  if {$dot < 0} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lassign $::so::activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    continue
  }
  set pin_name "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    incr missed
    continue
  }
  if {[get_property $pin direction] ne "output"} continue
  lassign $::so::activity($name) density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  incr matched
}
puts "Activity: $matched driver pins set, $missed names not in the layout, $skipped made by the layout tools left out"

# By instance, for the breakdown, at the slow corner, the only one the flow loads
# besides the fast one
set scene ""
foreach candidate [get_scenes] {
  if {[string match *slow* [get_name $candidate]]} {
    set scene [get_name $candidate]
  }
}
if {$scene eq ""} {
  set scene [get_name [lindex [get_scenes] 0]]
}
set json_file [file rootname $::env(TREE_POWER_TABLE)].json
report_power -scene $scene -instances [get_cells *] -digits 9 -format json > $json_file
report_power -scene $scene

# The report's JSON holds one flat record for each instance.
set stream [open $json_file]
set text [read $stream]
close $stream
set pattern {"name": "([^"]*)",\s*"internal": ([^,\s]+),\s*"switching": ([^,\s]+),\s*"leakage": ([^,\s]+),\s*"total": ([^,\s\}]+)}
set table [open $::env(TREE_POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach {match name internal switching leakage total} [regexp -all -inline $pattern $text] {
  set name [string map {\\ {}} $name]
  set cell [get_property [get_cells [string map {[ \\[ ] \\]} $name]] ref_name]
  puts $table [join [list $name $cell $internal $switching $leakage $total] "\t"]
  incr count
}
if {$count != [llength [get_cells *]]} {
  utl::error FLW 671 "Power table has $count instances of [llength [get_cells *]]"
}
close $table
