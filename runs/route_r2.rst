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
