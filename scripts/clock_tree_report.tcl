# READ
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set report [open $::env(TREE_REPORT) w]

proc out {text} {
  puts $::report $text
  puts $text
}

proc kind_of {master} {
  set name [$master getName]
  if {[string match *lgcp* $name]} {
    return gate
  }
  if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name] || [string match sg13g2_dlygate* $name]} {
    return buffer
  }
  if {[string match sg13g2_mux2* $name]} {
    return mux
  }
  return sink
}

proc net_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0.0
  }
  return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLOCK NETWORK
# From each clock pad the walk follows nets through buffers, delay cells,
# gates and the domain muxes to register and macro clock pins. Each tree cell
# is kept with its driving net and the nearest gate above it.
set cells [dict create]
set nets {}
set queue {}
foreach pad {u_pad_core_clk u_pad_tag_clk u_pad_spi_sck} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    out "FAIL clock-tree-report: no pad $pad"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $pad "" 0]
    }
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net root gate depth
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set below_cells 0
  set below_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [kind_of [$inst getMaster]]
    if {$kind eq "sink" || ($kind eq "mux" && [[$iterm getMTerm] getName] ne "A0")} {
      incr below_sinks
      continue
    }
    incr below_cells
    set next_gate [expr {$kind eq "gate" ? [$inst getName] : $gate}]
    dict set cells [$inst getName] [list $kind $root $gate $depth [$inst getName] [[$inst getMaster] getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $root $next_gate [expr {$depth + 1}]]
      }
    }
  }
  lappend nets [list [$net getName] $root $gate $depth [net_wire $net] $below_cells $below_sinks]
}

# KINDS
# Trunk: tree cells on the way from a pad to a gate, with no gate above them.
# Free-running: tree cells with no gate above or below. Balancing delay: the
# cells that the balancing step added. Leaf drivers: the other cells that
# drive register or macro clock pins; the rest are inner tree cells.
set has_gate_below [dict create]
foreach name [lreverse [dict keys $cells]] {
  dict set has_gate_below $name 0
}
proc mark_ahead {inst_name} {
  upvar cells cells has_gate_below has_gate_below block block
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
      set up [[$driver getInst] getName]
      if {![dict exists $cells $up] || [dict get $has_gate_below $up]} break
      dict set has_gate_below $up 1
      set driver NULL
      foreach input [[$block findInst $up] getITerms] {
        if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [$input isInputSignal]} {
          set driver [[$input getNet] getFirstOutput]
          break
        }
      }
    }
  }
}
dict for {name row} $cells {
  if {[lindex $row 0] eq "gate"} {
    mark_ahead $name
  }
}

set counts [dict create]
set subtree [dict create]
dict for {name row} $cells {
  lassign $row kind root gate depth
  if {$kind ne "buffer"} continue
  if {[string match *clock_balance* $name]} {
    set group balancing
  } elseif {$gate eq ""} {
    set group [expr {[dict get $has_gate_below $name] ? "trunk" : "free-running"}]
  } else {
    set group tree
  }
  if {$group eq "tree"} {
    set leaf 0
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal] && [kind_of [[$load getInst] getMaster]] eq "sink"} {
            set leaf 1
          }
        }
      }
    }
    set group [expr {$leaf ? "leaf drivers" : "inner"}]
  }
  dict incr counts "$root|$group"
  if {$gate ne ""} {
    set top $gate
    dict incr subtree "$top|$group"
  }
}

out "Clock tree cells by clock and kind"
out [format "  %-16s %-14s %6s" clock kind cells]
foreach key [lsort [dict keys $counts]] {
  out [format "  %-16s %-14s %6d" {*}[split $key |] [dict get $counts $key]]
}

# TRUNK
# Nets with no gate above them that lead to one
set trunk_nets 0
set trunk_wire 0.0
out "Trunk nets (ahead of the first gate)"
foreach row [lsort -real -decreasing -index 4 $nets] {
  lassign $row name root gate depth wire below_cells below_sinks
  if {$gate ne ""} continue
  set leads 0
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {[dict exists $cells $load] && ([lindex [dict get $cells $load] 0] eq "gate" || [dict get $has_gate_below $load])} {
      set leads 1
    }
  }
  if {!$leads} continue
  incr trunk_nets
  set trunk_wire [expr {$trunk_wire + $wire}]
  out [format "  %-44s %-14s depth %2d  wire %7.1f um  tree cells %2d  sinks %2d" $name $root $depth $wire $below_cells $below_sinks]
}
out [format "Trunk: %d nets, %.0f um of wire" $trunk_nets $trunk_wire]

# SUBTREES
# Cells behind each gate whose own clock comes from the trunk
out "Cells behind each first-level gate (inner, leaf drivers, balancing)"
set first_level {}
dict for {name row} $cells {
  if {[lindex $row 0] eq "gate" && [lindex $row 2] eq ""} {
    lappend first_level $name
  }
}
foreach gate [lsort $first_level] {
  set line [format "  %-52s" $gate]
  foreach group {inner "leaf drivers" balancing} {
    set count 0
    dict for {name row} $cells {
      if {[lindex $row 0] ne "buffer"} continue
      # walk up the gates of this cell to the first level
      set above [lindex $row 2]
      while {$above ne "" && [lindex [dict get $cells $above] 2] ne ""} {
        set above [lindex [dict get $cells $above] 2]
      }
      if {$above ne $gate} continue
      set kind [expr {[string match *clock_balance* $name] ? "balancing" : ""}]
      if {$kind eq ""} {
        set kind inner
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
              if {![$load isOutputSignal] && [kind_of [[$load getInst] getMaster]] eq "sink"} {
                set kind "leaf drivers"
              }
            }
          }
        }
      }
      if {$kind eq $group} {
        incr count
      }
    }
    append line [format " %6d" $count]
  }
  out $line
}
close $report
