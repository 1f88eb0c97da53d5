Sign-off runs of run r5
=======================

Both databases of run ``r5`` (``runs/r5.rst``; flow and design of commit
8b1954e, the stages through the timing ECO from run ``r4``) went through a
whole sign-off run in both modes at SS, TT and FF on the command's own
extraction, first with ``--record``, then with ``--release``:

* ``signoff_r5``: ``signoff run signoff/nyala_pmi.toml --record -j 7`` on
  cores 8 to 14, the final database (``10_final``), 03:39 to 04:27, at
  commit 8b1954e;
* ``signoff_r5_eco``: ``signoff run signoff/nyala_pmi_eco.toml --record -j
  8`` on cores 0 to 7, the leakage ECO database (``11_leakage_eco``), 03:56
  to 04:37, at commit 8b1954e;
* ``release_r5``: ``signoff run signoff/nyala_pmi.toml --release -j 7
  --out build/signoff_release`` on cores 8 to 14, at commit 4a8734b, which
  holds the record of ``signoff_r5`` and the pending list without the hold
  row;
* ``release_r5_eco``: ``signoff run signoff/nyala_pmi_eco.toml --release
  -j 7 --out build/signoff_release_eco`` on cores 0 to 7, at commit
  4a8734b.

The command's last lines::

    signoff_r5:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.385 period_ns=1 setup_slack_ns=0.009311
    hold_slack_ns=0.002533 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF FAIL nyala_pmi (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    levels, faults, record

    signoff_r5_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.105 period_ns=1 setup_slack_ns=0.011164
    hold_slack_ns=0.002167 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    release_r5:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

    release_r5_eco:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs printed the same figures line as the run that recorded
them, and both ended by 05:26. The release bars add the comparison with
the record (``record``, 16 figures within 2%) and fail on any open item of
the command's own keys; the project's own row ``clock_skew`` in
``signoff/pending`` is not one of them, so the release verdict does not
cover it.

The slack check of ``signoff_r5`` failed on the pending list alone: every
timing item passed, and the row that listed the hold miss of run
``signoff_r4`` had nothing left under it::

    FAIL  slack        36 of 37 items passed, 1060 s
      fail pending/hold/*/FF: nothing fails under the pending row nyala_pmi:slack:hold/*/FF: remove the row

The row was removed (commit 4a8734b) and the release run of the same
database ran without it.

Figures of the items, from the reports of ``signoff_r5`` and
``signoff_r5_eco``:

=====================  =========================================  =========================================
item                   ``signoff_r5`` (final)                     ``signoff_r5_eco`` (leakage ECO)
=====================  =========================================  =========================================
setup, func, SS        +9.3 ps, ``u_sequencer/cop_start`` to      +11.2 ps, in ``u_cophase/u_scorer``
                       ``u_cophase/ram_wdata[28]``
hold, func/shift, FF   +2.5 ps, the scan hop of run ``r4``'s miss  +2.2 ps, the same hop
output hold, FF        +41.4 ps, ``apb_prdata[19]``                +52.3 ps, ``apb_prdata[19]``
port skew, clk         20.7 ps at SS (limit 50)                   20.7 ps at SS
IR drop                VDD 1.22%, VSS 1.93%                       VDD 1.22%, VSS 1.92%
power at TT            53.39 mW                                   53.11 mW
=====================  =========================================  =========================================

Against run ``signoff_r4`` (commit ca7b393) the figures differ only in hold
at FF (-0.28 to +2.5 ps on the final database); the leakage ECO database
is the same as in run ``signoff_r4_eco``, since the hold stage's swap is one
that the leakage ECO made there too. The worst paths at SS and FF of both
runs are in ``runs/signoff_r5_worst_paths.txt``.

Release run of run r4
---------------------

Before the hold stage, ``signoff run signoff/nyala_pmi_eco.toml --release
-j 8 --out build/signoff_release_eco`` ran on the leakage ECO database of
run ``r4`` (02:45 to 03:26, at commit 16985d8)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The leakage ECO database of run ``r5`` is the same as that of run ``r4``
(the same swaps, in another order), and its release run above gave the
same verdict.
