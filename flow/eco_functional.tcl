source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow modes.tcl]
source [file join $project_dir flow eco_procs.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# MODES
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
read_test_modes

# START STATE
# Every cell's master and place and every net's pins are noted, so that the
# stage can list what it added, removed, resized and moved, and take up the
# wires of the nets whose pins changed.
remove_fillers
global_route -start_incremental

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc note_start {} {
  global block cells_before pins_before
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}
note_start
set start_cells $cells_before
write_start_cells $::env(RESULTS_DIR)/6_0_start.cells
read_start_cells $::env(RESULTS_DIR)/6_0_start.cells


# LOOK-UPS
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name in the database"
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  global block new_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  set net [odb::dbNet_create $block "eco1_$name"]
  if {$net eq "NULL"} {
    error "ECO: net eco1_$name exists already"
  }
  $net setSigType SIGNAL
  dict set new_nets $name $net
  return $net
}

proc new_cell {master_name name} {
  global db block added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell type $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name exists already"
  }
  lappend added $inst
  return $inst
}

# A reference of the cone list names a net of the database (frozen), a new
# net of the cone, a pin of a register, a port or a tie cell.
set tie_count 0
proc resolve {reference} {
  global block tie_count
  set kind [lindex $reference 0]
  switch $kind {
    net {
      if {[lindex $reference 2] eq "frozen"} {
        return [find_net [lindex $reference 1]]
      }
      return [new_net [lindex $reference 1]]
    }
    pin {
      global registers
      set name [lindex $reference 1]
      if {[dict exists $registers $name]} {
        return [dict get $registers $name]
      }
      return [pin_net [find_inst $name] [lindex $reference 2]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "ECO: no port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    tie {
      set tie [new_cell [lindex $reference 1] eco1_tie_[incr tie_count]]
      set net [new_net tie_$tie_count]
      set pin [expr {[string match *tiehi [lindex $reference 1]] ? "L_HI" : "L_LO"}]
      $tie setPlacementStatus NONE
      odb::dbITerm_connect [$tie findITerm $pin] $net
      return $net
    }
  }
  error "ECO: cannot read reference $reference"
}

# CONE LIST
set file [open $::env(ECO_CONES)]
set lines [split [string trim [read $file]] "\n"]
close $file
set new_nets [dict create]
set registers [dict create]
set added {}

# NEW REGISTERS
# A new register is the scan flop of its synthesized type, on the clock,
# reset and scan enable nets of a register of its own group, and by it.
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
foreach line $lines {
  if {[lindex $line 0] ne "register"} continue
  lassign $line - name master sibling_name q_net
  if {![dict exists $scan_masters $master]} {
    error "ECO: no scan flop for $master"
  }
  set sibling [find_inst $sibling_name]
  set inst [new_cell [dict get $scan_masters $master] [string map {[ \\[ ] \\]} $name]]
  set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $q_net]]
  odb::dbITerm_connect [$inst findITerm Q] $net
  dict set registers $name $net
  dict set registers [$inst getName] $net
  odb::dbITerm_connect [$inst findITerm RESET_B] [pin_net $sibling RESET_B]
  odb::dbITerm_connect [$inst findITerm SCE] [pin_net $sibling SCE]
  lassign [$sibling getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_registers [list $inst $sibling]
  puts "ECO: new register $name ([[$inst getMaster] getName] by $sibling_name)"
}

# CLOCK
# The register hangs on the leaf of its group's tree with the fewest sinks,
# the nearest of those, so that no leaf goes over the cells' fanout limit.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $current $sinks]
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

set clock_fanout 8
foreach pair $new_registers {
  lassign $pair inst sibling
  set leaf [pin_net $sibling CLK]
  set root $leaf
  while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set root [pin_net $driver A]
  }
  lassign [$sibling getLocation] x y
  set best ""
  set best_distance 0
  foreach entry [clock_leaves $root] {
    lassign $entry net sinks
    if {$sinks >= $clock_fanout} continue
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: every leaf of [$root getName] has $clock_fanout sinks"
  }
  odb::dbITerm_connect [$inst findITerm CLK] $best
  puts "ECO: [$inst getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# COPIED CONES
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - name master connections
  set inst [new_cell $master eco1_$name]
  foreach {pin reference} $connections {
    odb::dbITerm_connect [$inst findITerm $pin] [resolve $reference]
  }
}

# ENDPOINTS
foreach line $lines {
  if {[lindex $line 0] ne "endpoint"} continue
  lassign $line - name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    odb::dbITerm_disconnect $iterm
  }
  odb::dbITerm_connect $iterm [resolve $reference]
}

# SWEEP
# Gates whose outputs no longer reach a pin are taken out, round by round,
# since each removal can leave its drivers dead too.
set removed {}
set swept 1
while {$swept > 0} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} continue
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name] || [string match sg13g2_dll* $name]} continue
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        odb::dbITerm_disconnect $iterm
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $added] cells added, [llength $removed] dead cells swept"

set new_nets_by_net [dict create]
dict for {name net} $new_nets {
  dict set new_nets_by_net $net 1
}
dict for {name net} $registers {
  dict set new_nets_by_net $net 1
}

# SCAN
# Each new register goes into the shortest chain, ahead of that chain's
# register-file flop nearest to it, so the chains stay balanced.
set chain_file [open $::env(ECO_CHAINS)]
set chains [dict create]
foreach line [split [string trim [read $chain_file]] "\n"] {
  lassign $line chain position name
  dict lappend chains $chain [string trimleft $name "\\"]
}
close $chain_file
foreach pair $new_registers {
  lassign $pair inst sibling
  set shortest ""
  dict for {chain flops} $chains {
    if {$shortest eq "" || [llength $flops] < [llength [dict get $chains $shortest]]} {
      set shortest $chain
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach name [dict get $chains $shortest] {
    if {![string match u_core.u_regs.* $name]} continue
    set other [find_inst $name]
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: chain $shortest has no register-file flop"
  }
  set scan_in [pin_net $best SCD]
  odb::dbITerm_disconnect [$best findITerm SCD]
  odb::dbITerm_connect [$inst findITerm SCD] $scan_in
  odb::dbITerm_connect [$best findITerm SCD] [pin_net $inst Q]
  set flops [dict get $chains $shortest]
  set position [lsearch -exact $flops [$best getName]]
  dict set chains $shortest [linsert $flops $position [$inst getName]]
  puts "ECO: [$inst getName] joins chain $shortest ahead of [$best getName] ([llength [dict get $chains $shortest]] flops)"
}

# PLACEMENT
# The copied cells are placed by relaxation: each goes to the mean of the
# cells it connects to, where a net of the database counts with its pin
# nearest to the cell, since the new pin taps that net's wire there. New
# registers stay by their group. Every input on a net of the database is then
# moved to the copy of that net, through the repair buffers, that runs
# nearest. Every start cell is locked while the new ones are legalized.
proc cell_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry the same value: the net and those behind its buffers.
proc net_copies {net} {
  set copies [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next ne "NULL" && [lsearch -exact $copies $next] < 0 && [$next getSigType] eq "SIGNAL"} {
        lappend copies $next
        lappend pending $next
      }
    }
  }
  return $copies
}

proc nearest_pin {nets x y skip} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $skip $inst]} continue
      lassign [cell_xy $inst] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py $net]
      }
    }
  }
  return $best
}

set movable [dict create]
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    dict set movable $inst 1
  }
}

# Start at the mean of the cones' endpoints.
set xs {}
set ys {}
foreach line $lines {
  if {[lindex $line 0] ne "endpoint"} continue
  lassign [cell_xy [find_inst [lindex $line 1]]] x y
  lappend xs $x
  lappend ys $y
}
set start [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set places [dict create]
dict for {inst -} $movable {
  dict set places $inst $start
}

proc place_of {inst} {
  global places
  if {[dict exists $places $inst]} {
    return [dict get $places $inst]
  }
  return [cell_xy $inst]
}

set copies [dict create]
for {set pass 0} {$pass < 40} {incr pass} {
  set moved 0
  dict for {inst -} $movable {
    lassign [dict get $places $inst] x y
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal] && ![dict exists $new_nets_by_net $net]} {
        if {![dict exists $copies $net]} {
          dict set copies $net [net_copies $net]
        }
        set pin [nearest_pin [dict get $copies $net] $x $y $movable]
        if {$pin ne ""} {
          set sum_x [expr {$sum_x + [lindex $pin 1]}]
          set sum_y [expr {$sum_y + [lindex $pin 2]}]
          incr count
        }
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [place_of $other_inst] ox oy
        set sum_x [expr {$sum_x + $ox}]
        set sum_y [expr {$sum_y + $oy}]
        incr count
      }
    }
    if {$count == 0} continue
    set nx [expr {$sum_x / $count}]
    set ny [expr {$sum_y / $count}]
    set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
    dict set places $inst [list $nx $ny]
  }
  if {$moved < 2000} break
}
puts "ECO: copied cells placed after [expr {$pass + 1}] passes"

set retapped 0
dict for {inst -} $movable {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $copies $net]} continue
    set pin [nearest_pin [dict get $copies $net] $x $y $movable]
    set nearest [lindex $pin 3]
    if {$nearest ne "" && $nearest ne $net} {
      odb::dbITerm_disconnect $iterm
      odb::dbITerm_connect $iterm $nearest
      incr retapped
    }
  }
}
puts "ECO: $retapped inputs moved to a nearer copy of their net"

legalize_new_cells

# REPAIR ON GLOBAL ROUTES
# Each pass of the detailed router moves some clock wires aside to make room.
# The new cones are therefore repaired on global routes first, so that one
# detailed route lays down the change with its buffers, and the repair on the
# extracted layout after it changes little. Cells that this repair adds or
# resizes are legalized with the new ones.
global_route -end_incremental
estimate_parasitics -global_routing
puts "ECO: [hold_clock_tree 1] clock tree cells and nets held, [hold_start_cells 1] start cells held"
repair_design_helper
repair_timing_helper -setup
hold_start_cells 0
buffer_read_multiplexer
hold_clock_tree 0
global_route -start_incremental
legalize_new_cells

# WIRES
# A net keeps its wire only if its pins, and the cells and places behind
# them, are as before.
proc take_up_wires {} {
  global block cells_before pins_before
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $cells_before $inst_name]
          || [dict get $cells_before $inst_name] ne [cell_state [$iterm getInst]]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  return $touched
}
set rerouted [take_up_wires]
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco1_drc_0.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO: nets left unrouted after the functional change"
}

# RECORD OF THE CHANGE
set record [open $::env(REPORTS_DIR)/6_eco1_change.txt w]
set kept {}
foreach inst $added {
  if {![catch {$inst getName} name]} {
    lappend kept "  $name [[$inst getMaster] getName]"
  }
}
puts $record "added [llength $kept]"
puts $record [join $kept "\n"]
puts $record "swept [llength $removed]"
foreach name $removed {
  puts $record "  $name"
}
puts $record "rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $record "  $name"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_eco1_patched.odb
write_verilog $::env(RESULTS_DIR)/6_eco1_patched.v
