# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# IO ROWS
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name galah_io_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name galah_corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site galah_io_site -vertical_site galah_io_site \
  -corner_site galah_corner_site -offset $io_offset

# Pads of a stretch are spread evenly over it, on whole microns, from its start
# (west or south end) to its end. place_pad takes the pad's lower edge.
proc place_stretch {row start end names} {
  set pitch [expr {double($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set center [expr {$start + ($index + 0.5) * $pitch}]
    place_pad -row $row -location [expr {round($center - $width / 2.0)}] $name
    incr index
  }
}

# Stretch ends in die coordinates. The pad rows run between the corner cells,
# and the sites beside the reserved core corner take only I/O supplies.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $::env(RESERVED_CORNER) corner_width corner_height
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end_x [expr {[ord::dbu_to_microns [$die xMax]] - $row_start}]
set row_end_y [expr {[ord::dbu_to_microns [$die yMax]] - $row_start}]
set corner_x [expr {round([ord::dbu_to_microns [$core xMin]] + $corner_width)}]
set corner_y [expr {round([ord::dbu_to_microns [$core yMin]] + $corner_height)}]

# NORTH: tag port, two supply pairs in each half
place_stretch IO_NORTH $row_start $row_end_x {
  u_pad_tag_clk
  u_pad_tag_data_11 u_pad_tag_data_12 u_pad_tag_data_13 u_pad_tag_data_14 u_pad_tag_data_15
  u_pad_vdd_0 u_pad_vss_0
  u_pad_tag_data_16 u_pad_tag_data_17 u_pad_tag_data_18 u_pad_tag_data_19 u_pad_tag_data_20
  u_pad_tag_data_21 u_pad_tag_data_22 u_pad_tag_data_23 u_pad_tag_data_24 u_pad_tag_data_25
  u_pad_vdd_1 u_pad_vss_1
  u_pad_tag_data_26 u_pad_tag_data_27 u_pad_tag_data_28 u_pad_tag_data_29 u_pad_tag_data_30
  u_pad_tag_data_31
}

# WEST: I/O supplies beside the reserved corner, then the I/O supply pair beside B0
# and the rest of the tag port
place_stretch IO_WEST $row_start $corner_y {
  u_pad_iovdd_0 u_pad_iovss_0 u_pad_iovdd_1
}
place_stretch IO_WEST $corner_y $row_end_y {
  u_pad_iovss_2 u_pad_iovdd_4
  u_pad_tag_data_0 u_pad_tag_data_1 u_pad_tag_data_2 u_pad_tag_data_3 u_pad_tag_data_4
  u_pad_tag_data_5 u_pad_tag_data_6 u_pad_tag_data_7 u_pad_tag_data_8 u_pad_tag_data_9
  u_pad_tag_data_10
}

# EAST: status, reset, core clock between supply pads at the channel, SPI at the north end
place_stretch IO_EAST $row_start $row_end_y {
  u_pad_iovss_3 u_pad_vdd_2 u_pad_vss_2
  u_pad_irq u_pad_lock
  u_pad_iovdd_5 u_pad_rst_n
  u_pad_vss_3 u_pad_core_clk u_pad_vdd_3
  u_pad_iovss_4
  u_pad_spi_miso u_pad_spi_mosi u_pad_spi_cs_n u_pad_spi_sck
}

# SOUTH: I/O supplies beside the reserved corner, then the test pins facing B6 and B7
place_stretch IO_SOUTH $row_start $corner_x {
  u_pad_iovdd_2 u_pad_iovss_1 u_pad_iovdd_3
}
place_stretch IO_SOUTH $corner_x $row_end_x {
  u_pad_scan_in_0 u_pad_scan_out_0 u_pad_scan_in_1 u_pad_scan_out_1
  u_pad_test_mode u_pad_vdd_4 u_pad_vss_4 u_pad_scan_en
  u_pad_scan_in_2 u_pad_scan_out_2 u_pad_scan_in_3 u_pad_scan_out_3
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# place_bondpad gives each port its one pin, on the bond pad, where the board
# is bonded. No terminal goes on the pad cell's own pin as well, since the
# router's checker refuses a port with two pins.
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]
remove_io_rows
