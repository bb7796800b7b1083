ECO of release 1.4
==================

Release 1.4 is revision 2 of the chip: the G2_DROPPED interrupt flag (bit 9
of IRQ_FLAGS and IRQ_ENABLE) and ID 0x4741_4C02, made as a functional ECO on
the routed database of release 1.3. The frozen flow still rebuilds release
1.3 (``make release-1-3-sums`` compares the final DEF and netlist with
``runs/release_1_3/final.sha256``), and the ECO works on a copy of that
database in a flow variant of its own.

The patch
---------

``eco/galah_eco1.patch`` changes four RTL files (``galah_pkg``,
``g2_scanner``, ``galah_core``, ``regs``), the reference model and its tests,
the bench and the receiver's extra bench; make applies it to a copy under
``build/eco1/src``. Each scanner gives a drop event in the cycle in which its
DROPPED counter adds a cut-off job, read from the job state and not from the
counter, and the register file ORs the eight events into bit 9 of its flags.
Two registers are new: ``flags[9]`` behind the status group's gate and
``irq_enable[9]`` behind the configuration gate.

Finding the change
------------------

The revised RTL is synthesized with the frozen script. Its netlist is then
compared with the routed database's own netlist, endpoint by endpoint
(``flow/eco_cones.py``), by simulating both on the same leaf values at five
densities. Seven endpoints changed, besides the two new registers' clock and
reset pins::

    u_core.u_regs.u_status_gate.u_cell/GATE
    u_core.u_regs.access_result[0]$_DFFE_PN0P_/D    (ID bit 0)
    u_core.u_regs.access_result[1]$_DFFE_PN0P_/D    (ID bit 1)
    u_core.u_regs.access_result[9]$_DFFE_PN0P_/D
    u_core.u_regs.irq_enable[9]$_DFFE_PN0P_/D
    u_core.u_regs.flags[9]$_DFF_PN0_/D
    u_core.u_regs.irq$_DFF_PN0_/D

Their cones are copied from the revised netlist, down to registers or to a
net of the database that carries the same function. Two ways of matching
those nets failed and were caught by the equivalence check of the patched
layout (``make eco-equivalence``):

- By name. The routed database keeps synthesis's net names, but repair had
  put an inverter pair on ``_04141_``, so the net named ``_04142_`` carried
  the complement of its synthesized function; ``irq_enable[9]`` loaded on
  every cycle with address 0x0004 (NOT-EQUIVALENT, a witness with
  ``access_start`` = 0).
- By simulation alone. The two syntheses fill the RTL's don't-care cases of
  the register decode differently, so a net that agreed with the revised one
  on every drawn pattern still differed, and the status gate's enable was
  refused.

A net of the database is now taken only where both cones read the same
leaves and agree on every combination of them: exhaustively up to 14 leaves,
and above that by an SMT miter that z3 must find unsatisfiable. The patched
layout then proves EQUIVALENT to the revised synthesis with ``scan_en`` held
low, and a copy with one exclusive OR among the ECO's cells inverted is
refused. The copy is 237 gates, with 63 nets of the database reused; 100
gates that fed only the old cones were swept.

Placement, scan and clock
-------------------------

Every start cell is locked while the new cells are legalized. The copied
cells are placed by relaxation to the mean of the pins that they connect to,
a net of the database counting with its pin nearest to the cell, and each
input is then moved to the copy of its net, through the repair buffers, that
runs nearest (45 inputs). Placed at the centroid of all their pins, as a
first run did, the read-multiplexer copies spread across the north strip:
-4.37 ns at ``access_result[0]`` after repair.

The two registers stand by a register of their own group and hang on the
clock leaf of that group with the fewest sinks (``clknet_leaf_7__00792_``,
``clknet_leaf_27__00691_``), below the fanout limit of 8. They join chains 2
and 3, which had 2,126 flops, so all four chains now have 2,127.

Routing and repair
------------------

The first complete run routed the change, then repaired it on the extraction
and routed again. Each detailed route moved clock wires aside: 19 clock nets
in the first and 28 in the second, among them the branch to scanner 7's
dropped counter, which came 33 ps later. The flow's spread check stopped the
ECO at 0.305 ns against the 0.300 ns bound. Routing every lengthened clock
net again on its own gave 0.309 ns. The stage now repairs the new cones on
global routes before their one detailed route, so the repair on the
extraction changes little.

The first sign-off run of the ECO level then failed its frozen check: the
repair had resized and moved 168 start cells and removed 38. Every start
cell is now held (do-not-touch) while a repair runs, so that the repair
sizes and buffers only the ECO's cells, and locked while they are
legalized. The read multiplexer's buffers go in behind start cells whose
size stays. Figures of the flow's own extraction on the final ECO:

==============================  ==========  ==========  ==========
figure (flow's extraction)      release     after the   after the
                                1.3         change      repair
==============================  ==========  ==========  ==========
setup, slow corner              +0.096 ns   -0.087 ns   +0.297 ns
hold, fast corner               +0.091 ns   +0.091 ns   +0.091 ns
core_clk spread, slow and fast  0.256,      0.254,      0.254,
                                0.107 ns    0.108 ns    0.108 ns
limits missed (slew, cap, fan)  0, 0, 0     0, 2, 0     0, 0, 0
==============================  ==========  ==========  ==========

The read multiplexer: the worst path of release 1.3 ran from
``access_address[0]`` through ``_57770_`` (a21oi_2, 297 fF, 1.93 ns slew) to
``access_result[4]``. Every data net of the multiplexer's cone that keeps a
slew of 0.9 ns or more at the slow corner gets a buffer by its driver: 46 on
global routes and 128 on the extraction. The worst setup end is now the
status gate's enable, the path from the scanners' drop counts in the hub to
the register file, at +0.297 ns on the flow's extraction.

The frozen check
----------------

The sign-off command's frozen check on the ECO's final layout against
release 1.3's final DEF (run ``release_1_4``)::

    PASS  frozen       11 of 11 items passed
    figures: cells_added 714, cells_removed 100, cells_resized 0, cells_moved 3, nets_rerouted 1757

It keeps ports, pins, pin order, outline, placement and clock tree, and the
wires and vias of TopMetal1, TopVia1, TopMetal2 and TopVia2. Its exceptions
are the two new registers (new sinks of their groups' clock leaves), the 100
gates that the ECO swept, and three start cells that the legalizer slid by
0.5 to 2.4 um along their rows beside new cells in scanner 6's corner of the
hub (``_62459_``, ``_62990_`` and scanner 6's ``drop_count[1]``). The cells
added are the 237 copied gates, the 2 registers, 174 read-multiplexer
buffers, 140 hold buffers and 161 repair buffers. ``change.txt`` is the
functional stage's change record with the added and swept cells and the 834
nets whose wires it took up.

Two of the bounds set for the ECO before its first run are missed and stand
in ``tb/pending``: cells added (714 against 600) and start cells moved (3
against 0). Which step moves these three is not yet found. ``_62459_`` moved in
the functional stage and ``_62990_`` in the repair on the extraction; in both
stages start cells are held while the repair sizes cells and locked while the
legalizer runs, but not while buffers are inserted on the read multiplexer's
nets, which is the likeliest cause.

Before and after
----------------

Sign-off command, slack in ns, and our checks, on the release 1.3 and
release 1.4 layouts of run ``release_1_4``:

===============================  ================  ================
figure                           release 1.3       release 1.4
===============================  ================  ================
setup func slow, typ, fast       +0.096, +3.404,   +0.297, +3.421,
                                 +4.530            +4.531
hold func slow, typ, fast        +0.209, +0.137,   +0.208, +0.136,
                                 +0.091            +0.091
setup shift slow, typ, fast      +18.550,          +18.533,
                                 +22.687, +24.951  +22.679, +24.947
hold shift slow, typ, fast       +0.270, +0.193,   +0.279, +0.186,
                                 +0.106            +0.105
core_clk spread slow, typ, fast  0.257, 0.147,     0.254, 0.151,
                                 0.125 ns          0.123 ns
idle, partial (of full load)     14.4%, 30.0%      14.3%, 30.0%
full load, whole chip            40.21 mW          40.26 mW
placed cells, utilization        53,724, 52.6%     54,338, 52.9%
===============================  ================  ================

The bist mode's figures equal func's at each corner.
