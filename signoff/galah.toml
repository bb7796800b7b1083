include = "signoff/galah.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/galah/base"
workload = "load_full"   # -D workload=load_idle or load_partial for the power ratios

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PLATFORM
# The layout is built from the flow's platform views, pad cells and the bond
# pads on their outer edges included.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/galah_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galah_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/galah_bist.sdc"]

# CLOCKS
# The SPI frame armed flag is clocked by the fall of spi_cs_n, once a frame.
# The select clock's period is two spi_sck periods, so that each of its edges
# comes one spi_sck period ahead of a rising edge of spi_sck.
[[timing.clock]]
name = "spi_select"
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

# PORTS
# lock and irq are levels that the host samples asynchronously, bounded from
# their registers to the pins instead of timed against a clock. The scan
# outputs are held low outside test mode, and the tester drives and strobes
# every data pin in shift mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# OUTPUT PADS
# Every output drives a 10 pF board load, which is within the pads' delay
# tables but over their Liberty capacitance limit.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_lock/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "board load of 10 pF on every output, inside the tables of the 16 mA pads"

# CROSSINGS
# The SPI frame armed flag takes rst_n at its clear on purpose: a frame cut by
# rst_n is ignored to its end. The flag qualifies the frame reset and is no
# synchronizer stage, so this entry comes ahead of the reset scheme.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_spi_slave.armed*"]
modes = ["func", "bist"]
reason = "rst_n clears the SPI frame armed flag directly, so the rest of a frame cut by rst_n is ignored; the flag is set only by the fall of spi_cs_n, which the specification holds at least 5 ns after rst_n rises, and the bench pulses rst_n mid-frame"

# The SPI frame logic is held in reset while rst_n is low, the select is high
# or the frame is not armed. rst_n clears the armed flag, so after rst_n the
# frame leaves reset only with the next fall of spi_cs_n, which is timed.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_spi_slave.bit_index*", "*u_spi_slave.frame_read*", "*u_spi_slave.frame_write*", "*u_spi_slave.miso_inverted*", "*u_spi_slave.phase*", "*u_spi_slave.shift_in*", "*u_spi_slave.shift_out*", "*u_spi_slave.u_status_sync.*", "*u_spi_slave.word_address*"]
modes = ["func", "bist"]
reason = "the SPI frame logic resets asynchronously with no release synchronizer, because spi_sck runs only inside frames; rst_n clears the frame-armed flag, so the frame leaves reset only at the next fall of spi_cs_n, ahead of the first spi_sck edge, and the select's recovery to that edge is timed within its 18 ns input budget (design review DR-2)"

# The fall of spi_cs_n is a clock edge of its own (spi_select), which releases
# the SPI frame logic one spi_sck period ahead of the frame's first edge.
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func", "bist"]
reason = "the select releases the SPI frame reset as it falls and asserts it as it rises, both while spi_sck is stopped; the host lowers it at least 40 ns ahead of the first rising edge of spi_sck, and the release is timed as recovery from the select clock's fall one spi_sck period ahead of that edge, as well as within the select's 18 ns input budget"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the rst_n pad is asynchronous and released through one synchronizer per domain"

# The FIFO read side's flushed flag takes the tag reset at its clear and holds
# the FIFO write side's reset synchronizer while it is low. It is a flag and no
# synchronizer stage, so this entry comes ahead of the reset scheme.
[[crossing]]
scheme = "other"
from = ["*u_clock_reset.u_tag_reset_sync.stage2"]
to = ["*u_tag_rx.read_clean*"]
reason = "every tag domain reset clears the read side's flushed flag directly, and only a core edge of the read side's flush sets it again, which with the core clock running is the first edge after the clear has ended; the flag drives nothing but its own input and the asynchronous input of the FIFO write side's reset synchronizer, so a set that meets a core edge only delays the write side's release by a cycle, which the interface allows for"

[[crossing]]
scheme = "reset"
from = ["*u_clock_reset.u_receiver_reset_sync.stage2", "*u_clock_reset.u_tag_reset_sync.stage2", "*u_regs.soft_tag_reset", "*u_tag_rx.read_clean*"]
reason = "a reset of either domain, and the soft tag reset, assert the FIFO's write side reset and the read side's flush request asynchronously, and the read side holds the write side in reset until it has flushed; each is released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["*u_spi_slave.armed*"]
reason = "the SPI frame armed flag rises only as spi_cs_n falls, ahead of the first spi_sck edge of the frame, and falls only with rst_n, which resets the frame logic directly"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tag_rx.write_gray[*", "*u_tag_rx.read_gray[*", "*u_tag_rx.overflow_gray[*"]
reason = "FIFO pointers and the overflow count cross in Gray code"

[[crossing]]
scheme = "qualified"
from = ["*u_tag_rx.g_entry[*"]
gated_by = ["*u_tag_rx.write_gray[*"]
reason = "FIFO entries are read only after the write pointer that covers them has been synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave.request$*", "*u_regs.acknowledge$*"]
reason = "SPI access request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["*u_spi_slave.request_*"]
gated_by = ["*u_spi_slave.request$*"]
reason = "command, address and write data are held from the request toggle until its acknowledge"

[[crossing]]
scheme = "other"
from = ["*u_regs.response_data*"]
reason = "read data is held from the acknowledge toggle until the next request; the SPI side loads it by frame position, eight bit times after the request, and an assertion in the SPI slave checks that the acknowledge has arrived by then"

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs.core_ready*", "*u_regs.drained*", "*u_regs.lock$*", "*u_regs.irq$*", "*u_mbist_ctrl.bist_run*"]
reason = "live status bits sampled into the SPI status byte; the BIST busy bit is the BIST run flag"

# STRUCTURE
# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are inserted and stitched after placement"

# POWER
# The bench prints the bounds of its loaded window, which leaves the set-up
# and the readout over SPI out of the figure.
[power]
workload = "+test=$workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# EXTRA BENCHES
# The tag receiver's status group clocks only until it settles; this bench
# reads the FIFO high-water mark across a START with the FIFO empty. Its other
# runs count beats across a soft tag reset in traffic, and across BIST runs
# that stop the read side, with and without a soft tag reset inside.
[[extra_bench]]
top = "receiver_tb"
files = ["tests/receiver_tb.sv"]
plusargs = ["+test=status", "+test=tag_reset", "+test=bist_flush"]

# Design review case R1: BIST starts in the cycle in which the receiver's
# output register loads a sync, and the loop must take that sync once. Each
# run sweeps the SPI write across one core cycle from its own start.
[[extra_bench]]
top = "bist_sync_tb"
files = ["tests/bist_sync_tb.sv"]
plusargs = ["+first_ns=-8", "+first_ns=-4"]

# DECKS
# The foundry runs the kit's whole deck, so the extra rules run in every
# whole sign-off run. On this die they take 80 to 95 minutes of DRC on one
# core, hence the patience above.
[decks]
extra_rules = true
