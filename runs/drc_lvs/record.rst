DRC and LVS on the bank-gates layout
====================================

We ran the sign-off command's decks on the routed layout of the bank-gates
run (``build/pd3``, RTL and flow of 9ee98ff), LVS first and DRC beside it,
each into a folder of its own::

    signoff run signoff/galah.toml --only lvs --out build/signoff-lvs -j 4 -D results=$PWD/build/pd3/results/ihp-sg13g2/galah/base
    signoff run signoff/galah.toml --only drc --out build/signoff-drc -j 3 -D results=$PWD/build/pd3/results/ihp-sg13g2/galah/base

The layout stages were not touched. Every fix below lies in the steps that
turn the routed database into the GDS with seal ring and fill. The GDS was
rebuilt from the same ``6_final.odb`` in copies of ``build/pd3`` with only
those steps, by ``make gds FLOW_THREADS=4`` with ``-o`` on that database
(``build/pd_gds2`` with the ring fixed, ``build/drc_debug/pd_final`` with the
fill as well). The decks ran again on each rebuilt GDS, with ``-D results``
pointing at it.

Seal ring across the core
-------------------------

LVS failed on the same six items as in ``first_signoff``::

    fail macro/RM_IHPSG13_2P_512x32_c2_bm_bist: 6529 faults at the macro's edge:
         a wire touches its inner Metal1 at (2335.49, 1644.56), ...
    fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (1687.44, 682.29)] with VSS
         [ANTENNA_1/VSS (1687.44, 682.29)] with _00751_ [ANTENNA_12/A (2605.20, 2005.29)]
    fail devices: 11 devices or device layers are drawn outside the netlist's
         cells: diffusion or poly over a cell at (2335.70, 195.00), ...

Nothing in ``6_final.gds`` ends at x = 2335.7 um apart from the seal ring.
Its cell spans (0, 0) to (2370, 2970) um on a die of 2970 by 2370 um: it is
turned by a quarter, so its east side runs through the core from the south
pads to the north pads, and its top edge lies 600 um above the die. The
kit's ``sealring.py`` passes its ``width`` argument to the ring's ``w``
parameter, which the ring's own code takes as the Y extent (``l`` is X).
``make gds`` passed the die's width as ``width``.

Every LVS fault follows from that one bar of ring metal, Metal1 to
TopMetal2, 4.2 um wide at x = 2333.6 to 2337.8 um:

- It touches the inner Metal1 of the macros and pads that it crosses (the
  macro-edge faults).
- It crosses every standard-cell row in its path and joins the VDD and VSS
  rails. It also cuts the Metal5 wire of ``_00751_`` from (2212.4, 2005.5)
  to (2426.6, 2005.5) um. The antenna cells are only the first pins named on
  those nets.
- Its Activ and pSD rings lie over the cells that it crosses (the 11 device
  layers outside cells).

DRC showed the same ring from its side. Seal.l (420,773 markers) is all
drawing east of x = 2370 um, outside the ring's boundary. Seal.b_* (1,811
each) is Activ within 4.9 um of the bar. The front-end and metal markers
(Gat.a2, Gat.d, Act.b, Cnt.g1, M1.b, M2.b, V4.a and the rest in the table
below) all lie on the bar, where its shapes overlap cells and wires. AFil.c1,
GFil.d and the MxFil.c and TMxFil.c markers are kit fill against the ring's
own Activ and metal. The fill script saw only the ring's EdgeSeal layer,
so it kept no distance from the rest.

The density misses of AFil.g2 and M1Fil.h, and part of those on Metal2, sit
in the 600 um strip that the turned ring added above the die and in the
east part of the die, which lay outside the ring and got no fill.

Fix
^^^

- ``tools/flow.mk`` passes the die's height as ``width`` and its width as
  ``height``, with a comment on the kit script's naming.
- ``flow/fill_keepout.py`` stops when the ring does not enclose every
  instance of the chip. It now copies every layer of the ring into the
  keep-out layout, so the kit's fill keeps its spacing to the ring's Activ,
  pSD and metals.
- Both GDS scripts raised ``SystemExit`` on a fault, which KLayout ends with
  exit code 0 and no message, so make would have gone on. They now raise an
  error that stops the build. On the old sealed GDS the keep-out step fails
  with ``seal ring (0,0;2370000,2970000) does not enclose the chip
  (70000,70000;2900000,2300000)``.

Metal density
-------------

With the ring in place, DRC left only density::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
         coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

Global Metal2 density was 32.4%. The worst windows were Metal5 at 19.4%
(800, 1200 to 1600, 2000 um) and Metal2 at 20.4% (1200, 1200 to 2000,
2000 um), both over the upper row of banks and the channel below it. In the second window the SRAMs
take 26% of the area, routed Metal2 covers 6.8% and the kit's Metal2 fill
only 3.0%. The kit lays its fill on one fixed grid (3.5 um squares at 5 um,
then 1 um squares at 2.5 um), which rarely fits between routed wires, while
27% of the window is free metal space at least 1 um wide.

Fix
^^^

``flow/fill_merge.py`` now adds a second pass on Metal1 to Metal5 after the
kit's fill. It takes the space at least 0.42 um from every wire and 0.6 um
from the kit's fill, outside the cell keep-outs, cuts it into tiles of 4 um
with 0.6 um lanes, and drops tiles narrower than the fill's minimum width of
1 um. A tile that still breaks width or spacing after the cut is dropped
(2,764 on Metal2, under 1,000 on the other layers). It works in blocks of
460 um, a whole number of tile pitches, and adds about two minutes:

=========  ==============  ==============  ======================
Layer      Kit fill (mm2)  Second pass     Second pass (shapes)
                           (mm2)
=========  ==============  ==============  ======================
Metal1     0.782           0.195           25,449
Metal2     0.992           0.482           76,385
Metal3     0.613           0.386           57,089
Metal4     0.674           0.618           81,788
Metal5     0.867           0.626           88,133
=========  ==============  ==============  ======================

Global Metal2 density rises to 39.3% by that area, under the maximum of 60%.
The kit's density deck (``run_drc.py --density_only``) and the sign-off
command found no density violation on the new GDS, the maximum rules
included.

Results
-------

Marker counts of the sign-off command. The first column is ``build/pd3``'s
own GDS. The second has the ring fixed (``build/signoff-drc2``,
``build/signoff-lvs2``). The third adds the second fill pass and is the GDS
that ``make gds`` now builds (``build/signoff-drc3``, ``build/signoff-lvs3``).

================================  ==============  ============  ============
Rule or item                      Before          Ring fixed    Final
================================  ==============  ============  ============
Seal.l                            420,773         0             0
Seal.b_* (nine layers)            1,811 each      0             0
M1.b, M1.e                        967, 73         0             0
M2.b, M2.e, M3.b                  275, 90, 44     0             0
V3.a, V4.a                        12, 44          0             0
Gat.a1, Gat.a2, Gat.d             56, 231, 159    0             0
Act.b, Cnt.e                      119, 35         0             0
Cnt.g1, CntB.h1                   115, 33         0             0
AFil.c1, GFil.d                   227, 7          0             0
M1Fil.c, M2Fil.c                  4, 4            0             0
M3Fil.c, M4Fil.c, M5Fil.c         6, 6, 6         0             0
TM1Fil.c, TM2Fil.c                280, 280        0             0
Pad.fR_* outside the pad cells    22              0             0
AFil.g2, M1Fil.h                  3, 3            0             0
M2Fil.h                           19              8             0
M3Fil.h, M4Fil.h, M5Fil.h         3, 5, 11        2, 4, 10      0
M2.j (global Metal2)              30.8%           32.4%         pass, 39.3%
DRC markers counted               440,212         25            0
LVS macro-edge faults             7,752           0             0
LVS shorts                        1               0             0
LVS devices outside cells         11              0             0
================================  ==============  ============  ============

Before the fix the ring's boundary spanned 2970 by 2970 um, so the global
density and the windows are taken over a larger area there.

The kit's own seal-ring table (``run_drc.py --table=sealring``, deep mode)
counts the ring's markers differently: 10,032,973 of Seal.l and 6,357 of each
Seal.b rule before, and none after.

On the final GDS, LVS passes every item (121,309 instances, 53,346 nets and
55 ports compared, with no opens, shorts or port faults) and DRC counts no
marker in 591 rules and the density deck::

    pass  deck     ran 591 KLayout rules, density; markers in .../signoff-drc3/drc
    fail  pending/*  nothing fails under the pending row galah:drc:*: remove the row
    pass  top/galah_chip  compared 121309 instances, 53346 nets and 55 ports
    fail  pending/*  nothing fails under the pending row galah:lvs:*: remove the row

Both checks now fail only on their rows in ``signoff/pending``, which must go
once the project's GDS is rebuilt. The deck runs took 2,034 s (DRC, three
cores) and 2,192 s (LVS).

The Pad.fR markers that remain (871) lie where the platform's
``bondpad_70x70`` meets the I/O pad cells (``sg13g2_IOPadIn``,
``sg13g2_IOPadVdd``, ``sg13g2_IOPadIOVdd`` and the rest). Pad.fR is the
kit's recommended 7 um of metal exit from a pad opening, and the bond pad
cell abutted to the pad cell has less. The command notes them and does not
count them. The 22 before the fix were counted because the ring's metal
joined the pads' metal.

Not checked
-----------

- The kit's extra rules, which the configuration leaves out on this die.
  They hold the fill's own width and spacing rules (MxFil.a1, MxFil.b). The
  second pass checks those two itself before it adds a tile.
- The stricter antenna deck of the kit.
- Every other check of the sign-off command. Only ``lvs`` and ``drc`` ran.
- Build folders made before this change keep the turned ring, because make
  does not see the edit of the sealing rule. Their ``gds`` folder must be
  removed before ``make gds``.
