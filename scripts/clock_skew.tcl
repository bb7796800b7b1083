# SETTINGS
# Every sink of a clock, macro clock pins included, must arrive within the
# larger of 2% of the period and 300 ps of every other sink at each corner.
# That is the bound that the specification puts on port registers about their
# mean, applied here to the whole spread, which is twice as strict, and the
# 300 ps also matches the bound that the tree builder is given.
set skew_percent 2.0
set skew_floor_ns 0.300

set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set rows_file $::env(CHECKS_ROWS)
set arrivals_file $::env(CHECKS_ARRIVALS)
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL clock-skew $::mode $::corner: $text"
}

# READ
foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECKS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECKS_DEF)

# PARASITICS
# Extracted parasitics come as a SPEF from the routed layout, one copy for
# each corner with its capacitance scale in the unit line. A copy with another
# scale is refused, so that no corner reads another corner's parasitics.
# Estimates from placement serve only to develop the check and are marked in
# every row.
set parasitics $::env(CHECKS_PARASITICS)
if {$parasitics eq "estimate"} {
  source $::env(CHECKS_RC)
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  set scale [expr {[info exists ::env(CHECKS_CAPACITANCE_SCALE)] ? $::env(CHECKS_CAPACITANCE_SCALE) : ""}]
  set unit ""
  set stream [open $parasitics]
  while {[gets $stream line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> value kind]} {
      set unit [expr {$kind eq "PF" ? $value : $value / 1000.0}]
    }
  }
  close $stream
  if {![string is double -strict $scale]} {
    puts "FAIL clock-skew $mode $corner: no capacitance scale given for $parasitics"
    exit 1
  }
  if {![string is double -strict $unit]} {
    puts "FAIL clock-skew $mode $corner: no capacitance unit in $parasitics"
    exit 1
  }
  if {abs($unit - $scale) > 1e-6} {
    puts "FAIL clock-skew $mode $corner: $parasitics gives capacitance in units of $unit pF, the $corner corner reads the extraction at $scale pF"
    exit 1
  }
  read_spef $parasitics
} else {
  puts "FAIL clock-skew $mode $corner: no parasitics ($parasitics)"
  exit 1
}

set ::clock_tree_built 1
foreach sdc $::env(CHECKS_SDC) {
  read_sdc $sdc
}

# CLOCK SLEW LIMITS
# Clock-path transition limits are read back from the constraints as the
# timer holds them, so that one set in a sourced file counts too.
set written [file rootname $arrivals_file].sdc
write_sdc -no_timestamp $written
set slew_limits {}
set stream [open $written]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^set_max_transition .*-clock_path} $line]} continue
  if {![regexp {set_max_transition\s.*?([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> limit names]} {
    fail "can't read the clock slew limit in: $line"
    continue
  }
  foreach name $names {
    if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
      dict set slew_limits $name $limit
    }
  }
}
close $stream

# CLOCK NETWORK
# From each source the walk follows nets to their loads and through cells to
# outputs, keeping only pins that the timer puts on this clock's network.
# Register and macro clock pins end it.
proc on_clock {pin clock} {
  foreach other [get_property $pin clocks] {
    if {[get_name $other] eq $clock} {
      return 1
    }
  }
  return 0
}

proc clock_network {clock} {
  set tree_pins {}
  set sinks {}
  set buffers 0
  set visited [dict create]
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend queue $source
  }
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    lappend tree_pins $pin
    set is_port [get_property $pin is_port]
    if {!$is_port && [get_property $pin direction] eq "input"} {
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} continue
      if {[get_property $pin is_register_clock] || ([string match RM_* [$cell name]] && [get_property $pin is_clock])} {
        lappend sinks $pin
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr buffers
      }
      foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        if {[on_clock $output $clock]} {
          lappend queue $output
        }
      }
    } else {
      set net [expr {$is_port ? [get_nets -quiet [get_name $pin]] : [$pin net]}]
      if {$net eq "" || $net eq "NULL"} continue
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {[on_clock $load $clock]} {
          lappend queue $load
        }
      }
    }
  }
  return [list $tree_pins $sinks $buffers]
}

# ARRIVALS AND SLEWS
# The late arrival of the rising edge at each sink is its insertion delay.
set rows [open $rows_file w]
set arrivals [open $arrivals_file w]
set tag [expr {$parasitics eq "estimate" ? "estimated" : "extracted"}]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [get_property $clock_object period]
  set sources [get_property $clock_object sources]
  if {[llength $sources] == 0 || ![get_property [lindex $sources 0] is_port]} {
    puts "SKIP clock-skew $mode $corner: $clock starts on an inner pin and has no tree of its own"
    continue
  }
  lassign [clock_network $clock] tree_pins sinks buffers
  set count [llength $sinks]
  set macro_count 0
  set times {}
  set macro_times {}
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock has no arrival at [get_full_name $sink]"
      continue
    }
    puts $arrivals [format "%s %s %s %.4f %s" $clock $mode $corner $arrival [get_full_name $sink]]
    lappend times $arrival
    if {[string match RM_* [[[$sink instance] liberty_cell] name]]} {
      lappend macro_times $arrival
      incr macro_count
    }
  }
  if {$count == 0 || [llength $times] == 0} {
    fail "$clock reaches no sink"
    continue
  }
  set times [lsort -real $times]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set limit [expr {max($skew_percent / 100.0 * $period, $skew_floor_ns)}]
  set macro_range "-"
  if {[llength $macro_times] > 0} {
    set macro_times [lsort -real $macro_times]
    set macro_range [format "%.3f-%.3f" [lindex $macro_times 0] [lindex $macro_times end]]
  }

  # Slew over every pin of the tree, where a limit is set
  set slew_worst 0.0
  set slew_pin ""
  set slew_over 0
  set slew_limit "-"
  if {[dict exists $slew_limits $clock]} {
    set slew_limit [dict get $slew_limits $clock]
  }
  # The board drives the port and the pad's outer pin, so the tree starts at
  # the pad's core-side output.
  foreach pin $tree_pins {
    if {[get_property $pin is_port]} continue
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || ([get_property $pin direction] eq "input" && [string match sg13g2_IOPad* [$cell name]])} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    if {$slew_limit ne "-" && $slew > $slew_limit} {
      incr slew_over
    }
  }

  puts [format "Worst clock slew of %s: %.3f ns at %s" $clock $slew_worst $slew_pin]
  set verdict PASS
  if {$buffers == 0} {
    fail "$clock has no tree: $count sinks and no buffer between its source and them"
    set verdict FAIL
  }
  if {$skew > $limit} {
    fail [format "%s skew %.3f ns over the limit of %.3f ns" $clock $skew $limit]
    set verdict FAIL
  }
  if {$slew_over > 0} {
    fail [format "%s slew %.3f ns at %s over the clock path limit of %s ns, %d pins over" $clock $slew_worst $slew_pin $slew_limit $slew_over]
    set verdict FAIL
  }
  puts $rows [format "%-9s %-6s %-6s %6d %5d %5d %8.3f %8.3f %8.3f %8.3f %8.3f %13s %8.3f %6s %-9s %s" \
    $clock $mode $corner $count $macro_count $buffers $earliest $mean $latest $skew $limit $macro_range \
    $slew_worst $slew_limit $tag $verdict]
}
close $rows
close $arrivals

if {$failures > 0} {
  exit 1
}
puts "PASS clock-skew $mode $corner"
