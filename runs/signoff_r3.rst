Whole sign-off run of the frozen netlist
========================================

The frozen RTL (95dd27e) went through the whole flow at commit 537cccc:
synthesis with registers kept under their array names (104,722 cells), the
floorplan with the estimate pins on their tracks, the grid with M7 straps,
placement with a tie cell for each load, the clock tree with cloned clock
gates, global and detailed routing, and the final stage without the ECO
(``make ECO=0 gds``). Detailed routing ended with no violation after 1 h
16 min at eight threads, with a peak of 35.5 GB::

    [INFO DRT-0199]   Number of violations = 22975.
    [INFO DRT-0199]   Number of violations = 2542.
    [INFO DRT-0199]   Number of violations = 1485.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run, ``signoff run signoff/nyala_pmi.toml --record -j
7`` on seven cores, took about 43 minutes beside the ECO stage::

    SIGNOFF FAIL nyala_pmi (not signed off): 21 passed; failed: gatesim, ir, drc, slack, clocks,
    electrical, rebuilt; open: rtl; not applicable: frozen, antenna, levels, faults, record
    figures: bench_report_cycles=46695 synth_cells=1.0472e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14632 wire_length_um=5.68e+05 power_mw=53.498 period_ns=1 setup_slack_ns=-0.015613
    hold_slack_ns=-0.007799 timed_endpoints=38224 exceptions=10 excepted_endpoints=232 max_delays_ns=1

gatesim, ir, drc and electrical failed only on their pending rows from the
first run, which the command reports once nothing fails under them. Their
checks now pass, and the rows were removed.

==============  ==============================  ==============================
check           first run (0b40c28)             this run
==============  ==============================  ==============================
gatesim         fails from one random start     passes on both netlists
electrical      1.10 ns slew at 50 D pins       passes
ir              VDD 2.00%, VSS 3.20%            VDD 1.01%, VSS 1.94%
drc             446 M6.W.2 markers              no judged marker (103 windows)
port skew       71 ps                           passes
clock slew, TT  69 ps at 7 pins                 69.0 ps at 23 pins
setup, SS       -8.6 ps, 2 endpoints            -15.6 ps, 24 endpoints
hold, FF        -5.0 ps, 8 endpoints            -7.8 ps, 39 endpoints
rtl             672 registers differ            10 registers differ (open)
power           54.1 mW                         53.5 mW
die             58,790 um2                      50,925 um2
==============  ==============================  ==============================

What is left
------------

* Setup at SS: 24 endpoints from ``u_cophase/candidate_g1`` into the
  scorer's first fold, by up to 15.6 ps. Hold at FF: 39 endpoints, the
  ``scan_in`` ports into the first flop of each chain, by up to 7.8 ps,
  and at TT and SS by 3.0 and 1.6 ps. The routing stage's own extraction
  read -16 ps and -11 ps before the ECO, so these are the misses that the
  ECO stage is there to repair. It ran beside this sign-off run in a copy of
  the build folder. Its repair found 24 setup and 191 hold endpoints,
  resized 15 cells and inserted only 2 hold buffers, so it may not have
  met hold; it routed 3,760 nets again, 2,815 of them on cells beside a
  changed one. Its detailed route had not ended when this record was
  written.
* Clock slew at TT: 23 clock pins of ``u_coeff_gen`` on one leaf net at
  69.0 ps. Not traced in this run.
* rtl: 10 registers of ``u_sequencer`` differ, where 672 differed before.
  Synthesis recodes the sequencer's phase register and drops constant bits
  of the scorer's ``s2_noise_sum``, so 13 registers of the RTL and 8 of the
  netlist have no partner. ``equiv`` passes on the same netlist.
* rebuilt: the hand-off views were not rebuilt from this database, so the
  committed LEF and Liberty that the check compares do not exist yet.

The worst paths at SS (setup) and FF (hold) are in
``runs/signoff_r3_worst_paths.txt``.
