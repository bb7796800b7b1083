# SCAN CHAINS
# Four chains of equal length, stitched by location once the cells have a first
# place. The flops are walked in vertical strips of alternating direction from
# west to east, so that each chain covers a contiguous part of the die and the
# chains' order matches the scan pads on the south edge. The SPI and tag domain
# flops come first, so that only the first chain changes clock domain, twice.
# All domains shift on the one scan clock, and no lockup latches are inserted.
set block [ord::get_db_block]
set chains 4
set strip [ord::microns_to_dbu 100]

# A first global placement, unless the step has made one
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    set placed 0
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

set domain_rank [dict create spi_sck 0 tag_clk 1]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set rank 2
  foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
    set name [get_name $clock]
    if {[dict exists $domain_rank $name]} {
      set rank [dict get $domain_rank $name]
    }
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  lappend keyed [list $rank $column [expr {$column % 2 == 0 ? $y : -$y}] $inst]
}
set count [llength $keyed]
if {$count < $chains} {
  utl::error FLW 621 "Only $count scan flops"
}
set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # The chain ends on a flop that the reset clears, so that scan_out is known
  # after reset in functional mode. Flops without a reset have RESET_B tied.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $members $index 3]
    set reset_net [[$candidate findITerm RESET_B] getNet]
    if {$reset_net eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$reset_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied && ![string match *stage1* [$candidate getName]]} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      break
    }
  }

  # Stitch from the scan input pad through the chain to the scan output pad
  set previous [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set crossings 0
  set last_rank [lindex $members 0 0]
  foreach entry $members {
    lassign $entry rank column along inst
    if {$rank != $last_rank} {
      incr crossings
      set last_rank $rank
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The chain ends on the data input of its output's hold cell, which was tied
  # low; the tie cell goes if nothing else reads it.
  set hold [$block findInst "u_core.g_scan_out\[$chain\].u_hold.u_cell"]
  if {$hold eq "NULL"} {
    utl::error FLW 622 "No hold cell for scan output $chain"
  }
  set pad_input [$hold findITerm A]
  set tied [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $previous
  if {$tied ne "NULL"} {
    set readers 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $chain: $length flops, $crossings changes of clock domain"
}
