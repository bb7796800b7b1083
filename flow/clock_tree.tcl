# CLOCKS WITHOUT A TREE
# The tree builder may leave a clock of ten registers or fewer unbuffered
# behind its pad, and sign-off wants a built tree on every clock. Such a net
# gets one buffer after the pad.
set block [ord::get_db_block]
set mended 0
foreach net [$block getNets] {
  set pad ""
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match sg13g2_IOPad* [$master getName]]} {
      set pad $iterm
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] in {CLK GATE}} {
      incr sinks
    }
  }
  if {$pad ne "" && $sinks > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -buffer_name clock_root_buffer -net_name clock_root
    incr mended
  }
}
puts "Clock nets given a buffer after their pad: $mended"

# TIMING ON THE TREE
# Port delays count from the mean arrival at the registers, so the
# constraints are read again with the tree in place before any repair, and
# replace those that the stage loaded. The stage's own repair is turned off
# for this reason.
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# OUTPUT PADS ON A CLOCK'S NETWORK
# The fall of spi_cs_n is a clock at its pad, so the MISO enable gate behind
# it counts as clock network, which repair leaves alone, and at its smallest
# drive it fed the MISO pad with a 2.8 ns slew at the slow corner. An output
# pad whose input carries a clock gets a buffer sized for the pad.
set pad_buffers 0
foreach pad [get_cells -quiet -filter "ref_name =~ sg13g2_IOPadOut*"] {
  set pin [get_pins [get_full_name $pad]/c2p]
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] \
    -buffer_name pad_buffer -net_name pad_drive
  incr pad_buffers
}
puts "Output pads on a clock's network given a buffer: $pad_buffers"

# The tree as built, before balancing and repair
write_db $::env(RESULTS_DIR)/4_0_tree.odb
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clocks 6

puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# HOLD IN EVERY MODE
# The scan inputs meet the tree late and the BIST ports of the macros are
# reached by other paths than in functional use, so hold is repaired once
# more with shift and BIST mode timed beside the functional mode.
source [file join [file dirname [info script]] modes.tcl]
read_test_modes
estimate_parasitics -placement
balance_scan_legs shift scan_clk {u_core.u_clock_reset.u_tag_clock_mux.u_cell u_core.u_clock_reset.u_spi_clock_mux.u_cell}
estimate_parasitics -placement

puts "Before hold repair in every mode"
report_mode_slack
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_mode_slack
report_tns -digits 3
report_clock_skew

# The stage writes the constraints of the mode of commands.
set_mode func

# SPREAD OF THE BUILT TREE
source [file join [file dirname [info script]] clock_check.tcl]
clock_spread_check "the clock tree"
