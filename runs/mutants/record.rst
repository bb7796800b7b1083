Mutation check of the bench
===========================

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic. The first draw on a passing bench caught 20 of 30
(bar 26). We sharpened the bench where mutants survived: memory window writes
that must not be refused, FIFO_HIGH_WATER after traffic, a fifteen-interval
sync gap at P = 64 with tags across the divider's range and PERIOD read after
it, tags at both edges of the placement range, every g2 bank read after an
exact run, the tag port on core_clk in test mode, and BIST passing after runs
cut by rst_n.

=====================  ==================  ==================
Draw                   before              after
=====================  ==================  ==================
default, all modules   20 of 30            27 of 30 (bar 26)
default, control       16 of 20            18 of 20 (bar 14)
seed 2, all modules    21 of 30            25 of 30
seed 2, control        16 of 20            17 of 20
=====================  ==================  ==================

The default draw is the one continuous integration judges, and it passes.
The second draw (``--seed 2``) misses the bar by one; we list that here as a
weakness of the bench rather than hide it.

Survivors of the default draw, which we read as changing no output that the
specification lets a test observe (by reading the RTL, not by proof):

- ``sync_bits`` first stage of the write Gray pointer never reset: it is
  clocked with a pointer that is already reset, and the second stage is held
  in reset until after the first edge.
- ``reset_sync`` second stage of the FIFO read-side reset never reset: the
  read side runs at most one extra edge while the write side is empty.
- ``spi_slave`` request toggle never reset: after rst_n this causes one read
  of address 0 (the ID), which has no side effect.
- ``dpll`` tracking update stuck at 1: it differs only on a loop edge with no
  sync in flight, which only a PRESCALE change gives, and is overwritten first.
- ``mbist_collar`` hold-clocks stuck at 1 in bank 7: it keeps the macro port
  clocks running with every enable low, which changes power only.

Survivors of the second draw with no check yet: occupancy's empty-run close,
regs' drain-done condition, bank 1's BIST compare enable (the bench plants
faults only in bank 5 and the pattern macro), and the count bank's stage D
read flag; four more that very likely change no port.

Draw on the RTL of release 1.2
------------------------------

The RTL changes of release 1.2 (the place and timeout gates) move the draw.
Continuous integration on commit f56d243 passes both items and leaves six
survivors, none in the changed logic; release 1.1's RTL (commit d47d7e3) left
five, the same but for ``good_count``. Our reading, from the RTL and not by
proof:

- ``output_hold`` test mode stuck at 1 at scan output 0: in the RTL the held
  data input is a constant 0 (the chains exist only in the netlist), so no
  RTL bench can see it. The scan shift simulation on the final netlist
  covers the hold cells.
- ``dpll`` ``stage3_stale`` never reset and ``good_count`` never reset: each
  is written before it is read (the stale bit with every entry of stage 3,
  the count on the phase or period set that precedes tracking).
- ``regs`` bit 12 of scanner 1's retired count stuck at 0 in the counters'
  full test: it shows only once that counter has reached 2^32 - 1, beyond
  any bench run.
- ``dpll`` tracking update stuck at 1, and ``mbist_collar`` hold-clocks stuck
  at 1 in bank 7: as read above for the earlier draw.
