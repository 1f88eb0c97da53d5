Run r6: clock stage after the ECO
=================================

The project's clock check missed the specification's ``clk`` limits on
every database since the first routed run: on the final database of run
``r5``, 334.5 to 456.8 ps of insertion and 122.3 ps of skew at SS (limits
450 and 100 ps), after three tree attempts (``runs/cts_gated_skew.rst``,
``runs/cts_skew_balance.rst``, ``runs/cts_clone.rst``). This record is the
fourth attempt. Commit 4a2507d adds a stage ``9_eco_clock`` between the
ECO stage and the hold stage; the flow restarted from the ECO database of
run ``r4`` (content-stamped; ``make gds views leakage_gds leakage_report``,
eight threads on cores 0 to 7).

Cause
-----

The check reads ``report_clock_latency`` at SS: insertion is the latest
register arrival with the late derate (1.05), and skew is that less the
earliest arrival with the early derate (0.95). On the final database of run
``r5`` with the SS parasitics of run ``signoff_r5``::

    min 334.5  network latency u_coeff_gen/g2_phasor[20]$_DFF_P_/CLK
    max 456.8  network latency u_cophase/i2_a[53]$_SDFFE_PP0P_/CLK
    skew 122.3

The earliest registers are the coefficient generator's (334.5 ps early,
385.8 ps late); the latest are the co-phasing unit's ``i2_a`` registers
below its clock gates (456.8 ps late). Without the derates the spread is
71 ps; the derates add about 51 ps, since both ends have about 350 to 440
ps of tree above them. The earlier attempts padded early branches or
cloned gates, which moves both ends; the late gated branches of the
co-phasing unit set the insertion delay.

Fix
---

``flow/scripts/clock_vt.tcl`` walks the ``clk`` tree of the ECO database
on the ECO's extraction (SS, functional mode). It gives each clock buffer
and gate the earliest (early derate) and latest (late derate) arrival of
the registers below it. Each round, every cell whose registers all arrive
at least 10 ps after the earliest register, and some of them more than
90 ps after it, and that has no such cell above it, goes one threshold
voltage lower in place: LVT to SLVT for buffers, RVT to LVT for the clock
gates (a gate may go on to SLVT in a later round). The branch below it then
arrives earlier, the earliest register does not move, and the round
measures again. The twins share footprints, so no cell moves and no wire
changes; the stage keeps the ECO's extraction. The hold stage runs after
it.

The stage's lines::

    clock_vt: before: clk 334.5 to 456.8 ps, skew 122.3 ps; ss setup 9.3 hold 11.4 ps
    clock_vt: round 1: 24 cells faster; clk 334.7 to 449.0 ps, skew 114.2 ps
    clock_vt: round 2: 29 cells faster; clk 334.7 to 444.2 ps, skew 109.4 ps
    clock_vt: round 3: 44 cells faster; clk 334.5 to 438.4 ps, skew 103.9 ps
    clock_vt: round 4: 33 cells faster; clk 334.5 to 433.3 ps, skew 98.9 ps
    clock_vt: round 5: 24 cells faster; clk 334.5 to 429.5 ps, skew 95.0 ps
    clock_vt: round 6: 6 cells faster; clk 334.5 to 425.5 ps, skew 91.0 ps
    clock_vt: round 7: 1 cells faster; clk 334.5 to 424.3 ps, skew 89.8 ps
    clock_vt: after: clk 334.5 to 424.3 ps, skew 89.8 ps; ss setup 8.8 hold 9.0 ps
    clock_vt: 153 cells swapped: BUFx4 L>SL 92, BUFx8 L>SL 20, BUFx12 L>SL 11,
              ICGx1 R>L 22, ICGx1 R>SL 8

(132 s.) A first try of the same script with a unit error (targets in ns
against arrivals in ps) swapped 1,906 of the 1,909 clock cells, since every
branch counted as late; on the final database of run ``r5`` it gave 297.5
to 397.2 ps and 99.7 ps of skew at SS on the clock check, and setup +17.7
ps, hold +3.1 ps at FF. That variant was not kept: it leaves 0.3 ps of
skew margin and puts the whole tree at SLVT.

The hold stage then met the clock stage's changes at FF::

    hold_swap: before: ss setup 8.8 hold 6.7 ps, ff setup 261.2 hold 0.2 ps
    hold_swap: round 1: 4 paths under 2.0 ps, 4 swapped, 0 back for setup
    hold_swap: after: ss setup 8.8 hold 6.7 ps, ff setup 261.2 hold 2.1 ps

It swapped three hold buffers and one launching register to RVT, on scan
hops into the co-phasing unit's candidate registers.

The clock check at every corner and mode
----------------------------------------

The clock check ran at SS in the functional mode alone; the specification
holds the limits at SS, TT and FF in both modes. ``tests/clock/check_all.sh``
now runs it six times side by side on the sign-off run's SS, TT and FF
parasitics. On the final database of run ``r5`` (before the clock stage),
with the parasitics of run ``signoff_r5``, it fails at SS in both modes::

    clock: FAIL func SS clk insertion 334.5 to 456.8 ps (limit 450), skew 122.3 ps (limit 100)
    clock: PASS func TT clk insertion 255.5 to 346.9 ps (limit 450), skew 91.4 ps (limit 100)
    clock: PASS func FF clk insertion 210.6 to 284.5 ps (limit 450), skew 74.0 ps (limit 100)
    clock: FAIL shift SS clk insertion 342.7 to 447.1 ps (limit 450), skew 104.4 ps (limit 100)
    clock: PASS shift TT clk insertion 261.3 to 342.4 ps (limit 450), skew 81.1 ps (limit 100)
    clock: PASS shift FF clk insertion 214.4 to 280.7 ps (limit 450), skew 66.4 ps (limit 100)

``pclk`` passes everywhere (at most 193.4 ps and 39.7 ps, SS functional).

Stages after it
---------------

=============  ========  ===========================================================
stage          time      result
=============  ========  ===========================================================
clock stage    132 s     153 swaps; clk 334.5 to 424.3 ps, skew 89.8 ps at SS
hold stage     244 s     4 swaps; FF hold +0.2 to +2.1 ps on its extraction
final, GDS     73 s      113,144 cells, 14,609.1 um2 of cells
views          4 min     LEF equal; both Liberty models changed, committed in 25d37c7
leakage ECO    971 s     39,472 swaps, RVT 35.0%, SLVT 4.6%
=============  ========  ===========================================================

The Liberty models changed because the clock stage moves the clock arrival
at some port registers, by up to about 7 ps at SS.

The timing views' own lines on the final database::

    views ss functional, no input drivers, extracted: setup WNS 0.009 TNS 0.000 hold WNS 0.006 TNS 0.000 ns
    views ff functional, no input drivers, extracted: setup WNS 0.265 TNS 0.000 hold WNS 0.002 TNS 0.000 ns

Sign-off and the own checks
---------------------------

Both databases give SIGNOFF PASS with ``--record`` (runs ``signoff_r6``
and ``signoff_r6_eco``, ``runs/signoff_r6.rst``). The own checks
(``tests/signoff_checks.sh``) on the final database and the parasitics of
``signoff_r6`` pass 13 of 13; the clock check's lines::

    clock: PASS func SS clk insertion 334.5 to 424.3 ps (limit 450), skew 89.8 ps (limit 100)
    clock: PASS func TT clk insertion 255.8 to 329.2 ps (limit 450), skew 73.5 ps (limit 100)
    clock: PASS func FF clk insertion 210.8 to 276.3 ps (limit 450), skew 65.5 ps (limit 100)
    clock: PASS shift SS clk insertion 339.4 to 424.3 ps (limit 450), skew 84.9 ps (limit 100)
    clock: PASS shift TT clk insertion 259.4 to 325.7 ps (limit 450), skew 66.3 ps (limit 100)
    clock: PASS shift FF clk insertion 212.7 to 271.0 ps (limit 450), skew 58.3 ps (limit 100)

``pclk`` is unchanged (at most 193.4 ps and 39.7 ps). The clock check on the
clock stage's own extraction and on sign-off's gave the same SS figures.

The first own-check run on run ``r6`` passed 12 of 13: the scan shift
simulation did not build, since its clock gate model had only the RVT
gate's name and the clock stage uses the LVT and SLVT twins. Commit
dc8442c gives the model under all three names; the second run passed every
check, and its scan shift passes through all 32 chains. In the first run
the bad-input scan run (chain 5 cut) counted as failing for the same build
error rather than for a mismatch; ``make scan_shift_bad`` now also
requires the mismatch line; run alone on the final database of run ``r6`` after that change, it read ``SCAN FAIL: 31 mismatches`` and passed.

Against run ``r5``, standard-cell leakage at TT rose from 175.0 to 177.1 uW
before the leakage ECO and from 136.5 to 138.5 uW after it, and power on
the workload at TT from 53.39 to 53.52 mW (53.11 to 53.24 mW after the
leakage ECO), the cost of the faster clock cells.
