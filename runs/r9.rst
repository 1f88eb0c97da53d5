Run r9: slew repair in the ECO stage
====================================

Run ``r8`` failed sign-off only on slew at TT and FF, on the loads of two
high-fanout nets of the co-phasing unit. Commit 8db5833 gives the ECO stage
a split of such nets ahead of its timing repair, so run ``r9`` is run
``r8``'s databases from the ECO stage on: the clone of run ``r8`` was brought
forward to that commit with ``git pull``, and ``make 10_final gds
leakage_gds leakage_report views`` (eight threads on cores 0 to 7) redid
the ECO, clock, hold and final stages, the GDS, the leakage ECO, its
reports and the views, since the content stamps of every earlier stage
were unchanged. Synthesis, placement, clock tree, global and detailed route
are those of run ``r8`` (``runs/r8.rst``).

The split
---------

A trial outside the flow came first: a session of the flow's settings read
run ``r8``'s routed database (``9_detail_route.odb``, the ECO stage's input)
with its extraction at SS and FF and listed every net of more than eight
loads whose worst load slew (the larger of the two scenes) was over 250 ps::

    u_cophase/net8414          122 loads  BUFx24_ASAP7_75t_SL  423.6 ps
    u_cophase/net8674           94 loads  BUFx24_ASAP7_75t_L   372.5 ps
    u_cophase/net11173          75 loads  BUFx10_ASAP7_75t_L   275.1 ps
    u_cophase/net8226           58 loads  BUFx6f_ASAP7_75t_L   252.8 ps
    u_cophase/net7717           29 loads  BUFx5_ASAP7_75t_L    251.7 ps
    g_lane[3].u_feed/net11467   73 loads  BUFx5_ASAP7_75t_L    251.5 ps

On the final database of run ``r8`` only the first two were still over
250 ps (354.8 and 349.9 ps); the others had come under 250 ps through
that run's ECO stage (not traced further). Each of the two is a placement buffer of the largest size
that drives about 100 loads spread over the unit, so neither resizing nor
one more buffer in front of it brings its far loads under the limit; the
loads have to be shared out. The same session then split every net of
more than 32 loads with a load over 272 ps (85% of the 320 ps limit):
the loads are halved at the median across the wider side of their box
until each part has at most 32, and each part gets a BUFx12f at its
centre (``insert_buffer -load_pins``). The three nets over 272 ps went
into four parts each, and on placement parasitics no pin of the block was
over the limit at SS or FF afterwards (129 over it on the routed
extraction before). The driving paths had room for the extra buffer:
setup slack at SS +99 ps at the driver of ``net8414`` and +40 ps at that
of ``net8674``.

The ECO stage now does the same on the routed database's extraction,
before its timing repair and its route (``flow/scripts/eco.tcl``)::

    eco: 3 nets with more than 32 loads and a load over 272.0 ps
    eco: u_cophase/net11173, 75 loads up to 275.1 ps, split in 4 parts
    eco: u_cophase/net8674, 94 loads up to 372.5 ps, split in 4 parts
    eco: u_cophase/net8414, 122 loads up to 423.6 ps, split in 4 parts

Stages
------

==================  ========  ==============================================
stage               time      result
==================  ========  ==============================================
ECO                 3,884 s   3 nets split under 12 buffers; 2 setup and 40
                              hold endpoints repaired (30 hold buffers); 347
                              cells new, moved or resized; 0 violations
                              (peak 39.0 GB)
clock stage         94 s      134 cells swapped; ``clk`` 302.8 to 392.7 ps,
                              skew 89.9 ps at SS; setup 6.5 to -3.8 ps
hold stage          320 s     3 cells swapped for setup (-3.8 to +3.8 ps at
                              SS), 5 for hold (FF +0.7 to +3.0 ps)
final and GDS       67 s      114,371 cells, 14,747.0 um2 of cells
leakage ECO         810 s     39,889 cells swapped in place, RVT 35.0%,
                              SLVT 4.7%; leakage at TT 177.747 to 138.470 uW;
                              0 slew and 0 capacitance misses at SS and FF
                              before and after
views               6 min     from the leakage ECO database
==================  ========  ==============================================

ECO route, violations after each pass::

    ECO  23593  2593  1439  26  3  3  0

The stages' own figure lines::

    9_eco_start:      ss setup WNS -0.002 TNS -0.003 hold WNS -0.008 TNS -0.010 ns,
                      ff setup WNS 0.265 TNS 0.000 hold WNS -0.003 TNS -0.005 ns
    9_eco_clock:      ss setup WNS -0.004 TNS -0.006 hold WNS 0.003 TNS 0.000 ns
    9_eco_hold_start: ss setup WNS -0.004 TNS -0.006 hold WNS 0.001 TNS 0.000 ns,
                      ff setup WNS 0.269 TNS 0.000 hold WNS 0.001 TNS 0.000 ns
    9_eco_hold:       ss setup WNS 0.004 TNS 0.000 hold WNS 0.003 TNS 0.000 ns,
                      ff setup WNS 0.269 TNS 0.000 hold WNS 0.003 TNS 0.000 ns
    11_leakage_eco:   ss setup WNS 0.005 TNS 0.000 hold WNS 0.008 TNS 0.000 ns,
                      ff setup WNS 0.269 TNS 0.000 hold WNS 0.003 TNS 0.000 ns

The hold stage's setup swaps, from its report (``9_eco_hold.rpt``)::

    u_cophase/u_scorer/_38872_  INVx1 L to SL   s1_folded[2][19]  -3.78 ps
    u_cophase/u_scorer/_38929_  AO21x1 L to SL  s1_folded[2][14]  -2.23 ps
    u_cophase/u_scorer/_43426_  INVx1 L to SL   s1_folded[3][14]   0.69 ps

The views' own lines::

    views ss functional, no input drivers, extracted: setup WNS 0.005 TNS 0.000 hold WNS 0.008 TNS 0.000 ns
    views ff functional, no input drivers, extracted: setup WNS 0.274 TNS 0.000 hold WNS 0.003 TNS 0.000 ns
    views ss func, extracted: setup WNS 0.005 TNS 0.000 hold WNS 0.008 TNS 0.000 ns
    views ss shift, extracted: setup WNS 0.753 TNS 0.000 hold WNS 0.026 TNS 0.000 ns

``make views_commit`` copied the abstract and both timing models into
``views/`` (commit 1baf7a0; the abstract was unchanged).

Sign-off
--------

A first ``signoff run --record`` on the final database started once its
GDS was written (commit 1baf7a0, cores 8 to 14) with ``signoff/pending``
still listing the slew rows of run ``r8``. It read no slew miss at any
corner, and ``electrical`` failed only because each pending row had nothing
left under it::

    FAIL  electrical   13 of 17 items passed, 904 s
            fail pending/slew/func/TT: nothing fails under the pending row nyala_pmi:electrical:slew/func/TT: remove the row

The list was removed (commit d9c4d8c) and that run stopped before it ended
and before it wrote a record. ``signoff run --record`` then ran on both
configurations at commit d9c4d8c, with the arguments of ``make signoff``:
``signoff_r9`` (``signoff/nyala_pmi.toml``, the final database, cores 8 to
14, 20:04 to 20:41) and ``signoff_r9_eco`` (``signoff/nyala_pmi_eco.toml``,
the leakage ECO database, cores 0 to 7, 20:06 to 20:40). The command's
last lines::

    signoff_r9:
    figures: bench_report_cycles=46695 synth_cells=1.0588e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14747 wire_length_um=5.7283e+05 power_mw=53.587 period_ns=1 setup_slack_ns=0.003822
    hold_slack_ns=0.002539 timed_endpoints=38254 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff_r9_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0588e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14747 wire_length_um=5.7283e+05 power_mw=53.315 period_ns=1 setup_slack_ns=0.004777
    hold_slack_ns=0.003207 timed_endpoints=38254 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi_eco: 30 passed; not applicable: antenna, levels, faults, record

Slew, from ``electrical`` of ``signoff_r9`` (the same pins in the shift
mode; ``signoff_r9_eco`` within 3 ps of it)::

    slew/func/SS pass 0 pins over; worst u_cophase/u_candidate_gate/u_icg/ENA 0.3177 ns (at most 0.32)
    slew/func/TT pass 0 pins over; worst u_cophase/place7716/A 0.2374 ns (at most 0.32)
    slew/func/FF pass 0 pins over; worst u_cophase/place7716/A 0.2434 ns (at most 0.32)

The worst pin at TT and FF fell from 0.331 and 0.355 ns (run ``r8``) to
0.237 and 0.243 ns. At SS the worst pin is now a clock gate's enable,
2.3 ps under the limit; it has one load, so the split does not reach it,
and the flow's slew repair at the global route had left it there.

Items of the sign-off runs (``signoff_r9``, then ``signoff_r9_eco`` where
it differs): setup at SS +3.8 ps (+4.8 ps); hold +2.5 ps at SS, +4.5 ps
at TT, +3.0 ps at FF (+8.0, +4.5 and +3.2 ps); port skew at SS 19.6 ps
(19.7 ps); clock slew at TT 54.7 ps; IR drop VDD 0.85% (0.84%), VSS 1.93%
(1.92%); power at TT 53.59 mW (53.32 mW); mutants 28 of 30 (two proved
equivalent, two set aside) and 18 of 20; coverage 99.8% of lines and
99.5% of branches; ``rebuilt`` of the ECO configuration 3 of 3 (the views
of commit 1baf7a0 against those just built). The worst paths at SS and FF
are in ``runs/signoff_r9_worst_paths.txt``, written by ``runs/worst_paths.py``
from the runs' timing reports.

The own checks (``tests/signoff_checks.sh``, 20:42 to 20:57)::

    PASS fourstate
    PASS fourstate_bad: failed on a bad input
    PASS scan_shift
    PASS scan_shift_bad
    PASS scan_shift_eco
    PASS floorplan
    PASS damage
    PASS floorplan_bad: failed on a bad input
    PASS vt
    PASS vt_bad: failed on a bad input
    PASS vt_eco
    PASS vt_eco_bad: failed on a bad input
    PASS clock
    PASS clock_bad: failed on a bad input
    14 passed, 0 failed

The clock check's lines for ``clk`` in the functional mode::

    clock: PASS func SS clk insertion 302.8 to 392.7 ps (limit 450), skew 89.9 ps (limit 100)
    clock: PASS func TT clk insertion 236.3 to 307.1 ps (limit 450), skew 70.8 ps (limit 100)
    clock: PASS func FF clk insertion 195.2 to 259.8 ps (limit 450), skew 64.6 ps (limit 100)

Release runs
------------

With the record committed (commit 09ac7de), ``signoff run --release`` ran
on both configurations side by side, each in a folder of its own as
``make release`` names them: ``release_r9`` (the final database, cores 8
to 14, 20:56 to 21:35) and ``release_r9_eco`` (the leakage ECO database,
cores 0 to 6, 20:57 to 21:37)::

    SIGNOFF PASS nyala_pmi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nyala_pmi_eco: 31 passed; not applicable: antenna, levels, faults

``record`` passed 16 of 16 items on each, the figures equal to the
committed ones.

Not run
-------

``make signoff`` did not run as one command, and no stage ran from an
empty build folder: the layout is run ``r8``'s, restarted from the ECO
stage by the content stamps after commit 8db5833 changed the ECO script,
and the views, the two sign-off runs, the own checks and the release runs
ran as the commands of ``make signoff`` and ``make release`` one by one.
