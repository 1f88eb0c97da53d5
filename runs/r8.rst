Run r8: revision 1.1 from its RTL
=================================

Revision 1.1 changes the RTL of the sequencer, the co-phasing unit and the
scorer, so run ``r8`` built both databases from a new synthesis, in a
``git clone`` of commit a0d5f4c (the three RTL repairs and the frozen
outline) with ``build/`` a link to an empty folder:
``make gds leakage_gds leakage_report``, eight threads on cores 0 to 7.
The later commits of the revision change only the testbench, the cases,
documents, the view rules and the sign-off configuration, none of them an
input of a layout stage, so the clone was brought forward to them with
``git pull`` and the content stamps kept every stage. The clock stage left
setup at SS 0.4 ps short, and sign-off read the same miss on that final
database, so the hold stage gained a setup repair (commit 2eeccac) and the
flow ran again from the hold stage.

Repairs of revision 1.1
-----------------------

Revision 1.1 repairs five faults of release 1.0 (commit 2f9d157). Each
repair has a test or check that fails before it and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - fault in release 1.0
     - repair
     - test or check
   * - ``rst_n`` just after a report's last word could cut the done
       request short of a ``pclk`` period (count lost) and clear its error
       flag while the APB side was taking it
     - a raised done request and its flag held through ``rst_n`` until the
       acknowledge has crossed (4e8c729)
     - ``test=cdc``: ``rst_n`` first sampled low from 3 ``clk`` edges
       before to 16 after the last word, at five phases against ``pclk``,
       with reports that carry the flag (00bdda2)
   * - the wideband amplitude sweep weighted the rank-2 layer that is not
       searched 256 L, not its rank times its N, 512 L
     - ``pmi_cophase``, model and cases (d82db73)
     - case ``low_snr`` (00bdda2), and seven earlier cases
   * - L2 truncated its argument below the seventh significant bit,
       against the rule that all rounding is to nearest
     - rounding to nearest with the carry into the exponent at the five L2
       places, the scorer still 14 stages deep (5689a4f, becad48)
     - case ``log_round``, which also fails without the carry at any one
       place (00bdda2)
   * - the hand-off views came from the final database, not from the
       leakage ECO database that is handed off
     - every view built from ``11_leakage_eco.odb``, ``[[rebuilt]]`` in the
       ECO configuration (cd6cfb4)
     - sign-off ``rebuilt`` of the ECO configuration (runs
       ``signoff_r8_eco`` and ``signoff_r9_eco``); models built from the
       final database differ from them in 3,832 of 4,608 FF entries
       beyond its tolerance (Views and sign-off, below)
   * - the outline followed the netlist that the floorplan read
     - outline frozen in the flow settings (a0d5f4c), the floorplan check
       holds the die of the specification (ed5bdf9)
     - ``runs/outline_frozen.rst``: a netlist of another size fails the
       check with the outline left to it and passes with the frozen one

Runs ``r8`` and ``r9`` together also closed setup at SS after the clock
stage (-0.4 ps on the first final database of this run, repaired by the
hold stage's setup repair, 2eeccac, below), slew at TT and FF (46 pins
over 0.32 ns at TT and 95 at FF in this run's sign-off, none in run
``r9`` after the ECO stage's split of slow high-fanout nets, 8db5833,
``runs/r9.rst``), and ten places in the documents where a reader had to
guess (449d7bb).

Stages
------

The times are the flow's own ``stage NAME: N s`` lines, and the results the
stages' own lines in ``build/pnr/logs``. Detailed routing ran beside a
continuous-integration run on cores 8 to 14 and took longer than in run
``r7``.

==================  ========  ==============================================
stage               time      result
==================  ========  ==============================================
synthesis           5 min     105,886 cells (104,528 in run ``r7``)
floorplan to grid   90 s      H from the netlist would be 159.30 um; fixed
                              at 158.76 um, 52.3% over the L
global placement    1,280 s
detail placement    61 s      scan stitch 8 s, detail placement 53 s;
                              setup -24.7 ps on estimates
clock tree          750 s     setup -27 ps at SS; hold +13 ps SS, +9 ps FF
global route        678 s     no overflow, 750,326 um; setup -3 ps on
                              estimates
detailed route      4,336 s   0 violations (peak 35.3 GB)
ECO                 4,688 s   7 setup and 40 hold endpoints repaired, 306
                              cells new, moved or resized; 0 violations
                              (peak 38.5 GB)
clock stage         100 s     140 cells swapped; ``clk`` 302.4 to 392.3 ps,
                              skew 89.9 ps at SS; setup 9.7 to -0.4 ps
hold stage          399 s     8 cells swapped for setup (-0.4 to +8.2 ps at
                              SS), 6 for hold (FF +0.4 to +2.7 ps)
final and GDS       81 s      114,357 cells, 14,744.0 um2 of cells
leakage ECO         909 s     39,885 cells swapped in place, RVT 35.0%,
                              SLVT 4.7%; leakage at TT 177.862 to 138.598 uW
views               6 min     from the leakage ECO database
==================  ========  ==============================================

Detailed route and ECO, violations after each pass::

    detailed route  23257  2650  1571  18  6  2  2  0
    ECO             23246  2612  1407  30  6  6  2  2  0

The stages' own figure lines (worst slack and total negative slack in ns at
SS and FF; up to the ECO's start on the flow's estimates or the routed
database's own extraction as in run ``r7``)::

    8_global_route:   ss setup WNS -0.003 TNS -0.010 hold WNS 0.012 TNS 0.000 ns,
                      ff setup WNS 0.248 TNS 0.000 hold WNS 0.010 TNS 0.000 ns
    9_eco_start:      ss setup WNS -0.002 TNS -0.003 hold WNS -0.008 TNS -0.010 ns,
                      ff setup WNS 0.265 TNS 0.000 hold WNS -0.003 TNS -0.005 ns
    9_eco_clock:      ss setup WNS -0.000 TNS -0.000 hold WNS 0.002 TNS 0.000 ns
    9_eco_hold_start: ss setup WNS -0.000 TNS -0.000 hold WNS 0.001 TNS 0.000 ns,
                      ff setup WNS 0.269 TNS 0.000 hold WNS 0.000 TNS 0.000 ns
    9_eco_hold:       ss setup WNS 0.008 TNS 0.000 hold WNS 0.006 TNS 0.000 ns,
                      ff setup WNS 0.269 TNS 0.000 hold WNS 0.003 TNS 0.000 ns
    10_final:         ss setup WNS -0.013 TNS -0.046 hold WNS 0.001 TNS 0.000 ns,
                      ff setup WNS 0.256 TNS 0.000 hold WNS 0.001 TNS 0.000 ns
    11_leakage_eco:   ss setup WNS 0.009 TNS 0.000 hold WNS 0.008 TNS 0.000 ns,
                      ff setup WNS 0.269 TNS 0.000 hold WNS 0.003 TNS 0.000 ns

The final stage's line is on global-routing estimates, as in run ``r7``;
on extracted parasitics the same database has +8.2 ps at SS (the hold
stage's line above, and sign-off).

Setup after the clock stage
---------------------------

The tree came out with more skew than in run ``r7`` (``clk`` 301.5 to
429.4 ps at SS, 127.9 ps, against 122.3 ps), and the clock stage took nine
rounds and 140 swaps to bring it to 89.9 ps. Speeding the late branches
takes capture time off the paths that end below them::

    clock_vt: before: clk 301.5 to 429.4 ps, skew 127.9 ps; ss setup 9.7 hold 0.2 ps
    clock_vt: after: clk 302.4 to 392.3 ps, skew 89.9 ps; ss setup -0.4 hold 1.8 ps

The final stage and the GDS of that database were built, and a sign-off
run on it (stopped once its timing had been read, so that the flow could
rebuild the database) read the same miss at SS, in the functional mode::

    Startpoint: u_cophase/candidate_g1[31]$_DFF_P_
    Endpoint: u_cophase/u_scorer/s1_folded[2][14]$_DFF_P_
                                           -0.0004   slack (VIOLATED)

Eight endpoints were under 3 ps, all of them registers of the scorer's
first stage (``s1_folded``). The clock stage measures setup but
does not guard it, and the skew target and the setup margin pull against
each other there. The hold stage now first repairs setup at SS by swapping
one data-path cell of each path under 3 ps to its faster twin in place,
and keeps a swap only where the cell keeps the 2 ps hold target at SS and
FF::

    setup_swap: before: ss setup -0.4 hold 0.8 ps, ff setup 268.7 hold 0.4 ps
    setup_swap: round 1: 8 paths under 3.0 ps, 8 swapped, 0 back for hold
    setup_swap: after: ss setup 8.2 hold 0.8 ps, ff setup 268.7 hold 0.4 ps
    hold_swap: round 1: 6 paths under 2.0 ps, 6 swapped, 0 back for setup
    hold_swap: after: ss setup 8.2 hold 5.8 ps, ff setup 268.7 hold 2.7 ps

The setup swaps, from the stage's report (``9_eco_hold.rpt``)::

    u_cophase/u_scorer/_38872_   INVx1 L to SL   s1_folded[2][14]  -0.43 ps
    u_cophase/u_scorer/_38840_   INVx1 L to SL   s1_folded[3][33]   0.97 ps
    u_cophase/u_scorer/place6162 BUFx5 L to SL   s1_folded[3][27]   2.25 ps
    u_cophase/u_scorer/_38929_   AO21x1 L to SL  s1_folded[2][19]   2.38 ps
    u_cophase/u_scorer/_43315_   MAJx2 L to SL   s1_folded[3][34]   2.41 ps
    u_cophase/u_scorer/_43317_   MAJx2 L to SL   s1_folded[3][29]   2.77 ps
    u_cophase/u_scorer/_43319_   MAJx2 L to SL   s1_folded[3][28]   2.90 ps
    u_cophase/u_scorer/_43312_   MAJx2 L to SL   s1_folded[3][30]   2.98 ps

No cell moves and no net is routed again, so the flow restarted from the
hold stage (content stamps: hold, final, GDS, leakage ECO and reports).
The first hold stage's database, before the setup repair, is not kept.

Views and sign-off
------------------

``make views`` then built every hand-off view from the leakage ECO
database, and ``make views_commit`` copied the abstract and both timing
models into ``views/`` (commit 6c557aa). The views' own lines::

    views ss functional, no input drivers, extracted: setup WNS 0.009 TNS 0.000 hold WNS 0.008 TNS 0.000 ns
    views ff functional, no input drivers, extracted: setup WNS 0.273 TNS 0.000 hold WNS 0.003 TNS 0.000 ns
    views ss func, extracted: setup WNS 0.009 TNS 0.000 hold WNS 0.008 TNS 0.000 ns
    views ss shift, extracted: setup WNS 0.755 TNS 0.000 hold WNS 0.025 TNS 0.000 ns

``signoff run --record`` ran on both configurations, with the arguments of
``make signoff``: ``signoff_r8`` (``signoff/nyala_pmi.toml``, the final
database, cores 8 to 14, 16:42 to 17:24) beside the leakage ECO, and
``signoff_r8_eco`` (``signoff/nyala_pmi_eco.toml``, cores 0 to 7,
17:08 to 17:46) once the views were committed. The command's last lines::

    signoff_r8:
    figures: bench_report_cycles=46695 synth_cells=1.0588e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14744 wire_length_um=5.7261e+05 power_mw=53.589 period_ns=1 setup_slack_ns=0.008209
    hold_slack_ns=0.002717 timed_endpoints=38254 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF FAIL nyala_pmi (not signed off): 27 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    signoff_r8_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0588e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14744 wire_length_um=5.7261e+05 power_mw=53.321 period_ns=1 setup_slack_ns=0.008648
    hold_slack_ns=0.002862 timed_endpoints=38254 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF FAIL nyala_pmi_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna,
    levels, faults, record

Both fail only ``electrical``: slew at TT and FF, in both modes, on the
loads of two nets of the co-phasing unit, ``u_cophase/net8414`` (a
BUFx24 SLVT placement buffer, 59 pins over at FF) and ``u_cophase/net8674``
(a BUFx24 LVT placement buffer, 36 pins over)::

    fail slew/func/TT: 46 pins over; worst u_cophase/_35227_/B 0.3308 ns (at most 0.32)
    fail slew/func/FF: 95 pins over; worst u_cophase/_35227_/B 0.3548 ns (at most 0.32)

At SS the worst pin of the same nets reads 0.3197 ns, just under the
limit: the flow repairs slew with ``repair_design`` at the global route, on
its estimates and at SS alone, and nothing after routing looks at TT and
FF (the leakage ECO's own count, 95 pins before and 94 after, is of these
pins). Each net has about 100 loads spread over the co-phasing unit. A
repair needs new buffers and so a route; the ECO stage's route of the whole
block takes over an hour, so the miss stands in ``signoff/pending`` for the
next run, where the ECO stage is to repair slew at TT and FF on the routed
database's own extraction before it routes. Every other check passes on
both databases, among them ``rebuilt`` of the ECO configuration (3 of 3,
the views of commit 6c557aa against those just built).

A first look at the repair, outside the flow: a session of the flow's
settings with both scenes loaded read the final database with its
extracted parasitics at SS and FF, found the same 95 pins at FF (worst
354.77 ps) and ran ``repair_design -slew_margin 5``::

    slewtry: before: 95 slew violations
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    slewtry: after: 36 slew violations

The loads of ``net8414`` came under the limit, and the 36 of ``net8674``
(from ``place8672/A``, 349.87 ps) did not; the new buffers were not routed
and their nets read estimates. One plain ``repair_design`` pass is
therefore not the whole repair, and nothing of this went into the flow.

For comparison, the two timing models were also built from the final
database, as the flow of release 1.0 built them (``make
VIEW_INPUT=build/pnr/10_final.odb VIEW_DIR=build/views_final``). Read
against the committed models of the leakage ECO database by a short script
outside the repository, with the tolerance of the ``rebuilt`` comparison
(1% or 0.5 ps), 3,832 of 4,608 table entries of the FF model differ, the
largest by 44.2 ps (clock to ``scan_out[31]``), and 3,905 of the SS model,
the largest by 144.6 ps. The ECO configuration's ``rebuilt`` check would
therefore fail on views taken from the final database. Sign-off itself was
not run on those views.

A run of ``electrical`` alone (``signoff run --only electrical``) on each
configuration, after ``signoff/pending`` was committed, read the same
pins, and both printed ``OPEN  electrical`` with the rows of the list
(``SIGNOFF PARTIAL``, since the other checks were left out).

Items of the sign-off runs (``signoff_r8``, then ``signoff_r8_eco`` where it
differs): setup at SS +8.2 ps (+8.6 ps) from
``g_lane[2].u_feed/estimate[0]`` to ``g_lane[2].u_lane/i_sum[16]``; hold at
FF +2.7 ps (+2.9 ps, on the same hop of ``g_lane[2]``) on the scan hop ``g_lane[1].u_feed/capture`` to
``select[0]``; port skew at SS 19.9 ps; clock slew at TT 54.7 ps; IR drop
VDD 0.85%, VSS 1.93%; power at TT 53.59 mW (53.32 mW); mutants 28 of 30
(two proved equivalent, two set aside) and 18 of 20; coverage 99.8% of
lines and 99.5% of branches. The worst paths at SS and FF are in
``runs/signoff_r8_worst_paths.txt``.

The own checks (``tests/signoff_checks.sh``)::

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

Not run
-------

``make signoff`` did not run as one command: the layout ran as ``make gds
leakage_gds leakage_report`` in a clone that was brought forward with ``git
pull``, the flow was restarted from the hold stage after its setup repair,
and the views, the two sign-off runs and the own checks ran as the
commands of ``make signoff`` one by one. ``signoff run --release`` was not
run, since the slew miss is open.
