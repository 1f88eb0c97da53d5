ECO stage on the routed block
=============================

The ECO stage (``flow/scripts/eco.tcl``, ``make eco ECO=1``) reads the
routed database with parasitics that the kit's extraction rules give in a
session of its own (``9_detail_route.spef``, 195 MB), repairs setup at SS
and hold at SS and FF with ``scan_en`` free, legalizes the new and resized
cells, takes the wires off every net whose pins changed or moved, and
routes again. It ran on a copy of the routed database of run ``route_r2``
(``build/pnr_eco``).

Repair
------

On the extraction the stage read what sign-off read::

    9_eco_start: ss setup WNS -0.009 TNS -0.017 hold WNS 0.008 TNS 0.000 ns,
                 ff setup WNS 0.230 TNS 0.000 hold WNS -0.005 TNS -0.021 ns
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    eco: 349 nets routed again

Setup went to +0.6 ps and hold to +5.2 ps on the repair's own estimate of
the changed nets. The repair took about ten minutes.

Routing
-------

The detailed route did not complete either time.

1. Beside the first sign-off run, the router reached 37 GB in its first
   pass and the kernel stopped it for want of memory (the machine has 47
   GB and a 16 GB swap file).
2. Alone, the first pass took 33 minutes over the whole block and left
   1,171 violations, the second 914; early in the third it stopped::

       [ERROR DRT-1231] Pin u_cophase/u_scorer/s5_noise\[0\]\[7\]$_DFF_P_/SE does not have access point

   That pin's net (``scan_en``) was not among the 349 nets whose wires
   were taken off. The router had lost the pin's access, most likely to a
   hold buffer or a moved cell beside it.

What follows: the stage must also take the wires off the nets of the pins
next to each new or moved cell, and retry on DRT-1231 with that pin's net
cleared. Each attempt costs about 45 minutes at this size, since the
router's passes cover the whole block however few nets changed. The ECO
stage is out of the default chain until it completes; the sign-off figures
stay those of the routed database without it.
