Sign-off runs of run r4
=======================

Both databases of run ``r4`` (commit ca7b393, built from an empty build
folder, ``runs/r4.rst``) went through a whole sign-off run in both modes
at SS, TT and FF on the command's own extraction, with ``--record``, side by
side on this machine:

* ``signoff_r4``: ``signoff run signoff/nyala_pmi.toml --record -j 7`` on
  cores 0 to 6, the final database with the timing ECO (``10_final``),
  01:22 to 02:10;
* ``signoff_r4_eco``: ``signoff run signoff/nyala_pmi_eco.toml --record -j
  8`` on cores 7 to 14, the leakage ECO database (``11_leakage_eco``),
  01:30 to 02:14.

The command's last lines::

    signoff_r4:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.385 period_ns=1 setup_slack_ns=0.009311
    hold_slack_ns=-0.000276 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF FAIL nyala_pmi (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
    levels, faults, record

    signoff_r4_eco:
    figures: bench_report_cycles=46695 synth_cells=1.0452e+05 die_area_um2=50925 core_area_um2=50409
    cell_area_um2=14609 wire_length_um=5.6589e+05 power_mw=53.105 period_ns=1 setup_slack_ns=0.011164
    hold_slack_ns=0.002167 timed_endpoints=38184 exceptions=10 excepted_endpoints=224 max_delays_ns=1
    SIGNOFF PASS nyala_pmi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The only failure of ``signoff_r4``::

    FAIL  slack        34 of 36 items passed, 1055 s
      fail hold/func/FF: -0.000276 ns (at least 0), u_cophase/u_scorer/s2_noise_carry[0][26]$_DFF_P_/QN
        to u_cophase/candidate_noise[27]$_SDFF_PP0_/SI; 1 of 18953 endpoints miss, by 0.000276 ns in all
      fail hold/shift/FF: the same path

The pending row for it was written while the run went on, after its slack
check had printed, so this run's verdict lists it as failed; the row in
``signoff/pending`` gives the figure and the cause.

==============  ==============================  ==============================  ==============================
check           ``signoff_r3`` (537cccc, ECO=0)  ``signoff_r4``                 ``signoff_r4_eco``
==============  ==============================  ==============================  ==============================
setup, SS       -15.6 ps, 24 endpoints          +9.3 ps                         +11.2 ps
hold, FF        -7.8 ps, 39 endpoints           -0.28 ps, 1 endpoint            +2.2 ps
clock slew, TT  69.0 ps at 23 pins              passes                          passes
rtl             10 registers differ (open)      passes (7 of 7)                 passes (7 of 7)
rebuilt         no views                        passes                          not applicable (no views listed)
frozen          not applicable                  not applicable                  passes (24 of 24)
IR drop         VDD 1.01%, VSS 1.94%            VDD 1.22%, VSS 1.93%            VDD 1.22%, VSS 1.92%
power, TT       53.5 mW                         53.4 mW                         53.1 mW
drc             passes                          passes                          passes
==============  ==============================  ==============================  ==============================

The worst paths at SS (setup) and FF (hold) of both runs are in
``runs/signoff_r4_worst_paths.txt``. The setup path of ``signoff_r4`` runs
from ``u_sequencer/cop_start`` to ``u_cophase/ram_wdata[28]``.

A run with ``--release`` on the
leakage ECO configuration was started after these runs; its verdict is in
the README if it ended before the record was committed.
