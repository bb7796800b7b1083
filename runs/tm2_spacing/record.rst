TopMetal2 wide-line spacing
===========================

The kit's recommended rule TM2.bR asks for 5 um of space beside a TopMetal2
line wider than 5 um where a neighbour runs along it for more than 50 um.
Release 1.6's grid broke it 24 times, and neither the sign-off command's DRC
nor the kit's own runner showed it.

Before: release 1.6's grid
--------------------------

We rebuilt commit 3e074d1 (release 1.6's layout) in a clean clone with ``make
gds`` and read its ``6_final.gds`` three ways:

- The kit's runner on its TopMetal2 table, recommended rules on
  (``run_drc.py --table=topmetal2``): rule TM2.bR ran and left no marker.
- The kit's expression for TM2.bR on a two-line layout (6 um lines, 3 um
  apart, 200 um long) left no marker either. It measures the separation
  between TopMetal2 and its own wide part with the default shielding. The
  same expression with the check made transparent gives a marker from each
  side.
- Our deck ``scripts/tm2_spacing.drc``, the transparent check with the two
  markers of a gap merged, gave 24 markers::

      rule/TM2.bR: 24 at (1484.88, 2010.98), (1484.88, 1935.38), (1484.88, 1859.78) and 21 more
      FAIL tm2-spacing: 24 markers

Every marker lies in a 3 um gap of the grid on TopMetal2: the north and south
ring lines (10 um wide, at y = 2,102.06 and 347.38 um), and the 22 VDD and VSS
mesh pairs (6 um wide), centred at x = 1,484.88 um across the whole L above
the corner and at x = 1,883.38 um beside it. No marker lies on a pad feed.

Fix
---

- ``flow/pdn.tcl``: the TopMetal2 ring lines, mesh pairs and the pair that
  closes the L stand 5 um apart. TopMetal1 has no such rule and keeps 3 um, so
  the via stacks down to the rails are where they were.
- ``flow/pad_feeds.tcl``: the feed straps stand 5 um apart and keep 5 um from
  the other net's grid, and a feed that ends less than 5 um short of its own
  net's grid is taken on to meet it.
- ``make tm2-spacing`` runs our deck on the final GDS in ``make checks``, so
  ``make signoff`` fails on a marker. ``make checks-cases`` holds it to five
  planted layouts: two that must fail (wide lines 3 um apart, and two fingers
  of one polygon 3 um apart) and three that must pass (5 um apart, 5.0 um
  lines, and a run of exactly 50 um).

Builds on the way
-----------------

=====  ==========================================  =============================================
Build  Change                                      Result and next step
=====  ==========================================  =============================================
1      5 um on TopMetal2 and between feed straps   ``make signoff SIGNOFF_ARGS=--record`` in a
       (commit e0c60df)                            clean clone: tm2-spacing no marker, every
                                                   other check of ours passed, sign-off setup
                                                   +0.549 ns, hold +0.087 ns, but ``drc``
                                                   failed on one TM1.b marker (1.64 um space or
                                                   notch) at (1983.30, 2110.56)
2      each strap's leg widened to meet its own    the kit's TopMetal1, TopMetal2, TopVia1,
       net's grid (commit 6e347df)                 TopVia2, top-metal fill and slit tables give
                                                   no marker on the build's GDS, and two TM1.b
                                                   markers at that place on build 1's; the
                                                   recorded run is ``release_1_7``
=====  ==========================================  =============================================

The TM1.b marker was a notch in the north feed of ``u_pad_vdd_1``. With 5 um
gaps its middle strap ended at x = 1,983.0 um, 0.6 um short of a TopMetal1 mesh
strap of VDD (x = 1,983.6 to 1,989.6 um) that runs to the outer ring line
beside it. With 3 um gaps the straps had overlapped that mesh strap. The
floorplan log now counts the widened straps: one in ``u_pad_vdd_1`` on
TopMetal1 and one in ``u_pad_vdd_2`` on TopMetal2.

The feeds are narrower than before, since a 40 um span now holds two gaps of
5 um. The narrowest, ``u_pad_vss_1``, has two straps of 6.40 um (8.40 um
before), and ``u_pad_vdd_3`` lands on its ring with 12 cuts (16 before).

Results
-------

Release 1.6 from its record, release 1.7 from run ``release_1_7`` (build 2,
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 6e347df):

=====================================  ==============  ==============
item                                   release 1.6     release 1.7
=====================================  ==============  ==============
TM2.bR markers (``make tm2-spacing``)  24              0
sign-off DRC, the kit's whole deck     0               0
setup, slow corner                     +0.645 ns       +0.518 ns
hold, fast corner                      +0.086 ns       +0.096 ns
static drop, VDD and VSS               0.22%, 0.22%    0.23%, 0.22%
least feed margin at 1.25 times        7.6             5.6
verdict                                SIGNOFF PASS    SIGNOFF PASS
=====================================  ==============  ==============

The layout was placed and routed again from the new floorplan, so the timing
figures moved with it. The placed cells differ between the two builds even
where the grid below TopMetal2 is the same.

Not run
-------

The kit's other recommended rules were not run on their own. Pad.fR runs in
the sign-off command's DRC with the extra rules (its markers inside the bond
pad and I/O cells are noted and not counted). MIM.gR and npn13G2.bR, which
count MIM area and npn emitters over the chip, were not run.
