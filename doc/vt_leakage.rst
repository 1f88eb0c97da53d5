Threshold voltages and leakage
==============================

The closure flow maps to LVT and uses SLVT only where setup repair needs
it, capped at 28% of the standard cells. The leakage ECO
(``flow/scripts/leakage_eco.tcl``, stage ``11_leakage_eco``) then swaps
cells in place to the next higher threshold, LVT to RVT and SLVT to LVT, in
order of setup slack and leakage gained, until RVT is at least 35% of the
standard cells, without making setup, hold, slew or capacitance worse at SS
and FF. Clock tree cells are not swapped, so insertion delay and skew stay
as built. The Vt variants of every cell family in the kit have the same
size, site, pin shapes and obstructions (``tests/vt/compare_footprints.tcl``
compares all 212 families), so a swap needs no new wiring.

Shares and leakage
------------------

Figures from ``tests/vt/leakage_report.tcl`` at TT (``make leakage_report``),
with the same input activity (0.1 toggles a cycle, duty 0.5, not the
workload's) and the final database's extracted parasitics for both
databases. Fill, tap and decap cells are not counted. The databases are
those of run ``r5`` (commit 8b1954e): the stages through the timing ECO are
those of run ``r4`` (commit ca7b393, built from an empty build folder), and
run ``r5`` added the hold stage after the ECO, which swapped one hold
buffer to RVT, and ran the final stage and the leakage ECO again
(``runs/r5.rst``). The sign-off runs on them are ``signoff_r5`` and
``signoff_r5_eco``.

Final database of run ``r5`` (``10_final.odb``):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             107,912  95.4   13,850.0    94.8   114.948       65.7
RVT             156      0.1    40.8        0.3    0.041         0.0
SLVT            5,076    4.5    718.4       4.9    60.057        34.3
standard cells  113,144         14,609.1           175.046
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

After the leakage ECO (``11_leakage_eco.odb``, 39,445 cells swapped in
four rounds, stage time 963 s at eight threads, no cell moved and no net
routed again):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             68,467   60.5   8,932.9     61.1   72.011        52.7
RVT             39,601   35.0   4,957.8     33.9   4.478         3.3
SLVT            5,076    4.5    718.4       4.9    60.057        44.0
standard cells  113,144         14,609.1           136.545
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

Standard-cell leakage at TT falls by 22.0%, from 175.0 to 136.5 uW. The
5,076 SLVT cells stay, since none had the slack to go back to LVT, and they
now carry 44% of the standard-cell leakage. The stage's own timing, on the
final database's parasitics with hold timed with ``scan_en`` free::

    before: ss setup 9.3 hold 11.2 ps, ff setup 261.1 hold 2.5 ps
    after:  ss setup 11.2 hold 11.5 ps, ff setup 261.1 hold 2.2 ps

Setup got better; hold at FF fell from 2.5 to 2.2 ps, above the stage's
hold floor of zero; one swap was taken back for hold in the third round.
Run ``r4`` (commit ca7b393, without the hold stage) gave the same database
after the leakage ECO, with 39,446 swaps: the one more was the hold buffer
that the hold stage of run ``r5`` swaps before it, and its final database
had 107,913 LVT and 155 RVT cells at 175.046 uW. The figures that sign-off
reads on both databases are in the README and in the run record
``runs/signoff_r5.rst``.

The earlier run ``signoff_r3`` (commit 537cccc, without the timing ECO,
which missed setup by 15.6 ps) gave 155.9 uW before and 117.8 uW after
39,485 swaps, at 2.8% SLVT; the larger SLVT share of run ``r4`` (4.5%) comes
from the setup repair of its clock tree and global route stages.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
