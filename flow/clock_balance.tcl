# CLOCK BALANCE
# The tree builder balances each net's own tree and leaves out the time behind
# the clock gates, so the unit gates stand a few buffers from the pad and the
# subtrees behind them end at different times. Here each subtree that ends
# early is delayed at the highest net where all of it is early and which
# carries a clock only when its gate is open, so the balancing delay runs only
# with its unit. Free-running registers get theirs on a branch of their own.
# Delays are added in rounds on fresh timing towards the latest sink before
# balancing, and a chain that overshoots it is taken out again.
set ::balance_clock_names {core_clk tag_clk}

# Delays at the slow corner, the median of each cell in the chains of a
# tree stage, where a delay cell drives one input. A chain that replaces a
# net's driver starts with a buffer of that driver's strength; one that goes
# in front of a tree buffer's input ends in a buffer sized for that input
# where the input is large. Delay cells go ahead of either.
set ::balance_driver {sg13g2_buf_4 0.25}
set ::balance_small {sg13g2_buf_2 0.14}
set ::balance_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.10}
set ::balance_last_delay 0.13

set ::balance_floor_ns 0.100
set ::balance_overshoot_ns 0.030
set ::balance_chains [dict create]

# Unit gates that stay open in idle (the receiver's synchronizers and valid
# bit, the resampler's marker line, the occupancy timeout, the loop's unit
# gate and the acquisition counter). Their share of the balancing delay runs
# in every cycle wherever it sits, so they take it on one chain ahead of
# them together with the free-running registers, not one chain each.
set ::balance_busy_gates {
  *u_clock_reset.u_receiver_gate.*
  *u_clock_reset.u_loop_gate.*
  *u_clock_reset.u_place_gate.*
  *u_clock_reset.u_timeout_gate.*
  *u_clock_reset.u_counter_gate.*
}

proc balance_busy {pin} {
  foreach pattern $::balance_busy_gates {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}
set ::balance_added 0
set ::balance_banned {}

proc balance_on_clock {pin clock} {
  foreach other [get_property $pin clocks] {
    if {[get_name $other] eq $clock} {
      return 1
    }
  }
  return 0
}

# One walk of a clock's network: the nets by driver pin, each with its loads,
# and the register and macro clock pins with their late rising arrival
proc balance_walk {clock {starts {}}} {
  upvar loads loads sinks sinks gated gated
  set loads [dict create]
  set sinks [dict create]
  set gated [dict create]
  set queue {}
  if {$starts eq ""} {
    set starts [get_property [get_clocks $clock] sources]
  }
  foreach source $starts {
    lappend queue [list $source 0]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] pin behind
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $loads $name]} continue
    set net [expr {[get_property $pin is_port] ? [get_nets -quiet [get_name $pin]] : [$pin net]}]
    if {$net eq "" || $net eq "NULL"} continue
    dict set loads $name {}
    dict set gated $name $behind
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![balance_on_clock $load $clock]} continue
      set instance [$load instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} continue
      set cell_name [$cell name]
      if {[get_property $load is_register_clock] || ([string match RM_* $cell_name] && [get_property $load is_clock])} {
        dict lappend loads $name [list sink [get_full_name $load]]
        dict set sinks [get_full_name $load] [get_property $load arrival_max_rise]
        continue
      }
      set is_gate [string match *lgcp* $cell_name]
      foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        if {[balance_on_clock $output $clock]} {
          dict lappend loads $name [list net [get_full_name $output] $is_gate [get_full_name $load]]
          lappend queue [list $output [expr {$behind || ($is_gate && ![balance_busy [get_full_name $output]])}]]
        }
      }
    }
  }
}

# Latest sink below a net, and whether a gate lies below it
proc balance_below {name} {
  upvar loads loads sinks sinks latest latest has_gate has_gate quiet quiet
  if {[dict exists $latest $name]} {
    return [dict get $latest $name]
  }
  set late -1e9
  set gate 0
  set stops 0
  foreach load [dict get $loads $name] {
    if {[lindex $load 0] eq "sink"} {
      set late [expr {max($late, [dict get $sinks [lindex $load 1]])}]
    } else {
      set child [lindex $load 1]
      if {![dict exists $loads $child]} continue
      set late [expr {max($late, [balance_below $child])}]
      if {[lindex $load 2] || [dict get $has_gate $child]} {
        set gate 1
      }
      if {([lindex $load 2] && ![balance_busy $child]) || [dict get $quiet $child]} {
        set stops 1
      }
    }
  }
  dict set latest $name $late
  dict set has_gate $name $gate
  dict set quiet $name $stops
  return $late
}

# Delay chain after a net's driver, longest cells first, each counted at its
# table delay; whatever is left under the smallest cell stays for the next round
# The first cell of a chain takes over only the loads of the net that are on
# this clock's network, so a test mux input on the same net keeps its own
# timing. Every further cell goes in front of the one before it.
proc balance_insert {name cell {only {}}} {
  upvar loads loads
  if {[dict exists $::balance_chains $name]} {
    set pins [get_pins [lindex [dict get $::balance_chains $name] end]/A]
  } elseif {[llength $only] > 0} {
    set pins [get_pins $only]
  } else {
    set pins {}
    foreach load [dict get $loads $name] {
      lappend pins [get_pins [lindex $load [expr {[lindex $load 0] eq "sink" ? 1 : 3}]]]
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -buffer_name clock_balance -net_name clock_balance_net]
  dict lappend ::balance_chains $name [get_full_name $buffer]
  incr ::balance_added
}

proc balance_chain {name need {pins {}}} {
  upvar loads loads
  lassign $::balance_small small small_delay
  lassign $::balance_driver driver driver_delay

  # Where the net is driven by a tree buffer, or feeds a single one, the
  # delay goes in front of that buffer's input, so the chain drives one pin
  # and is made of delay cells. A chain of strong buffers, one added in each
  # round, spent several times the power for the same delay in every cycle
  # that the subtree runs. A chain from an earlier round is extended at its
  # head.
  set pin [get_pins $name]
  set ahead {}
  if {[llength $pins] == 1
      && [regexp {^sg13g2_(buf|inv|dlygate)} [get_property [[get_pins $pins] instance] ref_name]]} {
    set ahead [get_pins $pins]
  } elseif {[llength $pins] == 0} {
    set instance [$pin instance]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $instance ref_name]]} {
      set ahead [get_pins -of_objects $instance -filter "direction==input"]
    } else {
      set net_loads [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]
      if {[llength $net_loads] == 1
          && [regexp {^sg13g2_(buf|inv|dlygate)} [get_property [$net_loads instance] ref_name]]} {
        set ahead $net_loads
      }
    }
  }
  if {[llength $ahead] == 1} {
    while {1} {
      set driver_pin [get_pins -quiet -of_objects [$ahead net] -filter "direction==output"]
      if {[llength $driver_pin] != 1} break
      set driver_cell [$driver_pin instance]
      if {![string match clock_balance* [get_full_name $driver_cell]]
          || [llength [get_pins -of_objects [$driver_pin net] -filter "direction==input"]] != 1} break
      set ahead [get_pins -of_objects $driver_cell -filter "direction==input"]
    }

    # A delay cell's weak output would pass a slow edge to a large input
    # (43 fF on a 16x inverter), past the slew limit, so a buffer sized for
    # that input takes the last place in the chain.
    set total 0
    set first [get_full_name $ahead]
    set load_cell [get_property [$ahead instance] ref_name]
    set last {}
    if {[regexp {^sg13g2_inv_16$} $load_cell]} {
      set last sg13g2_buf_4
    } elseif {[regexp {^sg13g2_(inv_8|buf_16|inv_4)$} $load_cell]} {
      set last sg13g2_buf_2
    }
    set smallest [expr {$last ne "" ? $::balance_last_delay : [lindex $::balance_cells end]}]
    if {$need < $smallest * 1.15} {
      return 0
    }
    if {$last ne ""} {
      balance_insert $name $last $first
      set first {}
      set total $::balance_last_delay
    }
    foreach {cell delay} $::balance_cells {
      while {$need - $total >= $delay * 1.15} {
        balance_insert $name $cell $first
        set first {}
        set total [expr {$total + $delay}]
      }
    }
    return $total
  }

  # Otherwise the chain's last cell drives what the net's own driver drove,
  # so it takes that driver's strength, and the subtree keeps its edges.
  if {$need < $small_delay * 1.15} {
    return 0
  }
  set load_count [llength [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]]
  set master [get_property [$pin instance] ref_name]
  if {[regexp {^sg13g2_(?:buf|inv)_(\d+)$} $master -> strength] && $strength in {2 4 8 16}} {
    set driver sg13g2_buf_$strength
  } elseif {$load_count > 4} {
    set driver sg13g2_buf_8
  }
  # A short chain is one buffer of that strength too. A 2x buffer put on a
  # leaf net of three registers and 452 um of wire, which a 16x inverter had
  # driven, left them at 200 ps of slew against 150 ps and came out later
  # than planned, so that the next balancing round overshot.
  if {$need < $driver_delay * 1.15} {
    balance_insert $name $driver $pins
    return $small_delay
  }
  balance_insert $name $driver $pins
  set total $driver_delay
  foreach {cell delay} $::balance_cells {
    while {$need - $total >= $delay * 1.15} {
      balance_insert $name $cell
      set total [expr {$total + $delay}]
    }
  }
  return $total
}

proc balance_net {name added target} {
  upvar loads loads latest latest has_gate has_gate gated gated quiet quiet
  set late [dict get $latest $name]
  if {$late < 0} {
    return
  }
  set need [expr {$target - $late - $added}]
  set whole [expr {[dict get $gated $name] || ![dict get $quiet $name]}]
  set busy_added $added
  if {$need > $::balance_floor_ns && $whole && $name ni $::balance_banned} {
    # The subtree below counts the chain at 1.2 times its table delay, so
    # that it is never pushed past the target before the next round reads
    # the real arrivals.
    set added [expr {$added + 1.2 * [balance_chain $name $need]}]
    set busy_added $added
  } elseif {!$whole && $name ni $::balance_banned} {
    # Ahead of gates that stop in idle: only the loads that run in every
    # cycle take a chain here, the others are balanced behind their gates.
    set pins {}
    set busy_late -1e9
    foreach load [dict get $loads $name] {
      if {[lindex $load 0] eq "sink"} {
        lappend pins [lindex $load 1]
      } elseif {[dict exists $loads [lindex $load 1]] && ![dict get $quiet [lindex $load 1]]
                && !([lindex $load 2] && ![balance_busy [lindex $load 1]])} {
        lappend pins [lindex $load 3]
        set busy_late [expr {max($busy_late, [dict get $latest [lindex $load 1]])}]
      }
    }
    foreach load [dict get $loads $name] {
      if {[lindex $load 0] eq "sink"} {
        set busy_late [expr {max($busy_late, [dict get $::balance_sink_times [lindex $load 1]])}]
      }
    }
    set busy_need [expr {$target - $busy_late - $added}]
    if {[llength $pins] > 0 && $busy_late > 0 && $busy_need > $::balance_floor_ns} {
      set busy_added [expr {$added + 1.2 * [balance_chain $name $busy_need $pins]}]
    }
  }
  foreach load [dict get $loads $name] {
    if {[lindex $load 0] ne "net" || ![dict exists $loads [lindex $load 1]]} continue
    set child [lindex $load 1]
    if {!$whole && ![dict get $quiet $child] && !([lindex $load 2] && ![balance_busy $child])} {
      balance_net $child $busy_added $target
    } else {
      balance_net $child $added $target
    }
  }
}

# ROUNDS
# Rounds run on placement estimates until no chain is added.
proc balance_clocks {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set before $::balance_added
    foreach clock $::balance_clock_names {
      balance_walk $clock
      set latest [dict create]
      set has_gate [dict create]
      set quiet [dict create]
      set ::balance_sink_times $sinks
      set times [dict values $sinks]
      # The target is the latest sink before any balancing, held for every
      # round, so that a chain that comes out long does not move it.
      if {![info exists targets($clock)]} {
        set targets($clock) [tcl::mathfunc::max {*}$times]
      }
      set target $targets($clock)
      set early [tcl::mathfunc::min {*}$times]
      foreach root [dict keys $loads] {
        balance_below $root
      }
      puts [format "Clock balance round %d %s: %d sinks from %.3f to %.3f ns, target %.3f ns" \
        $round $clock [llength $times] $early [tcl::mathfunc::max {*}$times] $target]
      foreach source [get_property [get_clocks $clock] sources] {
        set root [get_full_name $source]
        if {[dict exists $loads $root]} {
          balance_net $root 0 $target
        }
      }
    }
    puts "Clock balance round $round: [expr {$::balance_added - $before}] cells added"
    detailed_placement
    estimate_parasitics -placement

    # A chain whose subtree now ends past the target came out longer than its
    # table delays. It is taken out again and its net left to the nets below.
    set removed 0
    foreach clock $::balance_clock_names {
      balance_walk $clock
      set latest [dict create]
      set has_gate [dict create]
      set quiet [dict create]
      foreach name [dict keys $::balance_chains] {
        if {![dict exists $loads $name]} continue
        if {[balance_below $name] > $targets($clock) + $::balance_overshoot_ns} {
          set cells [get_cells [dict get $::balance_chains $name]]
          if {[llength $cells] == [llength [dict get $::balance_chains $name]] && [llength $cells] > 0} {
            remove_buffers $cells
            incr removed [llength $cells]
            lappend ::balance_banned $name
            dict unset ::balance_chains $name
          }
        }
      }
    }
    set ::balance_chains [dict create]
    if {$removed > 0} {
      puts "Clock balance round $round: $removed cells taken out again"
      detailed_placement
      estimate_parasitics -placement
    }
    if {$::balance_added == $before} break
  }
}

# SCAN LEGS
# In shift mode scan_clk reaches the tag and SPI domains from the core_clk
# root through the test-mode gate and the second input of their clock muxes,
# earlier than the core registers. A delay chain right before each mux input
# brings each domain to the latest core sink. It runs only in test mode, in
# rounds on placement estimates.
proc balance_scan_legs {mode clock muxes} {
  set_mode $mode

  # The tree builder balances the leg to the tag mux against the leg to the
  # SPI mux, so both cross the chip, and a leg may end past the core. Such a
  # leg is left as it is: moved up to the test-mode gate, with a line of
  # strong buffers across the chip, the tag domain came out 0.5 ns later
  # still. The rounds below delay a leg that ends early.
  balance_walk $clock
  set core $sinks
  foreach mux $muxes {
    balance_walk $clock [get_pins $mux/X]
    foreach pin [dict keys $sinks] {
      dict unset core $pin
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $core]]
  estimate_parasitics -placement
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach mux $muxes {
      balance_walk $clock [get_pins $mux/X]
      set late [tcl::mathfunc::max {*}[dict values $sinks]]
      set need [expr {$target - $late}]
      if {$round == 1} {
        set last [lindex [lsort -real -stride 2 -index 1 -decreasing [dict get [dict create x $sinks] x]] 0]
        puts "Scan leg $mux: latest sink $last"
      }
      puts [format "Scan leg %s round %d: domain ends %.3f ns, target %.3f ns" $mux $round $late $target]
      foreach {cell delay} $::balance_cells {
        while {$need >= $delay * 1.15 && $need > $::balance_floor_ns} {
          insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] \
            -buffer_name clock_balance -net_name clock_balance_net
          set need [expr {$need - $delay}]
          incr added
          incr ::balance_added
        }
      }
    }
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  set_mode func
}
