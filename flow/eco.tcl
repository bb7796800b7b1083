source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow modes.tcl]
set block [ord::get_db_block]

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
read_test_modes

# PARASITICS
# The layout is extracted from its DEF by the open extractor, as sign-off
# does. The router's own extraction read scan_out 2.3 ns later at the slow
# corner and shift-mode hold up to 0.14 ns worse than sign-off on the same
# layout, so repairs on it chase misses that sign-off does not see. One
# extraction serves every corner: as in sign-off, its capacitance is taken
# 12% higher at the slow corner and 12% lower at the fast one, by the unit
# line of each corner's copy.
set capacitance_scale {slow 1.12 fast 0.88}

proc read_extracted {name} {
  upvar #0 capacitance_scale capacitance_scale project_dir project_dir
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  set ::env(CHECKS_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(CHECKS_DEF) $def
  set ::env(CHECKS_SPEF) $spef
  set ::env(CHECKS_RCX_RULES) $::env(RCX_RULES)
  exec openroad -no_init -threads 1 -exit [file join $project_dir scripts extract_parasitics.tcl] \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $capacitance_scale {
    regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled
    set file [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  foreach scene [get_scenes] {
    set name_of_scene [get_name $scene]
    set corner [lindex [split $name_of_scene _] end]
    read_spef -corner $name_of_scene $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

# Limits of every net, pads aside: their board-side pins carry the board's
# load and driver, which no cell can change.
proc report_limits {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set counts {slew 0 capacitance 0 fanout 0}
  set kind ""
  set reader [open $file]
  while {[gets $reader line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [string match *VIOLATED* $line] && ![string match u_pad_*/pad* $line]} {
      dict incr counts $kind
    }
  }
  close $reader
  puts "Limits missed on nets of cells: $counts"
  return [tcl::mathop::+ {*}[dict values $counts]]
}

read_extracted 6_eco_0
puts "Routed layout before the ECO"
report_mode_slack
report_limits $::env(REPORTS_DIR)/6_eco_limits_0.rpt
source [file join $project_dir flow clock_check.tcl]

# CLOCK NETS
# The clock nets were routed ahead of the signal nets, each its shortest way,
# so the tree keeps its balance through routing. The repair changes data
# paths only: every cell and net of the clock tree is held while it runs.
set spread_after_routing [clock_spread_worst "detailed routing"]

# LATE BRANCHES
# The tree stage balances on placement estimates, and routing made most
# branches faster than those, but not the ones whose delay is mostly the
# balancing chain's cells: in one build the BIST sequencer's branch, behind
# 0.77 ns of chain, came 0.333 ns after the earliest sink at the slow corner.
# Where the spread is over the bound, the tree cell that covers the most of
# the latest sinks, and has none within 0.1 ns of the earliest behind it, is
# changed one step at a time on fresh timing: a chain's delay cell for the
# next smaller delay, a tree buffer or inverter for the next larger drive. A
# step stays only if the spread shrinks, and the steps end when it is within
# the bound less a margin. The ECO round below places and routes the changed
# cells again.
set ::trim_margin_ns 0.010
set ::trim_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set ::trim_sizes {1 2 4 8 16}

# The next step of a tree cell, or nothing
proc trim_next {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match clock_balance* $name]} {
    set index [lsearch -exact $::trim_steps $master]
    if {$index >= 0 && $index < [llength $::trim_steps] - 1} {
      return [lindex $::trim_steps [expr {$index + 1}]]
    }
  }
  if {[string match clkbuf_* $name] && [regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master -> kind size]} {
    set index [lsearch -exact $::trim_sizes $size]
    if {$index >= 0 && $index < [llength $::trim_sizes] - 1} {
      return ${kind}_[lindex $::trim_sizes [expr {$index + 1}]]
    }
  }
  return ""
}

# Clock sinks behind an output pin, through buffers, inverters, delay cells
# and clock gates, as names without escapes
proc trim_sinks_below {iterm} {
  set sinks {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    set pass [expr {![$master isBlock] && (![$master isSequential] || [string match *lgcp* [$master getName]])}]
    if {!$pass} {
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$load getMTerm] getName]"]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        lappend sinks {*}[trim_sinks_below $out]
      }
    }
  }
  return $sinks
}

proc trim_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [clock_sink_pins $clock] {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} continue
    if {![get_property $pin is_register_clock] && ![string match RM_* [$cell name]]} continue
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc trim_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc trim_late_branches {clock} {
  set block [ord::get_db_block]
  set swapped 0
  set tried {}
  for {set step 0} {$step < 30} {incr step} {
    set arrivals [trim_arrivals $clock]
    set spread [trim_spread $arrivals]
    if {$spread <= $::clock_spread_bound_ns - $::trim_margin_ns} {
      break
    }
    set low [tcl::mathfunc::min {*}[dict values $arrivals]]
    set high [tcl::mathfunc::max {*}[dict values $arrivals]]
    set latest [dict keys [dict filter $arrivals script {pin arrival} {expr {$arrival > $high - 0.005}}]]
    set best ""
    set best_latest 0
    set best_sinks 0
    foreach inst [$block getInsts] {
      if {[$inst getName] in $tried || [trim_next $inst] eq ""} continue
      set sinks {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set sinks [lsort -unique [trim_sinks_below $iterm]]
        }
      }
      if {[llength $sinks] == 0} continue

      # Every sink behind the cell keeps clear of the earliest, and the cell
      # covers as many of the latest as it can, with as few others as it can
      set clear 1
      set covered 0
      foreach sink $sinks {
        if {![dict exists $arrivals $sink] || [dict get $arrivals $sink] < $low + 0.100} {
          set clear 0
          break
        }
        if {$sink in $latest} {
          incr covered
        }
      }
      if {!$clear || $covered == 0} continue
      if {$covered > $best_latest || ($covered == $best_latest && [llength $sinks] < $best_sinks)} {
        set best $inst
        set best_latest $covered
        set best_sinks [llength $sinks]
      }
    }
    if {$best eq ""} {
      break
    }

    # One step, kept only if the spread shrinks
    set name [$best getName]
    set from [[$best getMaster] getName]
    set to [trim_next $best]
    replace_cell $name $to
    set after [trim_spread [trim_arrivals $clock]]
    if {$after < $spread - 0.001} {
      puts [format "Clock trim %s: %s from %s to %s, %d of the latest sinks among %d behind it, spread %.3f to %.3f ns" \
        $clock $name $from $to $best_latest $best_sinks $spread $after]
      incr swapped
    } else {
      replace_cell $name $from
      lappend tried $name
    }
  }
  return $swapped
}

proc hold_clock_tree {hold} {
  if {!$hold} {
    foreach object $::clock_held {
      $object setDoNotTouch 0
    }
    set ::clock_held {}
    return 0
  }
  set ::clock_held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::clock_held $inst
      }
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::clock_held $net
    }
  }
  return [llength $::clock_held]
}

# HOLD MARGIN
# The tree stage pads hold to 0.1 ns on placement estimates, since routing
# moves it. Here the parasitics are the sign-off extraction's, so a smaller
# margin serves. With 0.1 ns the repair put in 1,729 buffers in one round to
# lift 11 ends from 0.078 to 0.1 ns.
set ::env(HOLD_SLACK_MARGIN) 0.05

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {

  # Fillers give way to the new cells. Each cell's master and place and
  # each net's pins are noted first, to find what the repair changed.
  remove_fillers
  global_route -start_incremental
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  # Late clock branches, in the first round only
  if {$round == 1 && $spread_after_routing > $::clock_spread_bound_ns} {
    foreach clock $::clock_spread_clocks {
      trim_late_branches $clock
    }
  }

  # Repair
  puts "ECO round $round: [hold_clock_tree 1] clock tree cells and nets held"
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  hold_clock_tree 0

  # Only new, resized and moved cells are legalized: the others are locked
  # meanwhile, and set free again after.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A net keeps its wire only if its pins, and the cells and places behind
  # them, are as before.
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name]
          || [dict get $cells_before $inst_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "ECO round $round: wires of $touched more nets taken up"

  # Routing
  global_route -end_incremental -congestion_iterations 150
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$round.log
  if {![design_is_routed]} {
    error "ECO round $round: nets left unrouted"
  }

  # Fill
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Timing of the result
  read_extracted 6_eco_$round
  puts "Routed layout after ECO round $round"
  set worst_hold [report_mode_slack]
  set misses [report_limits $::env(REPORTS_DIR)/6_eco_limits_$round.rpt]
  clock_spread_worst "ECO round $round"
  if {$misses == 0 && $worst_hold >= 0} {
    break
  }
}
if {$misses > 0 || $worst_hold < 0} {
  utl::warn FLW 661 "ECO: $misses limits missed and hold at $worst_hold ns after $rounds rounds"
}

# The flow stops where the spread after the ECO is over the bound.
clock_spread_check "the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
