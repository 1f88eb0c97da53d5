Run r7: release 1.0 rebuilt from a clean checkout
=================================================

Runs ``r4`` to ``r6`` reached the signed-off databases in steps: run
``r4`` built the frozen netlist from an empty build folder through the
timing ECO at commit ca7b393, and runs ``r5`` and ``r6`` restarted from its
ECO database, content-stamped, after the hold and clock stages were added.
No single command had rebuilt both databases from nothing. Run ``r7`` is
that command: a ``git clone`` of commit 8a67f48 (release 1.0 with ``make
signoff`` running its two sign-off runs side by side), ``build/`` a link to
an empty folder, and then ``make signoff`` alone, from 16:52 to 21:08
(4 h 16 min; ``make signoff rc=0``). Eight threads on cores 0 to 7 for the flow (``FLOW_CPUS``), the sign-off
runs on cores 0 to 6 and 7 to 14; the machine ran nothing else
besides a monitor that logged memory once a minute and copied the build
folder aside every ten minutes.

Two earlier starts of the same command, on other machines of the same
kind, were lost when the machine was replaced: the first had reached the
leakage ECO stage, the second the detailed routing of the timing ECO stage
(its synthesis, placement, clock tree, global and detailed route gave the
same figures as the records of run ``r4``). Their build folders went with
the machines and nothing of them is used here. The times below are from the
third start, which began again from an empty build folder.

Stages
------

The times are the flow's own ``stage NAME: N s`` lines, and the results the
stages' own lines in ``build/pnr/logs``; synthesis, the floorplan and the
views are timed from their files.

==================  ========  ==============================================
stage               time      result
==================  ========  ==============================================
synthesis           5 min     104,528 cells
floorplan to grid   87 s      floorplan 10 s, scan cells 9 s, grid 68 s
global placement    1,143 s
detail placement    59 s      scan stitch 7 s, detail placement 52 s
clock tree          952 s     setup 0.000 ns at SS; hold +13 ps SS, +10 ps FF
global route        593 s     no overflow, 740,839 um; setup -4 ps on estimates
detailed route      3,616 s   0 violations (55 min 52 s routing, peak 35.1 GB)
ECO                 3,909 s   0 violations (56 min 17 s routing, peak 38.2 GB)
clock stage         91 s      153 cells swapped; ``clk`` 334.5 to 424.3 ps,
                              skew 89.8 ps at SS
hold stage          198 s     4 cells swapped; hold at FF +0.2 to +2.1 ps
final and GDS       62 s      113,144 cells, 14,609.1 um2 of cells
                              (GDS written by 19:58)
views               5 min     LEF and both Liberty models equal byte for
                              byte to the committed ones
leakage ECO         748 s     39,472 cells swapped in place, RVT 35.0%,
                              SLVT 4.6%; leakage at TT 177.110 to 138.486 uW
leakage reports     3 min
==================  ========  ==============================================

Detailed route and ECO, violations after each pass::

    detailed route  23205  2593  1277  29  1  1  0
    ECO             23483  2430  1357  28  2  2  0

The stages' own figure lines (worst slack and total negative slack in ns at
SS and FF; up to the ECO on the flow's estimates, the ECO and later stages
on the routed database's own extraction, the final stage on global-routing
estimates)::

    8_global_route: ss setup WNS -0.004 TNS -0.023 hold WNS 0.011 TNS 0.000 ns,
                    ff setup WNS 0.252 TNS 0.000 hold WNS 0.010 TNS 0.000 ns
    9_eco_start:    ss setup WNS 0.000 TNS 0.000 hold WNS 0.009 TNS 0.000 ns,
                    ff setup WNS 0.260 TNS 0.000 hold WNS -0.000 TNS -0.000 ns
    9_eco_clock:    ss setup WNS 0.009 TNS 0.000 hold WNS 0.009 TNS 0.000 ns
    9_eco_hold:     ss setup WNS 0.009 TNS 0.000 hold WNS 0.007 TNS 0.000 ns,
                    ff setup WNS 0.261 TNS 0.000 hold WNS 0.002 TNS 0.000 ns
    10_final:       ss setup WNS -0.010 TNS -0.089 hold WNS 0.003 TNS 0.000 ns,
                    ff setup WNS 0.247 TNS 0.000 hold WNS 0.002 TNS 0.000 ns
    11_leakage_eco: ss setup WNS 0.009 TNS 0.000 hold WNS 0.012 TNS 0.000 ns,
                    ff setup WNS 0.261 TNS 0.000 hold WNS 0.002 TNS 0.000 ns

The final stage's -10 ps at SS is on estimates from the global route, which
the final stage uses because it writes no parasitics; on extracted
parasitics the same database has +9 ps (the views' line below, and the
sign-off runs). The timing views' own lines on the final database::

    views ss functional, no input drivers, extracted: setup WNS 0.009 TNS 0.000 hold WNS 0.006 TNS 0.000 ns
    views ff functional, no input drivers, extracted: setup WNS 0.265 TNS 0.000 hold WNS 0.002 TNS 0.000 ns
    views ss func, extracted: setup WNS 0.009 TNS 0.000 hold WNS 0.005 TNS 0.000 ns
    views ss shift, extracted: setup WNS 0.836 TNS 0.000 hold WNS 0.026 TNS 0.000 ns

The flow took 3 h 24 min (16:52 to 20:16, the leakage ECO database), and 3 h 27
min with the leakage reports from the clone to the last database.

Every figure above equals the records of the earlier runs: synthesis, the
stages through the ECO and the violations of each routing pass those of run
``r4`` (``runs/r4.rst``), the clock, hold and leakage ECO stages and the
views' lines those of run ``r6`` (``runs/r6.rst``). So the stamped restarts
of runs ``r5`` and ``r6`` built what an empty build folder builds. The
machine was faster than that of run ``r4``: detailed routing took 3,616 s
against 5,686 s at a peak of 35.1 GB against 35.4 GB; the ECO's routing
peaked at 38.2 GB against 36.0 GB.

Sign-off and the own checks
---------------------------

``make signoff`` then ran ``signoff run --record`` on both configurations
side by side (``signoff_r7``: ``signoff/nyala_pmi.toml``, the final
database, cores 0 to 6, 20:21 to 20:56; ``signoff_r7_eco``:
``signoff/nyala_pmi_eco.toml``, the leakage ECO database, cores 7 to 14,
20:23 to 20:54) and the own checks (20:56 to 21:08). The command's last
lines::

    signoff_r7:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.52 period_ns=1 setup_slack_ns=0.008828
    hold_slack_ns=0.002115 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff_r7_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.241 period_ns=1 setup_slack_ns=0.009317
    hold_slack_ns=0.002477 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both figures lines equal those of runs ``signoff_r6`` and
``signoff_r6_eco``, and the 14 figures that each run wrote to
``runs/signoff.csv`` left the committed file unchanged byte for byte. The
items that the record of run ``signoff_r6`` lists (``runs/signoff_r6.rst``)
read the same in the reports of this run: setup at SS +8.8 and +9.3 ps on
``u_cophase/compare_layer[0]`` to ``g_side[0].g_layer[1].value[110]``;
hold at FF +2.1 and +2.5 ps on scan hops into ``candidate_noise``; port
skew at SS 16.4 ps; clock slew at TT 52.8 and 52.1 ps; IR drop VDD 1.22%,
VSS 1.93%; power at TT 53.52 and 53.24 mW; mutants 28 of 30 caught (two
proved equivalent, two set aside) and 18 of 20; coverage 99.8% of lines
and 99.5% of branches. The worst paths at SS and FF are in
``runs/signoff_r7_worst_paths.txt``; they are the paths of run
``signoff_r6``. The routed picture made from this run's final GDS (the
command of ``make routed_image``, ``flow/scripts/routed_image.py``) is the committed ``runs/routed.png`` byte for byte, and the
rebuilt LEF and Liberty models equal the committed views.

The own checks (``tests/signoff_checks.sh``)::

    PASS fourstate
    PASS fourstate_bad: failed on a bad input
    PASS scan_shift
    PASS scan_shift_bad
    PASS floorplan
    PASS damage
    PASS floorplan_bad: failed on a bad input
    PASS vt
    PASS vt_bad: failed on a bad input
    PASS vt_eco
    PASS vt_eco_bad: failed on a bad input
    PASS clock
    PASS clock_bad: failed on a bad input
    13 passed, 0 failed

The clock check's lines on this run's parasitics::

    clock: PASS func FF clk insertion 210.8 to 276.3 ps (limit 450), skew 65.5 ps (limit 100)
    clock: PASS func FF pclk insertion 84.6 to 108.8 ps (limit 450), skew 24.2 ps (limit 100)
    clock: PASS func SS clk insertion 334.5 to 424.3 ps (limit 450), skew 89.8 ps (limit 100)
    clock: PASS func SS pclk insertion 153.8 to 193.4 ps (limit 450), skew 39.7 ps (limit 100)
    clock: PASS func TT clk insertion 255.8 to 329.2 ps (limit 450), skew 73.5 ps (limit 100)
    clock: PASS func TT pclk insertion 109.4 to 139.2 ps (limit 450), skew 29.8 ps (limit 100)
    clock: PASS shift FF clk insertion 212.7 to 271.0 ps (limit 450), skew 58.3 ps (limit 100)
    clock: PASS shift FF pclk insertion 94.3 to 108.8 ps (limit 450), skew 14.4 ps (limit 100)
    clock: PASS shift SS clk insertion 339.4 to 424.3 ps (limit 450), skew 84.9 ps (limit 100)
    clock: PASS shift SS pclk insertion 167.8 to 193.4 ps (limit 450), skew 25.6 ps (limit 100)
    clock: PASS shift TT clk insertion 259.4 to 325.7 ps (limit 450), skew 66.3 ps (limit 100)
    clock: PASS shift TT pclk insertion 120.8 to 139.2 ps (limit 450), skew 18.4 ps (limit 100)


Release runs
------------

``signoff run --release`` then ran on the databases of this run, in the
same clean checkout of commit 8a67f48, whose ``runs/signoff.csv`` is the
committed one (the record runs above left it unchanged):

* ``release_r7``: ``signoff run signoff/nyala_pmi.toml --release -j 7
  --out build/signoff_release`` on cores 0 to 6, 21:08 to 21:45;
* ``release_r7_eco``: ``signoff run signoff/nyala_pmi_eco.toml --release
  -j 8 --out build/signoff_release_eco`` on cores 7 to 14, two minutes
  later, 21:10 to 21:44.

The command's last lines::

    release_r7:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

    release_r7_eco:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both printed the same figures lines as ``signoff_r7`` and
``signoff_r7_eco``.
