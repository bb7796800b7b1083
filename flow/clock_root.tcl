# CLOCK ROOTS
# The placer pulls each clock gate towards its registers, which spreads the
# unit gates over the south strip and leaves long ungated trunks behind them.
# Before the tree is built, the unit gates go to the east end of the hub
# channel beside the core_clk pad, and each domain clock mux goes beside its
# own clock pad, so every tree starts where its clock enters.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 20]

# Middle of a pad's core-facing edge, pulled inside the core by the margin
proc pad_entry {block name} {
  upvar core core margin margin
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# Hub channel between the halos of rows T and U, from the bank macros
set channel_low [$core yMin]
set channel_high [$core yMax]
set halo [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set channel_high [expr {min($channel_high, [$box yMin] - $halo)}]
  } elseif {[$box yMax] + $halo > $channel_low && [$box yMax] + $halo < $channel_high} {
    set channel_low [expr {max($channel_low, [$box yMax] + $halo)}]
  }
}
lassign [pad_entry $block u_pad_core_clk] root_x root_y
set root_y [expr {min(max($root_y, $channel_low + $margin), $channel_high - $margin)}]

# Unit gates in a block of columns west of the root
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_reset.* [$inst getName]]
      && [[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 641 "No unit clock gates under u_core.u_clock_reset"
}
set column_pitch [ord::microns_to_dbu 12]
set row_pitch [ord::microns_to_dbu 7.56]
set per_column 5
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set column [expr {$index / $per_column}]
  set row [expr {$index % $per_column - $per_column / 2}]
  $inst setLocation [expr {$root_x - $column * $column_pitch}] [expr {$root_y + $row * $row_pitch}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "Clock roots: [llength $gates] unit gates at [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] um"

# SHARED TRUNK OF THE UNITS OPEN IN IDLE
# The front-end units and the acquisition counter clock in every idle cycle,
# and each of their gates at the root drove a trunk of its own 1 to 1.5 mm
# west. These gates stand instead at the middle of their own loads, and one
# buffer at the root drives a single trunk to all of them.
set busy_gates {
  u_core.u_clock_reset.u_receiver_gate.u_cell
  u_core.u_clock_reset.u_loop_gate.u_cell
  u_core.u_clock_reset.u_place_gate.u_cell
  u_core.u_clock_reset.u_timeout_gate.u_cell
  u_core.u_clock_reset.u_counter_gate.u_cell
}
set trunk_pins {}
foreach name $busy_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 645 "No unit clock gate $name"
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  $inst setLocation $x $y
  puts "Clock roots: $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um, middle of [llength $xs] loads"
  lappend trunk_pins $name/CLK
}
set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $trunk_pins] \
  -buffer_name clock_trunk -net_name clock_trunk]
[$block findInst [get_full_name $trunk]] setLocation $root_x [expr {$root_y + 3 * $row_pitch}]
[$block findInst [get_full_name $trunk]] setPlacementStatus PLACED

# Free-running registers of core_clk (reset and request synchronizers,
# saturation flags, the run flag) stand in a block west of the gates, so the
# root's own tree spans the gates and them and no more.
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set free {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
      && [$inst getName] ni [lmap gate $gates {$gate getName}]} {
    lappend free $inst
  }
}
set first_column [expr {([llength $gates] + $per_column - 1) / $per_column + 1}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free] {
  set column [expr {$first_column + $index / 8}]
  set row [expr {$index % 8 - 4}]
  $inst setLocation [expr {$root_x - $column * $column_pitch}] [expr {$root_y + $row * $row_pitch}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "Clock roots: [llength $free] free-running registers beside the gates"

# Domain clock muxes by their pads
foreach {mux pad} {
  u_core.u_clock_reset.u_tag_clock_mux.u_cell u_pad_tag_clk
  u_core.u_clock_reset.u_spi_clock_mux.u_cell u_pad_spi_sck
} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    utl::error FLW 642 "No clock mux $mux"
  }
  lassign [pad_entry $block $pad] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "Clock roots: $mux at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

detailed_placement

# TAG CAPTURE CLUSTER
# Every register that tag_clk reaches with no gate between runs in every tag
# cycle: the capture registers, the write pointer, the pointer and reset
# synchronizers and the overflow count. The placer spread them along the
# tag pads over 1.8 mm of the north edge, so the ungated tag tree spanned it.
# They stand in one cluster by the tag_clk pad instead, and the pads' data
# lines run to it, with the port's input budget to spare.
set mux [$block findInst u_core.u_clock_reset.u_tag_clock_mux.u_cell]
lassign [$mux getLocation] cluster_x cluster_y
set moved 0
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
      && ![string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setLocation $cluster_x $cluster_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 643 "No registers on the tag clock ahead of its gates"
}
puts "Clock roots: $moved tag clock registers at [ord::dbu_to_microns $cluster_x] [ord::dbu_to_microns $cluster_y] um"
detailed_placement
