# ROUTES ACROSS THE MACRO ROWS
# Traffic between the strips and the hub channel crosses rows T and U only on
# the vertical layers: Metal2 in the gaps between the macros and at the row
# ends, and Metal4 there and between the macros' own stripes. These wires run
# straight past no pins, so they need none of the room that the layer
# adjustments keep for pin access among the cells. A region can only take
# capacity away, so both layers are opened over the whole die and the usual
# share is taken back outside the two rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 20]

set open {Metal2 0.0 Metal4 0.0}
set usual {Metal2 0.65 Metal4 0.15}
dict for {layer share} $open {
  set_global_routing_layer_adjustment $layer $share
}

# Bands of the rows that hold three macros or more, halos included, with
# the macros of each
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set bands {}
dict for {row_y macros} $rows {
  if {[llength $macros] < 3} {
    continue
  }
  set row_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
  lappend bands [list [expr {$row_y - $halo}] [expr {$row_top + $halo}] $macros]
}
if {[llength $bands] != 2} {
  utl::error FLW 661 "Expected two macro rows of three banks, found [llength $bands]"
}

# Usual capacity in a box, in microns
proc usual_capacity {x0 y0 x1 y1} {
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
  dict for {layer share} $::usual {
    set extra [expr {1.0 - (1.0 - $share) / (1.0 - [dict get $::open $layer])}]
    set_global_routing_region_adjustment $box -layer $layer -adjustment $extra
  }
}

# GAP MOUTHS
# Wires leave each gap and row end vertically, and within 40 um of the halo
# the usual share took a third of Metal2 back at once: the south mouth of the
# B0 to B1 gap then overflowed global routing where the hub's links turn east
# above the reserved corner. The placement script keeps cells thin there with
# soft blockages, so the mouths stay open like the rows. In front of the
# macros' bodies the strips keep the usual capacity, since the banks' own
# logic sits there.
set mouth [ord::microns_to_dbu 40]
set strips {}
foreach band $bands {
  lassign $band low high macros
  set front {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend front [list [expr {[$box xMin] + $halo}] [expr {[$box xMax] - $halo}]]
  }
  foreach strip [list [list [expr {$low - $mouth}] $low] [list $high [expr {$high + $mouth}]]] {
    lassign $strip y0 y1
    foreach span $front {
      usual_capacity [lindex $span 0] $y0 [lindex $span 1] $y1
    }
    lappend strips $strip
  }
}

# Slabs between the bands and their mouth strips keep the usual capacity
set y [$core yMin]
set slabs 0
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  usual_capacity [$core xMin] $y [$core xMax] [expr {$low - $mouth}]
  incr slabs
  set y [expr {$high + $mouth}]
}
usual_capacity [$core xMin] $y [$core xMax] [$core yMax]
incr slabs
puts "Rows T and U and their gap mouths opened to vertical routes, usual capacity in $slabs slabs and [llength $strips] strips in front of the macros"
