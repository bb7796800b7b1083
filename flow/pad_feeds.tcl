# PAD FEEDS
# Each core supply pad is strapped to its line of the core ring. The pads carry
# their core rails as bands across the cell (vss nearest the core on TopMetal1,
# vdd behind it, with a TopMetal2 pin on the vdd pad). A feed leaves the pad on
# the layer that reaches its band without crossing the other one, and crosses
# the ring on the layer that runs across the ring lines of that edge.
#
# A feed is up to 40 um wide, drawn as straps of at most 15 um with 5 um
# between them. The kit asks for slits in any top-metal shape over 30 um wide,
# and a strap that is widened to meet a grid strap of its own net must stay
# under that too. The gaps, and the feed's distance from the other net's
# shapes, are 5 um for the kit's rule TM2.bR (5 um beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set metal_upright [$tech findLayer TopMetal1]
set metal_across [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set feed_half [ord::microns_to_dbu 20]
set strap_max [ord::microns_to_dbu 15.0]
set strap_gap [ord::microns_to_dbu 5.0]
set via_pitch [ord::microns_to_dbu 2.0]
set via_inset [ord::microns_to_dbu 1.5]

# Grid shapes outside the core rows that a feed must keep clear of: the
# straps' ends and the ring of each net, and the cuts that the grid has
# already put where its straps meet the ring.
set supply_boxes [dict create VDD {} VSS {}]
set grid_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] >= [$core xMin] && [$sbox xMax] <= [$core xMax]
          && [$sbox yMin] >= [$core yMin] && [$sbox yMax] <= [$core yMax]} {
        continue
      }
      if {[$sbox isVia]} {
        lappend grid_cuts [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } else {
        dict lappend supply_boxes $net_name [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# A cut must keep half its width and the cut spacing from the grid's vias,
# whose boxes hold arrays of cuts.
set cut_clearance [ord::microns_to_dbu [expr {0.45 + 1.06}]]

# Cuts between TopMetal1 and TopMetal2 over the whole overlap of two boxes,
# except where the grid has its own.
proc fill_cuts {swire cut box} {
  upvar via_pitch pitch via_inset inset grid_cuts grid_cuts cut_clearance clearance
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $pitch} {
    for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $pitch} {
      set free 1
      foreach via $grid_cuts {
        lassign $via vx0 vy0 vx1 vy1
        if {$x > $vx0 - $clearance && $x < $vx1 + $clearance && $y > $vy0 - $clearance && $y < $vy1 + $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $cut $x $y STRIPE
      }
    }
  }
}

# The widest stretch of [low, high] along the edge that no shape of the other
# net crosses, for pieces given as {layer across_a across_b}.
proc clear_span {low high horizontal pieces others} {
  set margin [ord::microns_to_dbu 5.0]
  set spacing [ord::microns_to_dbu 2.0]
  set blocked {}
  foreach shape $others {
    lassign $shape layer x0 y0 x1 y1
    if {$horizontal} {
      lassign [list $x0 $x1 $y0 $y1] along0 along1 cross0 cross1
    } else {
      lassign [list $y0 $y1 $x0 $x1] along0 along1 cross0 cross1
    }
    foreach piece $pieces {
      lassign $piece piece_layer a b
      if {$layer ne $piece_layer || $cross1 + $spacing <= min($a, $b) || $cross0 - $spacing >= max($a, $b)} {
        continue
      }
      lappend blocked [list [expr {$along0 - $margin}] [expr {$along1 + $margin}]]
    }
  }
  set best [list $low $low]
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span b0 b1
    if {$b0 > $start && min($b0, $high) - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($b0, $high)}]]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

proc add_box {swire layer box} {
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

# Depth of a band below the pad's core edge, in pad coordinates of 180 um.
proc pad_depth {microns} {
  return [ord::microns_to_dbu [expr {180.0 - $microns}]]
}

set fed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [[$inst findITerm vdd] getNet]
    set pad_layer $metal_across
    set band_far [pad_depth 141.5]
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [[$inst findITerm vss] getNet]
    set pad_layer $metal_upright
    set band_far [pad_depth 160.0]
  } else {
    continue
  }
  set box [$inst getBBox]

  # Edge, the pad's core-facing side, and the feed's span along the edge
  if {[$box yMin] > [$core yMax]} {
    set side north
    set inner [$box yMin]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMax] < [$core yMin]} {
    set side south
    set inner [$box yMax]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMax] < [$core xMin]} {
    set side west
    set inner [$box xMax]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set side east
    set inner [$box xMin]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set low [expr {$center - $feed_half}]
  set high [expr {$center + $feed_half}]
  set horizontal_edge [expr {$side eq "north" || $side eq "south"}]
  set ring_layer [expr {$horizontal_edge ? $metal_across : $metal_upright}]
  set leg_layer [expr {$horizontal_edge ? $metal_upright : $metal_across}]
  set toward [expr {($side eq "south" || $side eq "west") ? 1 : -1}]

  # Nearest ring line of the net in front of the pad
  set line ""
  set line_distance 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $ring_layer} {
        continue
      }
      if {$horizontal_edge} {
        if {[$sbox getDX] < [$sbox getDY] || [$sbox xMin] > $low || [$sbox xMax] < $high} {
          continue
        }
        set near [expr {$toward > 0 ? [$sbox yMin] : [$sbox yMax]}]
      } else {
        if {[$sbox getDY] < [$sbox getDX] || [$sbox yMin] > $low || [$sbox yMax] < $high} {
          continue
        }
        set near [expr {$toward > 0 ? [$sbox xMin] : [$sbox xMax]}]
      }
      set distance [expr {($near - $inner) * $toward}]
      if {$distance > 0 && ($line eq "" || $distance < $line_distance)} {
        set line $sbox
        set line_distance $distance
      }
    }
  }
  if {$line eq ""} {
    utl::error FLW 611 "No ring line of [$net getName] in front of [$inst getName]"
  }

  # The other net's ring line may lie between the pad and this one. A pad
  # leg on the ring's layer must change layer before it.
  set other [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]
  set first_distance $line_distance
  foreach shape [dict get $supply_boxes $other] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $ring_layer} {
      continue
    }
    if {$horizontal_edge} {
      if {$x1 - $x0 < $y1 - $y0 || $x0 > $low || $x1 < $high} {
        continue
      }
      set near [expr {$toward > 0 ? $y0 : $y1}]
    } else {
      if {$y1 - $y0 < $x1 - $x0 || $y0 > $low || $y1 < $high} {
        continue
      }
      set near [expr {$toward > 0 ? $x0 : $x1}]
    }
    set distance [expr {($near - $inner) * $toward}]
    if {$distance > 0 && $distance < $first_distance} {
      set first_distance $distance
    }
  }

  # Leg from the band to the ring line, and where the pad leg changes layer
  set line_near [expr {$inner + $toward * $line_distance}]
  set line_far [expr {$horizontal_edge ? ($toward > 0 ? [$line yMax] : [$line yMin]) \
                                        : ($toward > 0 ? [$line xMax] : [$line xMin])}]
  set band_start [expr {$inner - $toward * $band_far}]
  set gap_end [expr {$inner + $toward * ($first_distance - [ord::microns_to_dbu 2.5])}]
  set gap_start [expr {$inner + $toward * [ord::microns_to_dbu 1.0]}]

  # Boxes as {along_low along_high across_a across_b}, turned into die boxes
  set to_box [list apply {{horizontal low high a b} {
    set lo [expr {min($a, $b)}]
    set hi [expr {max($a, $b)}]
    if {$horizontal} { return [list $low $lo $high $hi] }
    return [list $lo $low $hi $high]
  }}]

  # Narrow the feed where the other net's straps or ring come near it
  if {$pad_layer eq $leg_layer} {
    set pieces [list [list $leg_layer $band_start $line_far]]
  } else {
    set pieces [list [list $pad_layer $band_start $gap_end] [list $leg_layer $gap_start $line_far]]
  }
  lassign [clear_span $low $high $horizontal_edge $pieces [dict get $supply_boxes $other]] low high
  if {$high - $low < [ord::microns_to_dbu 10]} {
    utl::error FLW 612 "No room for the feed of [$inst getName] beside the [$net getName] grid"
  }

  # Shapes of the feed's own net that its leg crosses or runs beside, as
  # {along_low along_high}
  set leg_a [expr {min($gap_start, $line_far)}]
  set leg_b [expr {max($gap_start, $line_far)}]
  set own_pieces {}
  foreach shape [dict get $supply_boxes [$net getName]] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $leg_layer} {
      continue
    }
    if {$horizontal_edge} {
      lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
    } else {
      lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
    }
    if {$across1 <= $leg_a || $across0 >= $leg_b} {
      continue
    }
    lappend own_pieces [list $along0 $along1]
  }

  # A leg that stops short of a shape of its own net, closer than the wide
  # line spacing, would leave a notch: it is taken on to meet that shape.
  set leg_spacing [ord::microns_to_dbu 5.0]
  foreach piece $own_pieces {
    lassign $piece along0 along1
    if {$along0 > $high && $along0 - $high < $leg_spacing} {
      set high $along0
    } elseif {$along1 < $low && $low - $along1 < $leg_spacing} {
      set low $along1
    }
  }

  # Parallel straps keep every top-metal shape under the kit's slit width.
  # A strap's leg is widened in the same way where a grid strap of its own
  # net stands in the feed, inside a gap or beside a strap.
  set count [expr {int(ceil(double($high - $low + $strap_gap) / ($strap_max + $strap_gap)))}]
  set strap_width [expr {(($high - $low - ($count - 1) * $strap_gap) / $count) / 10 * 10}]
  set swire [odb::dbSWire_create $net ROUTED]
  set widened 0
  for {set strap 0} {$strap < $count} {incr strap} {
    set strap_low [expr {$low + $strap * ($strap_width + $strap_gap)}]
    set strap_high [expr {$strap == $count - 1 ? $high : $strap_low + $strap_width}]
    set leg_low $strap_low
    set leg_high $strap_high
    foreach piece $own_pieces {
      lassign $piece along0 along1
      if {$along0 > $leg_high && $along0 - $leg_high < $leg_spacing} {
        set leg_high $along0
        incr widened
      } elseif {$along1 < $leg_low && $leg_low - $along1 < $leg_spacing} {
        set leg_low $along1
        incr widened
      }
    }
    if {$pad_layer eq $leg_layer} {
      add_box $swire $leg_layer [{*}$to_box $horizontal_edge $leg_low $leg_high $band_start $line_far]
    } else {
      add_box $swire $pad_layer [{*}$to_box $horizontal_edge $strap_low $strap_high $band_start $gap_end]
      add_box $swire $leg_layer [{*}$to_box $horizontal_edge $leg_low $leg_high $gap_start $line_far]
      fill_cuts $swire $cut [{*}$to_box $horizontal_edge $strap_low $strap_high $gap_start $gap_end]
    }
    fill_cuts $swire $cut [{*}$to_box $horizontal_edge $strap_low $strap_high $line_near $line_far]
  }
  set cuts [expr {[llength [$swire getWires]] - $count * ($pad_layer eq $leg_layer ? 1 : 2)}]
  puts [format "Pad feed %s %s %s: %d straps of %.2f um, %.2f um apart, %d TopVia2 cuts, %d widened to the grid" \
    [$inst getName] [$net getName] $side $count [ord::dbu_to_microns $strap_width] \
    [ord::dbu_to_microns $strap_gap] $cuts $widened]
  incr fed
}
puts "Pad feeds: $fed supply pads strapped to the core ring"
