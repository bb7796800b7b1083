Idle and partial-load power by design
=====================================

The first whole sign-off (run ``first_signoff``, layout ``bank_gates``) gave
idle standard-cell power 33.7% of full load against 15%, and partial-load core
power 41.0% against 40%. The split by unit (run ``power_idle``) showed that
every unit gate but BIST's pulsed in every idle cycle, and that 179 registers
of the register file ran on the ungated root clock.

All figures below are the sign-off command's power check at the typical
corner with parasitics extracted from the routed layout, on the bench's
workloads from 33.3 to 63.3 us (3,450 core cycles), read by ``make
power-ratios`` and split by ``make power-breakdown``.

Changes
-------

First change (layout ``power_gating``, RTL 95c88e3):

- Unit gates open only for work in flight: separate gates for the loop,
  resampler, occupancy builder and history, one for each scanner and bank, all
  enabled by valid bits and command pulses at the unit's input and inside it,
  never by an armed acquisition (specification, section "Clock gating",
  reviewed as cases GR-1 to GR-8 in *Galah-COR design review*).
- The register file's groups (handshake, soft resets, access result,
  control, enables, status) are clocked only when one of their registers
  changes.
- Counters that step every cycle clock only their low four bits.
- The converter holds its time lines between tags (*Galah-COR ports and
  registers*, "Tag port"), and the bench's converter follows it.

Second change (layout ``rtl_freeze``, RTL eb75361): empty pulses wait for a
whole bin-0 step of 255 during an acquisition, so the pattern bank no longer
takes an update each sync interval in idle.

The layout ``rtl_freeze`` also has the outline fixed at the freeze (die
2,970 by 2,450 um).

Results
-------

==============================  ==========  ============  ==========
Figure                          bank_gates  power_gating  rtl_freeze
==============================  ==========  ============  ==========
full load, cells (mW)           33.995      31.533        30.452
full load, total (mW)           47.327      44.350        42.423
idle, cells (mW)                11.465      7.590         6.868
partial load, core (mW)         19.165      15.824        14.677
idle cells against full load    33.7%       24.1%         22.6%
partial core against full load  41.0%       35.7%         34.7%
==============================  ==========  ============  ==========

Partial load now meets its limit. Idle does not.

Idle standard-cell power by unit on ``rtl_freeze`` (mW):

==============  ==========  ===========  =========  =====  =====
Unit            clock tree  clock gates  registers  logic  total
==============  ==========  ===========  =========  =====  =====
tag receiver    0.471       0.031        0.753      0.102  1.357
DPLL            0.511       0.021        0.878      0.333  1.743
resampler       0.703       0.055        1.309      0.035  2.101
occupancy       0.165       0.037        0.139      0.074  0.415
clock trunk     0.828       0           0          0      0.828
all others      0.182       0.080        0.127      0.034  0.424
total           2.859       0.225        3.206      0.578  6.868
==============  ==========  ===========  =========  =====  =====

The history, the scanners, the g2 banks and the pattern bank now draw under
0.1 mW together in idle, against 1.66 mW on ``bank_gates``.

Macro enables in ``load_partial`` on ``rtl_freeze`` (cycles of 3,450 with the
enable high; the clock pulses equal the enables):

============  =====  =====  =====  =====  =======
Macro         A_MEN  B_MEN  A_CLK  B_CLK  macro mW
============  =====  =====  =====  =====  =======
bank 0        1501   1501   1501   1501   0.765
bank 1        1597   1597   1597   1597   0.918
banks 2 to 7  0      0      0      0      0
pattern       434    434    434    434    0.022
============  =====  =====  =====  =====  =======

Why idle still misses
---------------------

What remains in idle is the loop's own path. At 76 MHz and P = 4 a sync
arrives every 6.05 core cycles, and each one passes the tag receiver, the
loop's five stages and the resampler's fifteen, whose sub-gates pulse on
16.5% of cycles in idle as at full load. The loop, the resampler and the tag
receiver take 5.2 mW of the 6.87 mW, and the ungated trunk from the clock pad
to the unit gates 0.83 mW. The limit needs idle cells at 4.57 mW.

The resampler places every tag, syncs included, by its own time on the grid
(design review DR-1), so its divider runs once a sync in idle. Taking syncs
out of the divider would mean placing them from the loop's own arithmetic
with the same result in every case the divider covers (lost syncs, lost grid,
early and late syncs), which is a change of the specification and the
reference model, not of the gating. It was not attempted.

Not checked here: the power of the BIST and shift modes, and glitch power
(the activity comes from a run without cell delays).
