The kit's extra DRC rules
=========================

Both levels' sign-off configurations leave the kit's extra rules out
(``[decks] extra_rules = false``), as a release over 10,000 cells does, since
they ran past 50 minutes on this die. The main rules and the density rules run
in every sign-off. The extra rules had never run on this die. ``make
drc-extra`` runs them alone, in a run of their own with its own output folder,
from a copy of the ECO level's configuration with the extra rules turned on.

Release 1.3
-----------

Run on the GDS of the release 1.3 build (commit 2bb9570), from a copy of
``signoff/galah.toml`` with the extra rules on, ``signoff run ... --only drc
-j 4``: 5,652 s. ``drc`` fails with ten markers::

    FAIL  drc          3 of 5 items passed, 5652 s
      fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
        at (1944.00, 329.44), (2654.63, 622.34), (2654.63, 1225.00)
      fail rule/Slt.c.TM2: 7 of 'Max. TopMetal2 width without requiring a slit = 30.00'
        at (2657.63, 501.00), (2631.38, 622.34), (2631.38, 1225.00) and 4 more
      note: not counted: 871 markers inside black boxes, where a bond pad meets
        its I/O cell (Pad.fR_M2 to Pad.fR_TM2)

Every marker lies on a supply feed between a core supply pad and the core
ring: the one south feed at x = 1,944 um and the east feeds at y = 501, 622
and 1,225 um. ``flow/pad_feeds.tcl`` draws each feed 40 um wide on TopMetal1
and TopMetal2, and the kit wants a slit in any top-metal shape over 30 um
wide. The cause is therefore the feed width of the frozen grid. The
Pad.fR markers (a recommended 7 um metal exit from a pad) lie inside the
kit's bond pad and I/O cell where they abut, which sign-off reads as black
boxes and does not count.

Release 1.4
-----------

``make drc-extra``'s command on the GDS of the release 1.4 build (run
``release_1_4``, commit 3dbd536), ``signoff run build/drc_extra/galah_eco1.toml
--only drc -j 8``: 4,787 s. The same ten markers, at the same places, and the
same 871 uncounted Pad.fR markers::

    FAIL  drc          3 of 5 items passed, 4787 s
      fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
        at (1944.00, 329.44), (2654.63, 622.34), (2654.63, 1225.00)
      fail rule/Slt.c.TM2: 7 of 'Max. TopMetal2 width without requiring a slit = 30.00'
        at (2657.63, 501.00), (2631.38, 622.34), (2631.38, 1225.00) and 4 more
    SIGNOFF FAIL galah_eco1 (not signed off): 0 passed; failed: drc

The ECO added nothing that the extra rules flag.

Fix
---

Not fixed. Narrowing the feeds to 30 um, or slitting them, changes the grid's
TopMetal1 and TopMetal2, which release 1.3's database and the ECO's frozen
table both hold unchanged. The fix belongs to the next full revision of the
floorplan; until then these ten markers stand as an open finding of both
releases.
