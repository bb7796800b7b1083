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

set open {Metal2 0.1 Metal4 0.0}
set usual {Metal2 0.65 Metal4 0.15}
dict for {layer share} $open {
  set_global_routing_layer_adjustment $layer $share
}

# Bands of the rows that hold three macros or more, halos included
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
  lappend bands [list [expr {$row_y - $halo}] [expr {$row_top + $halo}]]
}
if {[llength $bands] != 2} {
  utl::error FLW 661 "Expected two macro rows of three banks, found [llength $bands]"
}

# Slabs between the bands keep the usual capacity
set y [$core yMin]
set slabs {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  lappend slabs [list $y $low]
  set y $high
}
lappend slabs [list $y [$core yMax]]
foreach slab $slabs {
  lassign $slab low high
  set box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $low] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $high]]
  dict for {layer share} $usual {
    set extra [expr {1.0 - (1.0 - $share) / (1.0 - [dict get $open $layer])}]
    set_global_routing_region_adjustment $box -layer $layer -adjustment $extra
  }
}
puts "Rows T and U opened to vertical routes, usual capacity in [llength $slabs] slabs"
