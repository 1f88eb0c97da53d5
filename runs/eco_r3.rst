ECO stage on the routed frozen netlist
======================================

The ECO stage ran on the routed database of run ``signoff_r3`` (commit
537cccc) in a copy of the build folder, at eight threads on cores 7 to 14,
beside the whole sign-off run. On the routing stage's own extraction it
read::

    9_eco_start: ss setup WNS -0.016 TNS -0.189 hold WNS -0.004 TNS -0.007 ns,
                 ff setup WNS 0.247 TNS 0.000 hold WNS -0.011 TNS -0.149 ns

within a picosecond of sign-off's setup (-15.6 ps) and 3 ps of its hold at
FF (-7.8 ps). The repair found 24 setup and 191 hold endpoints, resized 15
cells (11 of them to another threshold) and inserted 2 hold buffers. Since
the last attempt stopped on a pin beside a new cell, the stage now also
takes the wires off the nets of every cell within one row of a new, moved
or resized cell::

    eco: 3760 nets routed again, 2815 of them on neighbouring cells

The detailed route ran its first pass over the whole block (about 25
minutes, 6,264 violations), the second (1,214) and stopped in the third::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/proj\[9\]$_SDFF_PN1_/D does not have access point
    Error: run_stage.tcl, 19 eco: detailed route stopped: DRT-1231

The retry did not start, because the Tcl error carried only the message
code and not the pin. The pin is again on a register beside the repair, so
the access points that the router keeps from the first route are the
suspected cause: legalising the new and resized cells moves their
neighbours, and a neighbour's stored access point can then be blocked.

Fix, not yet run: the stage calls ``pin_access`` after legalising, so that
access points are found for the placement as it stands, and on a DRT-1231
whose message names no pin it computes access again and retries, at most
three times. Peak memory of this attempt was 33 GB at eight threads.

Note also that 2 hold buffers for 191 hold endpoints may not meet hold, and
the stage's hold figure after repair was not read before the router
stopped.
