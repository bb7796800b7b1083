# MODE
# Outside test the board ties test_mode, scan_en and scan_in low, so the
# clock muxes pass the functional clocks and every clock gate follows its
# enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# The BIST run flag is left free, so its rise at the start of a memory test
# and its fall at the end are timed to every load, like any register.

# The timer's search for clocks does not follow constants, so the deselected
# test clock inputs of the three test clock muxes are cut as well.
set_disable_timing -from A1 -to X [get_cells {*u_clock_reset?u_tag_clock_mux?u_cell *u_clock_reset?u_spi_clock_mux?u_cell *u_spi_slave?u_armed_clock_mux?u_cell}]

# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name tag_clk -period 10.0 [get_ports tag_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# The frame armed flag is clocked by the fall of spi_cs_n, because spi_sck is
# stopped between frames, so the select pin is a clock as well as data against
# spi_sck. The host lowers it at least one spi_sck period ahead of the first
# rising edge of a frame. The select's period of two spi_sck periods puts its
# fall at 80 ns and its rise at 40 ns, each one spi_sck period before a rise of
# spi_sck, so both are timed against the next spi_sck edge 40 ns later.
create_clock -name spi_select -period 80.0 -waveform {40.0 80.0} [get_ports spi_cs_n]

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
# Data changes between 1.0 and 4.5 ns after each forwarded clock edge at the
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

# SELECT TO MISO
# The first status bit is driven from the fall of spi_cs_n, through the MISO
# enable and through the armed flag's clock and output. The host samples it on
# the first rising edge of spi_sck, at least 40 ns after the fall, which leaves
# 24 ns to MISO valid. Both paths start at the fall of the select clock and end
# at the output delay of spi_miso, one spi_sck period later, so the timer holds
# each to those 24 ns. The bench holds its host to the 40 ns lead with an
# assertion. The rise of the select, which turns MISO off, is held to the same.

# The select's input delay against spi_sck gives no edge on which the host
# samples MISO, so the select's own path to the pin is timed from its clock.
set_false_path -setup -from [get_clocks spi_sck] -through [get_pins u_pad_spi_cs_n/p2c] -to [get_ports spi_miso]

# The select falls only while spi_sck is stopped, at least 40 ns before the
# first rising edge of a frame and at least 10 ns after it rose, which follows
# the last edge of the frame before, so no spi_sck edge races the fall. Its
# rise only resets the frame logic, which needs no hold.
set_false_path -hold -from [get_clocks spi_select] -to [get_clocks spi_sck]

# RESET
# rst_n is asynchronous to every clock. It clears the reset synchronizers and
# the SPI frame logic directly, so its delay from the pad is bounded instead
# of timed against a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# STATUS OUTPUTS
# The host samples lock and irq asynchronously, so no clock edge outside the
# chip times them. Each pin is driven by a register with no logic after it, so
# a level keeps its whole width through any fixed delay, and only the delay from
# the register to the pin is bounded, at the 8 ns that the interface states.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {*u_regs?lock$* *u_regs?irq$*}] -to [get_ports {lock irq}]
set_false_path -hold -to [get_ports {lock irq}]

# The scan outputs are held low outside test mode and are timed in shift mode
# only, against the tester's strobe.

# TAG TO CORE CROSSINGS
# The FIFO write pointer and the overflow count cross in Gray code into
# two-flop synchronizers. The bound keeps the skew between their bits under
# one core cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tag_clk] -to [get_cells {*u_tag_rx?u_write_gray_sync?stage1* *u_tag_rx?u_overflow_sync?stage1*}]
set_false_path -hold -from [get_clocks tag_clk] -to [get_cells {*u_tag_rx?u_write_gray_sync?stage1* *u_tag_rx?u_overflow_sync?stage1*}]

# A FIFO entry is written on the tag edge that moves the write pointer, and
# the core reads it only after the pointer has passed its synchronizer and two
# more registers, three core cycles at least. The bound keeps the entry ahead
# of the pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_tag_rx?g_entry*entry_data*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_tag_rx?g_entry*entry_data*] -to [get_clocks core_clk]

# A tag domain reset raises the flush request of the FIFO read side through
# its own reset synchronizer on the core clock, and clears the read side's
# flushed flag, which only a flush sets again.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tag_clk] -to [get_cells {*u_tag_rx?u_read_reset?stage* *u_tag_rx?read_clean*}]
set_false_path -hold -from [get_clocks tag_clk] -to [get_cells {*u_tag_rx?u_read_reset?stage* *u_tag_rx?read_clean*}]

# CORE TO TAG CROSSINGS
# The FIFO read pointer crosses in Gray code into a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_tag_rx?u_read_gray_sync?stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_tag_rx?u_read_gray_sync?stage1*]

# The core reset, the soft reset commands and the FIFO read side's flushed
# flag assert the tag domain resets asynchronously. Their release
# passes the synchronizers on the tag clock.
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
# Its path to spi_miso is timed from the select clock above.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_spi_slave?armed*] -to [all_registers -clock spi_sck]
set_false_path -hold -from [get_cells *u_spi_slave?armed*] -to [all_registers -clock spi_sck]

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
