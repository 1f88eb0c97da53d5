Run r4: the frozen netlist from an empty build folder to sign-off
=================================================================

The build folder was empty, so every stage ran from the committed files:
``make FLOW_CPUS=0-7 gds`` at commit ca7b393 (the stages up to detailed
routing are the same at its parent commits; the ECO stage changed in
ca7b393 and ran from it). Eight threads on cores 0 to 7.

Synthesis keeps the encoding of every register named ``state`` (commit
c5edae9), which gives 104,528 cells (104,722 in run ``signoff_r3``).

==================  ========  ==============================================
stage               time      result
==================  ========  ==============================================
synthesis           6 min     104,528 cells
floorplan to grid   2 min
global placement    1,464 s
detail placement    62 s      worst setup slack -137.5 ps at SS, ideal clocks
clock tree          1,321 s   setup 0.000 ns, hold +13 ps SS, +10 ps FF
global route        976 s     no overflow, 740,839 um; setup -4 ps on estimates
detailed route      5,686 s   0 violations (1 h 28 min routing, peak 35.4 GB)
ECO                 5,834 s   0 violations (1 h 25 min routing, peak 36.0 GB)
final and GDS       96 s      113,144 cells, 14,609.1 um2 of cells
==================  ========  ==============================================

Detailed route, violations after each pass::

    23205  2593  1277  29  1  1  0

ECO stage
---------

On the routed database's own extraction the stage started from setup
0.000 ns at SS and hold -0.4 ps at FF::

    9_eco_start: ss setup WNS 0.000 TNS 0.000 hold WNS 0.009 TNS 0.000 ns,
                 ff setup WNS 0.260 TNS 0.000 hold WNS -0.000 TNS -0.000 ns

No clock leaf had a register clock pin over 60 ps at SS, so no leaf driver
moved. Setup repair with 10 ps of margin found 11 endpoints and resized 8
cells (all to another threshold); hold repair with 5 ps of margin found 50
endpoints, the worst -0.44 ps at ``u_ce_ram1/u_mem/wd_in[123]``, and
inserted 51 hold buffers. Legalising moved cells by at most 1.1 um; 145
cells were new, moved or resized.

The stage then took the wires off all 113,771 signal nets (every one had a
guide, so none kept its wires) and routed the block again from its global
route. The router passed without DRT-1231, where the two partial reroutes
of run ``signoff_r3`` had stopped. Violations after each pass::

    23483  2430  1357  28  2  2  0

The routing took 1 h 25 min at a peak of 36.0 GB, about as long as the
first detailed route.

The database without the ECO
----------------------------

While the ECO stage routed, the final stage ran on the routed database
without it (``make ECO=0 PNR_DIR=build/pnr_eco0 gds`` in a copy of the build
folder), and a whole sign-off run started on it on cores 8 to 14 from a
configuration outside the repository that differs from
``signoff/nyala_pmi.toml`` only in the database paths and in listing no
hand-off views. It was stopped after 23 of its checks, when the ECO
database was ready; drc, gatesim, mutants, goals and the checks after them
did not run. Of those that ran, every one passed except slack: hold at FF
missed by 0.44 ps on one endpoint in both modes,
``u_ce_ingest/g_mouth[0].mouth_data[123]`` to ``u_ce_ram1/u_mem/wd_in[123]``,
the endpoint that the ECO stage repaired first. Setup at SS, clock slew, port
skew, electrical, IR, rtl, equiv and LVS passed on it.

Sign-off
--------

Both configurations ran with ``--record`` side by side: the final database
(``signoff/nyala_pmi.toml``, run ``signoff_r4``, seven cores) once the views
were committed, and the leakage ECO database (``signoff/nyala_pmi_eco.toml``,
run ``signoff_r4_eco``, eight cores) once its stage had run. A first attempt
to run both with ``--release --record`` stopped at once: the command
writes the record only in a run of its own, and a release run compares its
figures with that record. Their verdicts and figures are in
``runs/signoff_r4.rst``.
