Second ECO run on the routed database of signoff_r3
===================================================

The ECO stage ran again on the routed database of run ``signoff_r3``
(netlist of commit 537cccc), with the stage of commit c5edae9: clock leaf
drivers moved to their registers, setup repaired with 5 ps of margin, and
pin access computed again after legalising. Eight threads on cores 0 to 7.

Clock leaves
------------

Sign-off read 69.0 ps of clock slew at TT on 23 registers of
``u_coeff_gen``. A session on the routed database at SS showed the cause:
the leaf buffer ``clkbuf_2_0_0_u_coeff_gen/gclk_mouth`` (BUFx12) stands at
x = 78 um, beside the clock gate, and its ten registers at x = 31 to 39 um,
so the leaf net carries 14.0 fF of wire and its registers see 72 to 75 ps
at SS. Three leaves had a register over 60 ps at SS, and the stage moved
their drivers to the middle of their registers::

    eco: clock leaf driver clkbuf_2_0_0_g_lane\[2\].u_lane\/gclk_input (13 registers) moved from (30.7, 86.1) to (34.4, 51.3) um
    eco: clock leaf driver clkbuf_2_1_0_u_coeff_gen\/gclk_mouth (15 registers) moved from (75.9, 88.6) to (85.8, 73.8) um
    eco: clock leaf driver clkbuf_2_0_0_u_coeff_gen\/gclk_mouth (10 registers) moved from (78.0, 82.1) to (35.3, 72.0) um

Whether this meets the limit is judged by sign-off on a database that
completes the stage; this run did not.

Repair
------

Setup: 43 endpoints (the 24 of sign-off and 19 within the new 5 ps margin),
-15.6 ps to +5.0 ps on the stage's extraction, by 29 resized cells (7
larger, 22 to another threshold). Hold (5 ps margin, scan_en free): 191
endpoints, -17.9 ps to +5.0 ps, by 2 hold buffers on the scan enable tree
ahead of the ``tp2_product`` registers. Legalising moved cells by at most
2.8 um. 4,069 nets were routed again, 3,064 of them on neighbouring cells.

Detailed route
--------------

Passes of about 21 minutes each, peak memory 38.7 GB at eight threads::

    [INFO DRT-0199]   Number of violations = 6730.
    [INFO DRT-0199]   Number of violations = 1282.
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/proj\[9\]$_SDFF_PN1_/D does not have access point

The same pin stopped the first ECO run (``runs/eco_r3.rst``), which had
different repairs and no clock moves, and pin access computed again after
legalising did not prevent it. The register stands at (60.7, 88.6) um
among three clock buffers (BUFx12) of the lane tree. The run was stopped in
its retry, since the retry could only repeat the same access computation.

Change
------

The stage now reads the pin from its log, since the Tcl error holds only
the message code. On the first stop it takes the wires off every net of
the cells within 3 um of the pin and routes again; on a second stop it
takes off every signal wire and routes the block again from its global
route. This is untested on this database: the whole rebuild with the new
synthesis (run ``r4``) takes the machine's memory for its own detailed route.
