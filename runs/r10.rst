Run r10: revision 1.2 from a clean checkout
===========================================

Revision 1.2 clears the done request and its error flag with ``presetn``
(commit ed2233c). In revision 1.1 neither flop had a reset, because a
raised request must outlive ``rst_n`` until its acknowledge has crossed.
In silicon that was harmless, but a four-state simulation of the block
from power-up could never resolve them: the sequencer waited at the end of
the first report on a request that was neither high nor low, and
``ce_tready``, the report stream and ``REPORT_COUNT`` went unknown or wrong
after it. The core now sees ``presetn`` through a synchronizer of its own
(``u_presetn_core_sync``), which holds the request low while the pin is
low, and the APB domain's reset through another (``u_prst_core_sync``),
which clears the flag once the APB registers are also in reset, so the
flag never changes while the APB side may sample it. ``rst_n`` still
clears neither.

The other flops that a handshake crosses were read for the same pattern.
The snapshot request is cleared by ``rst_n``, its acknowledge and the
holding register by ``presetn``, and ``ENABLE`` by ``presetn``. The
synchronizers and the APB side's copy of the done request (``done_seen``)
have no reset, but each only follows a signal that is known once both
resets have been held, so it is known two or three edges later. The
four-state checks below found no other unknown output through a whole
report.

=====================================  ==============================================
test                                   result on the sequencer of revision 1.1, then on 1.2
=====================================  ==============================================
``tests/fourstate/run.sh`` (RTL)       ``REPORT_COUNT`` read 0x24a2, ``IRQ_STATUS``
                                       unknown; passes
``tests/fourstate/gates.sh``           ``ce_tready`` unknown in 478 samples after the
(generic gates)                        report, the same reads; passes
``test=cdc``, ``presetn`` sweep        10 of 28 trials miscounted (edges -3 to 0 of the
                                       rise), 5 with the flag lost, on a sequencer whose
                                       request is not held low by ``presetn``; passes
=====================================  ==============================================

The band of the ``presetn`` row in the interface's meeting requests in
which a report may or may not be counted moved from the two ``pclk`` cycles
before ``presetn`` rises to the first ``clk`` edge after it: a report whose
last word is taken before the rise is not counted, and one taken from the
second ``clk`` edge after it is. The rest of ``test=cdc`` still passes, and
the minimum length of ``presetn`` stays 4 ``pclk`` cycles.

The RTL change needs a new synthesis, so run ``r10`` is the whole flow in
a ``git clone`` of commit ed2233c with ``build/`` a link to an empty
folder, by ``make signoff`` alone (eight threads on cores 0 to 7, started
22:35). The later commits of the revision change only documents, the
testbench, the own checks, the committed views and the sign-off
configuration, none of them an input of a layout stage. The clone was
brought forward with ``git pull`` to commit 14e47e2 during global routing
and to commit 83690d1 (the views) before its sign-off runs started, so the
content stamps kept every stage and those runs and the own checks read
commit 83690d1.

Stages
------

The times are the flow's own ``stage NAME: N s`` lines, and the results the
stages' own lines in ``build/pnr/logs``. Detailed routing ran beside a
continuous-integration run on cores 8 to 14.

==================  ========  ==============================================
stage               time      result
==================  ========  ==============================================
synthesis           275 s     105,118 cells, 9,063 flops, 12,978.6 um2
floorplan to grid   85 s      utilization 52.1% over the L at the frozen
                              outline (H from the netlist would be
                              159.30 um)
global placement    1,167 s
detail placement    63 s      scan stitch 7 s, detail placement 56 s
clock tree          644 s     setup +3 ps at SS; hold +11 ps SS, +8 ps FF
global route        688 s     no overflow, 748,848 um; setup -3 ps at SS
detailed route      4,345 s   0 violations (peak 35.0 GB)
ECO                 4,722 s   2 nets split under 8 buffers, 3 clock leaf
                              drivers moved, 25 hold buffers; 88 cells new,
                              moved or resized; 0 violations (peak 39.0 GB)
clock stage         95 s      76 cells swapped; ``clk`` 316.4 to 406.4 ps,
                              skew 90.0 ps at SS (110.4 ps before); setup
                              7.6 to 4.3 ps
hold stage          340 s     no setup swap; 19 cells swapped for hold (FF
                              -1.4 to +2.0 ps)
final and GDS       71 s      113,422 cells, 14,658.0 um2 of cells
leakage ECO         868 s     39,532 cells swapped in place, RVT 35.0%,
                              SLVT 3.2%; leakage at TT 161.325 to
                              122.533 uW; 0 slew and 0 capacitance misses
                              at SS and FF before and after
views               6 min     from the leakage ECO database
==================  ========  ==============================================

The ECO stage's split, on the routed database's extraction::

    eco: 2 nets with more than 32 loads and a load over 272.0 ps
    eco: u_cophase/net9345, 107 loads up to 342.3 ps, split in 4 parts
    eco: u_cophase/net11706, 92 loads up to 286.8 ps, split in 4 parts

ECO route, violations after each pass::

    ECO  22210  2212  1315  26  8  2  2  0

The stages' own figure lines::

    9_eco_start:      ss setup WNS 0.003 TNS 0.000 hold WNS -0.002 TNS -0.002 ns,
                      ff setup WNS 0.286 TNS 0.000 hold WNS -0.000 TNS -0.000 ns
    9_eco:            ss setup WNS 0.058 TNS 0.000 hold WNS -0.060 TNS -3.812 ns,
                      ff setup WNS 0.321 TNS 0.000 hold WNS -0.042 TNS -6.303 ns
    9_eco_clock:      ss setup WNS 0.004 TNS 0.000 hold WNS 0.007 TNS 0.000 ns
    9_eco_hold:       ss setup WNS 0.004 TNS 0.000 hold WNS 0.007 TNS 0.000 ns,
                      ff setup WNS 0.290 TNS 0.000 hold WNS 0.002 TNS 0.000 ns
    11_leakage_eco:   ss setup WNS 0.004 TNS 0.000 hold WNS 0.013 TNS 0.000 ns,
                      ff setup WNS 0.290 TNS 0.000 hold WNS 0.002 TNS 0.000 ns

The ``9_eco`` line is the ECO stage's own estimate after its route and
before the clock and hold stages, which brought hold back above zero. The
views' own lines::

    views ss functional, no input drivers, extracted: setup WNS 0.004 TNS 0.000 hold WNS 0.013 TNS 0.000 ns
    views ff functional, no input drivers, extracted: setup WNS 0.290 TNS 0.000 hold WNS 0.002 TNS 0.000 ns

The abstract and both timing models were copied into ``views/`` from the
run's build as ``make views_commit`` copies them and committed (83690d1,
the abstract unchanged) before the sign-off runs started.

Sign-off
--------

``make signoff`` started both ``signoff run --record`` runs once the views
were built, at 02:29 and 02:31 (``signoff/nyala_pmi.toml`` on cores 0 to 6,
``signoff/nyala_pmi_eco.toml`` on cores 7 to 14, commit 83690d1). Both
failed on the same two checks and passed every other, ``rebuilt`` of the
ECO configuration among them::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: presetn (pclk) to
            u_presetn_core_sync.stage1 (clk), u_prst_sync.q (pclk) to u_prst_core_sync.stage1 (clk)
    FAIL  slack        33 of 36 items passed
            fail setup/shift/SS: -2.3046 ns (at least 0), presetn to u_presetn_core_sync/stage1$_DFF_P_/D
    SIGNOFF FAIL nyala_pmi (not signed off): 26 passed; failed: crossings, slack
    SIGNOFF FAIL nyala_pmi_eco (not signed off): 28 passed; failed: crossings, slack

The two new synchronizers of revision 1.2 were missing from the
configurations' crossing lists, and in scan shift ``presetn`` carries the
3000 ps input delay that the specification gives every port there, while
the shift constraints bounded every crossing from ``pclk`` to ``clk`` at
1000 ps. The functional mode gives ``presetn`` 500 ps and met the bound by
163 ps. Commit c5c3cc6 lists both crossings as reset crossings and bounds
``presetn``'s crossing into ``clk`` in scan shift at 4000 ps, 1000 ps
inside the block as before. Neither change is an input of a layout stage.
An OpenSTA session on the final database with the slow SPEF and the new
shift constraints gave the path +695 ps.

The own checks of ``make signoff`` (``tests/signoff_checks.sh``, 03:14 to
03:50, beside the second sign-off runs) passed 15 of 15::

    PASS fourstate
    PASS fourstate_bad: failed on a bad input
    PASS fourstate_gates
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
    15 passed, 0 failed

The clock check's lines for ``clk`` in the functional mode, and the
floorplan check's utilization::

    clock: PASS func SS clk insertion 316.4 to 406.4 ps (limit 450), skew 90.0 ps (limit 100)
    clock: PASS func TT clk insertion 236.6 to 308.5 ps (limit 450), skew 71.8 ps (limit 100)
    clock: PASS func FF clk insertion 191.2 to 253.6 ps (limit 450), skew 62.4 ps (limit 100)
    pass utilization: 54.9% over the L core (cells, taps and macros, no fill), band 51% to 60%, start 52%

Both ``signoff run --record`` runs then ran again at commit c5c3cc6, by
hand with the arguments of ``make signoff`` but six jobs each and a folder
of their own (``--out build/signoff_b/NAME``), so that the own checks could
still read the first run's parasitics: ``signoff_r10``
(``signoff/nyala_pmi.toml``, the final database, cores 0 to 5, 03:16 to
04:10) and ``signoff_r10_eco`` (``signoff/nyala_pmi_eco.toml``, the leakage
ECO database, cores 6 to 11, 03:18 to 04:13). The command's last lines::

    signoff_r10:
    figures: bench_report_cycles=46695 synth_cells=1.0511e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14658 wire_length_um=5.722e+05 power_mw=53.24 period_ns=1 setup_slack_ns=0.004277
    hold_slack_ns=0.001446 timed_endpoints=38270 exceptions=11 excepted_endpoints=233 max_delays_ns=5
    SIGNOFF PASS nyala_pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff_r10_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0511e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14658 wire_length_um=5.722e+05 power_mw=52.961 period_ns=1 setup_slack_ns=0.004402
    hold_slack_ns=0.002378 timed_endpoints=38270 exceptions=11 excepted_endpoints=233 max_delays_ns=5
    SIGNOFF PASS nyala_pmi_eco: 30 passed; not applicable: antenna, levels, faults, record

Items of the sign-off runs (``signoff_r10``, then ``signoff_r10_eco`` where
it differs): setup at SS +4.3 ps (+4.4 ps), in scan shift +600 ps; hold
+7.2 ps at SS, +5.2 ps at TT, +1.4 ps at FF (+13.1, +8.4 and +2.4 ps);
worst slew 0.280 ns at SS, 0.254 ns at TT, 0.265 ns at FF; port skew at SS
15.6 ps; clock slew at TT 51.8 ps; IR drop VDD 1.03%, VSS 1.92% (1.91%);
power at TT 53.24 mW (52.96 mW); mutants 28 of 30 (two proved equivalent,
two set aside) and 18 of 20; coverage 99.8% of lines and 99.5% of
branches; ``crossings`` 6 of 6; ``rebuilt`` of the ECO configuration 3 of
3 (the views of commit 83690d1 against those just built). The worst hold
path at FF on the final database is the input path of ``ce_tdata[92]``
into its port register::

    hold/func/FF 0.001446 ns (at least 0), ce_tdata[92] to u_ce_ingest/beat_data[92]$_DFF_P_/D

The worst paths at SS and FF are in ``runs/signoff_r10_worst_paths.txt``,
written by ``runs/worst_paths.py`` from the runs' timing reports.

The routed picture (``make routed_image``) and the shift-mode constraints
view of the new constraints (``views ss shift, extracted: setup WNS 0.696
TNS 0.000 hold WNS 0.028 TNS 0.000 ns``) were made in the clone after
``make signoff`` had ended.

Release runs
------------

With the record committed (commit dd4c446), ``signoff run --release`` ran
on both configurations side by side in the clone, each in the folder that
``make release`` names: ``release_r10`` (the final database, cores 0 to 6,
04:14 to 05:03) and ``release_r10_eco`` (the leakage ECO database, cores 7
to 14, 04:15 to 04:59)::

    SIGNOFF PASS nyala_pmi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nyala_pmi_eco: 31 passed; not applicable: antenna, levels, faults

``record`` passed 16 of 16 items on each, the figures equal to the
committed ones.

Against revision 1.1
--------------------

The figures of revision 1.2 (run ``r10`` and its sign-off runs) beside
those of revision 1.1 (run ``r9``, ``runs/r9.rst``, and run ``r8`` for its
synthesis and floorplan, ``runs/r8.rst``), where they differ:

===============================  ===================================  ===================================
figure                           revision 1.2, run ``r10``            revision 1.1, run ``r9``
===============================  ===================================  ===================================
four-state start (RTL, generic   a whole report, no unknown output,   ``REPORT_COUNT`` 0x24a2 and
gates)                           ``REPORT_COUNT`` 1                   ``IRQ_STATUS`` unknown after the
                                                                      first report; ``ce_tready``
                                                                      unknown on generic gates
cells synthesized                105,118                              105,886
utilization at the floorplan     52.1%                                52.3%
setup at SS (final, ECO)         +4.3 ps, +4.4 ps                     +3.8 ps, +4.8 ps
worst hold (final, ECO)          +1.4 ps, +2.4 ps, both at FF         +2.5 ps at SS, +3.2 ps at FF
worst slew at SS, TT, FF         0.280, 0.254, 0.265 ns               0.318, 0.237, 0.243 ns
port skew at SS, clock slew TT   15.6 ps, 51.8 ps                     19.6 ps, 54.7 ps
``clk`` at SS                    316.4 to 406.4 ps, skew 90.0 ps      302.8 to 392.7 ps, skew 89.9 ps
SLVT share                       3.2%                                 4.7%
leakage at TT (before, after     161.3 to 122.5 uW                    177.7 to 138.5 uW
the leakage ECO)
IR drop VDD, VSS                 1.03%, 1.92%                         0.85%, 1.93%
power at TT (final, ECO)         53.2 mW, 53.0 mW                     53.6 mW, 53.3 mW
crossings                        6 of 6 items, with the two reset     every crossing listed
                                 crossings into ``clk``
===============================  ===================================  ===================================

The bench, gate-level simulation, workload (46,695 cycles a report),
coverage, mutants, outline, RVT share after the leakage ECO (35.0%), scan,
routing, LVS, DRC, RTL against netlist and hand-off view items gave the
same results in both.

Not run
-------

``make signoff`` ran as one command from an empty build folder, but it
ended with status 2 on the first sign-off runs; the passing runs are the
second pair, by hand, at the later commit. The own checks ran once,
beside the second sign-off runs, on the same databases.
