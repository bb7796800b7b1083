# MODE
# Outside test the board ties test_mode, scan_en and scan_in low, so the
# clock muxes pass the functional clocks and every clock gate follows its
# enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The BIST run flag is low outside a memory test. It is held at the output
# of its register in the sequencer, and the collars' BIST_EN registers are
# left free.
set_case_analysis 0 [get_pins *u_mbist_ctrl?bist_run?*/Q]

# The timer's search for clocks does not follow constants, so the deselected
# test clock inputs of the three test clock muxes are cut as well.
set_disable_timing -from A1 -to X [get_cells {*u_clock_reset?u_tag_clock_mux?u_cell *u_clock_reset?u_spi_clock_mux?u_cell *u_spi_slave?u_armed_clock_mux?u_cell}]

# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name tag_clk -period 10.0 [get_ports tag_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# The frame armed flag is clocked by the fall of spi_cs_n, because spi_sck is
# stopped between frames. This clock on its clock pin times it. The select pin
# itself stays data against spi_sck.
create_clock -name spi_select -period 40.0 [get_pins -of_objects [get_cells *u_spi_slave?armed*] -filter "is_register_clock == 1"]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow reads this file again after the tree is built, with
# clock_tree_built set, and sign-off reads it the same way.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TAG PORT
# Data is valid from 1.0 to 4.5 ns after each forwarded clock edge at the
# pins and is captured on the next rising edge.
set_input_delay -clock tag_clk -max 4.5 [get_ports tag_data*]
set_input_delay -clock tag_clk -min 1.0 [get_ports tag_data*]

# SPI
# MOSI and select are sampled on the rising edge of spi_sck. MISO is launched
# on a rising edge and the host samples it one full clock later.
set_input_delay -clock spi_sck -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# The first status bit is driven from the fall of spi_cs_n, and the host
# lowers the select at least one spi_sck period before the first rising edge,
# on which it samples that bit. The select's input delay counts from an
# spi_sck edge, so its path to spi_miso has two periods; the bench holds its
# host to the lead with an assertion.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# RESET
# rst_n is asynchronous to every clock. It clears the reset synchronizers and
# the SPI frame logic directly, so its delay from the pad is bounded instead
# of timed against a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# STATUS OUTPUTS
# The host samples lock and irq asynchronously, so no edge of its own exists to
# time them against. They are held to settle at the pins within one core
# cycle of the clock's edge at the pad, which keeps every level change whole
# before the next one. The scan outputs are held low outside test mode and are
# timed in shift mode only, against the tester's strobe.
set_output_delay -clock core_clk -max 0.0 [get_ports {lock irq}]
set_output_delay -clock core_clk -min 0.0 [get_ports {lock irq}]

# TAG TO CORE CROSSINGS
# The FIFO write pointer and the overflow count cross in Gray code into
# two-flop synchronizers. The bound keeps the skew between their bits under
# one core cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tag_clk] -to [get_cells {*u_tag_rx?u_write_gray_sync?stage1* *u_tag_rx?u_overflow_sync?stage1*}]
set_false_path -hold -from [get_clocks tag_clk] -to [get_cells {*u_tag_rx?u_write_gray_sync?stage1* *u_tag_rx?u_overflow_sync?stage1*}]

# FIFO entries are written one tag clock before the write pointer moves and
# are read only after the pointer has passed the synchronizer, so they are
# stable when the core reads them. The bound keeps them ahead of the pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_tag_rx?g_entry*entry_data*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_tag_rx?g_entry*entry_data*] -to [get_clocks core_clk]

# A tag domain reset also clears the read side of the FIFO through its own
# reset synchronizer on the core clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tag_clk] -to [get_cells *u_tag_rx?u_read_reset?stage*]
set_false_path -hold -from [get_clocks tag_clk] -to [get_cells *u_tag_rx?u_read_reset?stage*]

# CORE TO TAG CROSSINGS
# The FIFO read pointer crosses in Gray code into a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_tag_rx?u_read_gray_sync?stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_tag_rx?u_read_gray_sync?stage1*]

# The core reset and the soft reset commands assert the tag domain resets
# asynchronously. Their release passes the synchronizers on the tag clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {*u_tag_reset_sync?stage* *u_tag_rx?u_write_reset?stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {*u_tag_reset_sync?stage* *u_tag_rx?u_write_reset?stage*}]

# SPI TO CORE CROSSINGS
# Each access is announced by a toggle into a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_cells *u_regs?u_request_sync?stage1*]
set_false_path -hold -from [get_clocks spi_sck] -to [get_cells *u_regs?u_request_sync?stage1*]

# Command, address and write data are held from the toggle until the next
# acknowledge, and the core takes them only after the toggle has passed its
# synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_spi_slave?request_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_spi_slave?request_*] -to [get_clocks core_clk]

# SELECT TO SPI CROSSING
# The armed flag rises as spi_cs_n falls, ahead of the first spi_sck edge of
# the frame, and falls only with rst_n, which resets the frame logic directly.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_spi_slave?armed*] -to [get_clocks spi_sck]
set_false_path -hold -from [get_cells *u_spi_slave?armed*] -to [get_clocks spi_sck]

# The flag turns the MISO driver on only together with the fall of the select,
# and off only together with rst_n, so it never starts a change at the pin
# itself; the select's own path to the pin is timed.
set_false_path -from [get_cells *u_spi_slave?armed*] -to [get_ports spi_miso]

# CORE TO SPI CROSSINGS
# The acknowledge toggle and the five live status bits enter two-flop
# synchronizers in the SPI domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {*u_spi_slave?u_acknowledge_sync?stage1* *u_spi_slave?u_status_sync?stage1*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {*u_spi_slave?u_acknowledge_sync?stage1* *u_spi_slave?u_status_sync?stage1*}]

# Read data is held from the acknowledge until the next request, and the SPI
# side loads it only after the dummy byte or the previous word, at least
# 320 ns after the request at 25 MHz.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_regs?response_data*] -to [get_clocks spi_sck]
set_false_path -hold -from [get_cells *u_regs?response_data*] -to [get_clocks spi_sck]

# SCAN CHAIN DOMAIN CHANGES
# The first chain runs through the SPI flops, then the tag flops, then the core
# flops, with the armed flag among the core ones. Scan data moves only in shift
# mode, where the one scan clock drives all three domains, so in this mode the
# joins between domains carry nothing and are bounded like the crossings above
# instead of being timed between unrelated clocks.
set tag_scan_data [get_pins -of_objects [all_registers -clock tag_clk] -filter "name == SCD"]
set core_scan_data [get_pins -of_objects [all_registers -clock core_clk] -filter "name == SCD"]
set armed_scan_data [get_pins -of_objects [get_cells *u_spi_slave?armed*] -filter "name == SCD"]

# Last SPI flop to the first tag flop
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to $tag_scan_data
set_false_path -hold -from [get_clocks spi_sck] -to $tag_scan_data

# Last tag flop to the first core flop, and the armed flag to the core flop after it
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {tag_clk spi_select}] -to $core_scan_data
set_false_path -hold -from [get_clocks {tag_clk spi_select}] -to $core_scan_data

# Core flop ahead of the armed flag
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $armed_scan_data
set_false_path -hold -from [get_clocks core_clk] -to $armed_scan_data
