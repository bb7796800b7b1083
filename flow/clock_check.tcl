# CLOCK CHECKS IN THE FLOW
# The specification bounds the spread of every clock's sinks at 300 ps in each
# mode and at each corner. The flow stops after the tree, after detailed
# routing and after the ECO where it is over, so that a tree that misses is
# not routed and a layout that misses is not carried on to sign-off. The
# estimate after global routing reads up to 0.1 ns wide of the extracted
# layout at best, so the spread is not judged there. The late arrival at the
# slow corner and the early one at the fast corner are read on the
# parasitics of the stage.
set ::clock_spread_bound_ns 0.300
set ::clock_spread_clocks {core_clk tag_clk}

proc clock_sink_pins {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK*] {
    if {![get_property $pin is_clock]} continue
    foreach other [get_property $pin clocks] {
      if {[get_name $other] eq $clock} {
        lappend sinks $pin
        break
      }
    }
  }
  return $sinks
}

# Worst spread over the clocks and both corners, with one line for each clock
proc clock_spread_worst {stage} {
  set worst 0.0
  foreach clock $::clock_spread_clocks {
    set late {}
    set early {}
    foreach pin [clock_sink_pins $clock] {
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} continue
      if {![get_property $pin is_register_clock] && ![string match RM_* [$cell name]]} continue
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
      utl::error FLW 651 "$stage: no sinks found on $clock"
    }
    set slow [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set fast [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    puts [format "Clock spread after %s: %s %d sinks, %.3f ns late (slow), %.3f ns early (fast), bound %.3f ns" \
      $stage $clock [llength $late] $slow $fast $::clock_spread_bound_ns]
    set worst [expr {max($worst, $slow, $fast)}]
  }
  return $worst
}

proc clock_spread_check {stage} {
  if {[clock_spread_worst $stage] > $::clock_spread_bound_ns} {
    utl::error FLW 652 "Clock spread after $stage is over the specification's bound"
  }
}

# DETOURS
# A clock net routed far longer than its pins need moves its sinks. The
# routed length is compared with the shortest rectilinear spanning tree of
# its pins, which is at most 1.5 times their Steiner length, so a net over
# 1.5 times that tree and 50 um is a detour. Detours are listed after
# detailed routing. With the clock nets routed first, those left are nets
# with pins on both sides of a macro row away from its gaps, which have to go
# round a macro, so the flow goes on and the spread measured on the
# extracted layout decides.
proc clock_net_span {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  # Prim's tree on Manhattan distance
  set in_tree [lrepeat $count 0]
  set distance [lrepeat $count 1e18]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $in_tree $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset in_tree $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $in_tree $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
    }
  }
  return $total
}

proc clock_detour_check {stage} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set nets 0
  set detours {}
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    set routed [expr {[$wire getLength] / double($unit)}]
    set span [expr {[clock_net_span $net] / double($unit)}]
    if {$span > 0} {
      set worst [expr {max($worst, $routed / $span)}]
    }
    if {$routed > 1.5 * $span + 50.0} {
      lappend detours [format "%s routed %.0f um for a %.0f um spanning tree" [$net getName] $routed $span]
    }
  }
  puts [format "Clock detours after %s: %d clock nets, worst routed length %.2f times the spanning tree, %d over" \
    $stage $nets $worst [llength $detours]]
  foreach line $detours {
    puts "  $line"
  }
  if {$nets == 0} {
    utl::error FLW 653 "$stage: no routed clock nets"
  }
  if {[llength $detours] > 0} {
    utl::warn FLW 654 "[llength $detours] clock nets detoured after $stage; the spread check on the extracted layout judges them"
  }
}
