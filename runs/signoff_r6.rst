Sign-off runs of run r6
=======================

Both databases of run ``r6`` (``runs/r6.rst``; flow of commit 4a2507d,
hand-off views of commit 25d37c7, the stages through the timing ECO from
run ``r4``) went through a whole sign-off run in both modes at SS, TT and FF
on the command's own extraction, first with ``--record``, then with
``--release``:

* ``signoff_r6``: ``signoff run signoff/nyala_pmi.toml --record -j 7`` on
  cores 8 to 14, the final database (``10_final``), 05:52 to 06:37, at
  commit 25d37c7;
* ``signoff_r6_eco``: ``signoff run signoff/nyala_pmi_eco.toml --record -j
  8`` on cores 0 to 7, the leakage ECO database (``11_leakage_eco``), 06:18
  to 06:58, at commit 25d37c7;
* ``release_r6``: ``signoff run signoff/nyala_pmi.toml --release -j 6
  --out build/signoff_release`` on cores 9 to 14, 06:38 to 07:35, at
  commit ab99b0c, which holds the record of ``signoff_r6``;
* ``release_r6_eco``: ``signoff run signoff/nyala_pmi_eco.toml --release
  -j 7 --out build/signoff_release_eco`` on cores 0 to 6, 06:58 to 07:39,
  at commit 4a8938d, which holds the record of ``signoff_r6_eco``.

The command's last lines::

    signoff_r6:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.52 period_ns=1 setup_slack_ns=0.008828
    hold_slack_ns=0.002115 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff_r6_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.241 period_ns=1 setup_slack_ns=0.009317
    hold_slack_ns=0.002477 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    release_r6:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

    release_r6_eco:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nyala_pmi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs printed the same figures line as the run that recorded
them. The release bars add the comparison with the record (``record``, 16
figures within 2%) and fail on any open item; the pending list had only
the project's own ``clock_skew`` row at the start of ``release_r6``, which
the command does not judge, and was removed once the own checks of run
``r6`` had passed.

Figures of the items, from the reports of ``signoff_r6`` and
``signoff_r6_eco``:

=====================  =========================================  =========================================
item                   ``signoff_r6`` (final)                     ``signoff_r6_eco`` (leakage ECO)
=====================  =========================================  =========================================
setup, func, SS        +8.8 ps, ``u_cophase/compare_layer[0]`` to  +9.3 ps, the same path
                       ``g_side[0].g_layer[1].value[110]``
hold, func/shift, FF   +2.1 ps, ``u_scorer/s1_noise[13]`` to      +2.5 ps, ``u_scorer/s1_noise[17]`` to
                       ``candidate_noise[13]/SI``                 ``candidate_noise[17]/SI``
output hold, FF        +41.4 ps, ``apb_prdata[19]``                +52.3 ps, ``apb_prdata[19]``
port skew, clk, SS     16.4 ps (limit 50)                         16.4 ps
clock slew, TT         52.8 ps (limit 60)                         52.1 ps
IR drop                VDD 1.22%, VSS 1.93%                       VDD 1.22%, VSS 1.93%
power at TT            53.52 mW                                   53.24 mW
=====================  =========================================  =========================================

Against run ``signoff_r5`` (commit 8b1954e, without the clock stage), setup
at SS went from +9.3 to +8.8 ps and hold at FF from +2.5 to +2.1 ps on the
final database, and power at TT from 53.39 to 53.52 mW; clock slew at TT
stays under its limit (52.8 ps, limit 60 ps), and port skew at SS went from
20.7 to 16.4 ps. The worst paths at SS and FF of both runs are in
``runs/signoff_r6_worst_paths.txt``.
