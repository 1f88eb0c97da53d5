Detailed routing of the retimed netlist
=======================================

The global-routed database of run ``cts_r2`` (netlist 0b40c28, 139,384
cells, setup WNS -7 ps at SS on route estimates, hold met at SS and FF, no
overflow) went to the detailed router with eight threads pinned
(``make 9_detail_route PNR_DIR=build/pnr_r2``).

First attempt
-------------

Pin access warned on 127 of the estimate pins on the notch's inner edge::

    [WARNING DRT-0422] No routing tracks pass through the center of Term ce_tdata[0].
    [WARNING DRT-0421] Term ce_tdata[106] has no pins on routing grid

The first pass took 24 minutes and 38 GB, and ended with 18,552
violations. Post-processing then stopped the run::

    Error: ce_tdata[18] 1 pin not visited #guides = 17
    Error: checkConnectivity break, net ce_tdata[18]
    [ERROR DRT-0206] checkConnectivity error.

The floorplan spreads the pins evenly along each edge. On the south and
north edges ``place_pin -force_to_die_boundary`` puts them on the tracks of
M5, but the estimate pins, placed on M4 against the notch's vertical edge
without that option, kept their even spacing, so most of them sat between
two M4 tracks (0.048 um pitch, first track at 0.012 um). The router reached
all but one of them from off the grid.

Fix: the detailed-route stage first moves every port pin across its layer's
direction onto the nearest track. That moved 182 pin shapes by at most
24 nm, inside the global route's guides, and moves none on a second
pass. The floorplan itself should place them on the tracks; that change
restarts every stage and waits for the next full run.

The machine has 47 GB. With the first pass at 38 GB, a 16 GB swap file was
added so that a second job cannot push the router out of memory.

Second attempt
--------------

With the pins on their tracks the run completed in 5,946 s (1 h 39 min,
6 minutes of pin access, 1 h 32 min of routing), peak 42 GB::

    [INFO DRT-0199]   Number of violations = 28485.    (pass 0, 25 min)
    [INFO DRT-0199]   Number of violations = 3140.     (pass 1, 34 min)
    [INFO DRT-0199]   Number of violations = 1872.     (pass 2, 19 min)
    [INFO DRT-0199]   Number of violations = 55.       (pass 3, 8 min)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6)
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 697979 um.
    Total number of vias = 1318011.

M3 carries the most wire (249 mm), then M4 (172 mm) and M2 (166 mm); M7
has 3.9 mm. The final stage (fill, netlist and DEF) took 103 s and the GDS
about a minute (``make 10_final gds``, ECO stage not asked for).

Timing on the routed database
-----------------------------

The stage reports still use the global-route estimates, on which the
routed database reads as it did at global route (setup WNS -7 ps at SS,
hold +18 / +10 ps). On the router's wires, extracted with the kit's rules
in a session of its own (``make 9_eco ECO=1``, first report), the figures
are setup WNS -9 ps (TNS -0.02 ns) at SS and hold +8 ps at SS and -5 ps
(TNS -0.02 ns) at FF. The views' sessions, one corner each on the same
extraction, read setup WNS +40 ps at SS but hold WNS -82 ps at SS and -56
ps at FF, on scan inputs (``SI``) behind a late gated clock branch. The
sign-off figures are in the record of the sign-off run.
