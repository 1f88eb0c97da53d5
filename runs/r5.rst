Run r5: hold stage after the ECO, final database to sign-off
=============================================================

Run ``r4`` (commit ca7b393, ``runs/r4.rst``) left one miss on the final
database: hold at FF 0.28 ps short on one scan hop in both modes (run
``signoff_r4``). Commit 8b1954e adds a stage ``9_eco_hold`` between the ECO
stage and the final stage. Its inputs are new, so the flow restarted from
the ECO database of run ``r4``: the stages up to the ECO are content-stamped
and were not run again (``make gds views leakage_gds leakage_report`` at
8b1954e in run ``r4``'s build folder, eight threads on cores 0 to 7).

Cause
-----

The sign-off line of run ``signoff_r4``::

    fail hold/func/FF: -0.000276 ns (at least 0), u_cophase/u_scorer/s2_noise_carry[0][26]$_DFF_P_/QN
      to u_cophase/candidate_noise[27]$_SDFF_PP0_/SI; 1 of 18953 endpoints miss, by 0.000276 ns in all

The hop is a scan stitch: the launching register's ``QN`` drives one hold
buffer (``u_cophase/hold19940``, ``BUFx2_ASAP7_75t_L``) into the next
register's scan input. The capturing register's clock leaves a different
cloned gate (``u_candidate_gate/u_icg_clone3``) 44 ps later than the
launching one at FF, and the data path is 47 ps long
(``runs/signoff_r4_worst_paths.txt``). The ECO stage repaired hold to 5 ps
of margin on the parasitics of the first detailed route, then took the
wires off every signal net and routed the block again from its guides; on
the new wires this hop came out 0.28 ps short. A repair that reroutes again
would meet the same uncertainty, so the last step must not change a wire.

Fix
---

``flow/scripts/hold_swap.tcl`` reads the extraction of the ECO database
(``9_eco.spef``, same extraction script as sign-off's input to the ECO
stage) and times hold at SS and FF with ``scan_en`` free, so that the
shift hops are included. For every hold path under 2 ps it takes, of the
path's data cells that are not in a clock network and have a twin one
threshold higher of the same footprint, the one with the most setup slack
at SS, and swaps it (LVT to RVT, SLVT to LVT). A swap stays only if the cell
keeps 10 ps of setup slack. No cell moves and no pin changes, so no net is
routed again; the kit's Vt twins share footprints (``tests/vt``, as for the
leakage ECO). The swap procedures are shared with the leakage ECO
(``flow/scripts/vt_swap.tcl``).

The stage's lines::

    hold_swap: before: ss setup 9.3 hold 11.2 ps, ff setup 261.1 hold -0.3 ps
    hold_swap: round 1: 1 paths under 2.0 ps, 1 swapped, 0 back for setup
    hold_swap: after: ss setup 9.3 hold 11.2 ps, ff setup 261.1 hold 2.5 ps
    hold_swap: 1 cells swapped in place, no cell moved and no net routed again

One path was under 2 ps, and the stage swapped its hold buffer
``u_cophase/hold19940`` from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``
(340 s with the extraction read; extraction of the ECO database 4 min).
The leakage ECO of run ``r4`` had made the same swap among its 39,446, which
is why run ``signoff_r4_eco`` passed hold at +2.2 ps.

Stages after it
---------------

==================  ========  ==============================================
stage               time      result
==================  ========  ==============================================
ECO extraction      4 min     ``9_eco.spef``
hold stage          340 s     1 swap; FF hold -0.3 to +2.5 ps on its extraction
final and GDS       106 s     113,144 cells, 14,609.1 um2 of cells
views               4 min     LEF and both Liberty models equal the committed ones byte for byte
leakage ECO         963 s     39,445 swaps, RVT 35.0%, SLVT 4.5%
==================  ========  ==============================================

The timing views' own lines on the final database (``make views``)::

    views ss func, extracted: setup WNS 0.009 TNS 0.000 hold WNS 0.011 TNS 0.000 ns
    views ff functional, no input drivers, extracted: setup WNS 0.264 TNS 0.000 hold WNS 0.003 TNS 0.000 ns
    views ss shift, extracted: setup WNS 0.836 TNS 0.000 hold WNS 0.028 TNS 0.000 ns

The leakage ECO started from FF hold +2.5 ps and ended at +2.2 ps (its hold
floor is zero), with one swap fewer than in run ``r4``, since the buffer
above is already RVT::

    before   113144  107912     156    5076       9.3      11.2     261.1       2.5
    after    113144   68467   39601    5076      11.2      11.5     261.1       2.2

The sign-off runs on both databases are recorded in ``runs/signoff_r5.rst``.
