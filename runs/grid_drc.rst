Power grid via stacks and M6 width
==================================

The first whole sign-off run reported 446 markers of ``M6.W.2`` (maximum
M6 width). The grid joined its M5 straps straight to the 1.6 um M8 straps
with via stacks, and each stack left an M6 pad 1.57 um tall under the M8
strap.

Fix
---

``flow/scripts/pdn.tcl`` adds M7 straps of 0.544 um at a 10.8 um pitch,
joins M6 to M7 and M7 to M8 with cut pitches of 0.08 um, and drops the M5
to M8 connection. M6 then only meets M7 at the crossings of two narrow
straps. The grid stage took 72 s on the frozen netlist, and
``check_power_grid`` passes on both nets.

Check
-----

The grid stage's database (``3_pdn.odb``, run ``place_r3``, commit 020777e)
was written as DEF with the unplaced standard cells left out, streamed
with the flow's own stream script, and checked with the sign-off command's
DRC alone (``signoff run ... --only drc`` on a configuration under
``build/`` whose ``files.gds`` named that GDS)::

    deck: pass, ran 258 rules
    note: the deck ran on 103 of the die's 512 windows
    note: 41233 markers lie in 7 rules that stock blocks break too, and are not judged
    drc_violations: 0

No ``M6.W.2`` marker and no via spacing marker was judged. The
``gds/cells`` item failed, as it must on a GDS without the standard cells.
The deck ran on a sample of windows, so the routed design's full sign-off
run is the check that counts; this one shows the grid alone is clean in the
windows drawn.
