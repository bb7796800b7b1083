# CLOCK TREE HOLD
# Every cell and net of the clock tree is held while a repair runs.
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

# READ MULTIPLEXER
# The register file's read multiplexer gathers every register into
# access_result across the north strip, and its long nets are driven by
# small AOI gates within their slew limit but with slews of 1 to 2 ns at the
# slow corner. A data net of its cone whose slew stays at 0.9 ns or more after
# the repair gets a buffer by its driver, the driver itself left as it is.
set mux_slew_bound 0.9

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc buffer_read_multiplexer {} {
  global mux_slew_bound
  set ends [get_pins -hierarchical {u_core.u_regs.access_result*/D}]
  set buffered 0
  foreach cell [get_fanin -to $ends -flat -only_cells] {
    if {![string match sg13g2_* [get_property $cell ref_name]] || [string match sg13g2_*df* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      set worst 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [pin_slew $load])}]
      }
      if {$worst < $mux_slew_bound} continue
      set db_inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set box [$db_inst getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location $location \
        -buffer_name eco1_mux_buffer -net_name eco1_mux_net
      puts [format "Read multiplexer: %s had a slew of %.2f ns at the slow corner, buffered" [get_full_name $net] $worst]
      incr buffered
    }
  }
  puts "Read multiplexer: $buffered nets buffered"
  return $buffered
}


# START CELLS
# The frozen layout's cells keep their places and sizes. They are held while a
# repair runs, so that it buffers and sizes only the ECO's own cells, and
# locked while the new cells are legalized. The list is written once, from
# the start database.
proc write_start_cells {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [$inst getName]
  }
  close $out
}

proc read_start_cells {file} {
  set ::start_cells [dict create]
  set in [open $file]
  while {[gets $in name] >= 0} {
    dict set ::start_cells $name 1
  }
  close $in
}

proc hold_start_cells {hold} {
  if {!$hold} {
    foreach inst $::start_held {
      $inst setDoNotTouch 0
    }
    set ::start_held {}
    return 0
  }
  set ::start_held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::start_held $inst
    }
  }
  return [llength $::start_held]
}

proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
