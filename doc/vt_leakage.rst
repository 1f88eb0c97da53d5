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
those of run ``r9`` (revision 1.1, ``runs/r9.rst``): run ``r8``'s layout
from its ECO stage on, whose ECO stage split three high-fanout nets under
12 buffers, whose clock stage swapped 134 clock buffers and gates to a
lower threshold voltage and whose hold stage swapped 3 data-path cells to a
lower one for setup and 5 to a higher one for hold. The sign-off runs on
them are ``signoff_r9`` and ``signoff_r9_eco``.

Final database of run ``r9`` (``10_final.odb``):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             108,854  95.2   13,966.4    94.7   116.195       65.4
RVT             141      0.1    36.6        0.2    0.036         0.0
SLVT            5,376    4.7    743.9       5.0    61.516        34.6
standard cells  114,371         14,747.0           177.747
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

After the leakage ECO (``11_leakage_eco.odb``, 39,889 cells swapped in
four rounds, stage time 810 s at eight threads, no cell moved and no net
routed again):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             68,965   60.3   8,957.4     60.7   72.393        52.3
RVT             40,030   35.0   5,045.7     34.2   4.561         3.3
SLVT            5,376    4.7    743.9       5.0    61.516        44.4
standard cells  114,371         14,747.0           138.470
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

Standard-cell leakage at TT falls by 22.1%, from 177.7 to 138.5 uW. The
5,376 SLVT cells stay: the leakage ECO leaves clock-tree cells as they are,
and none of the others had the slack to go back to LVT. They now carry 44%
of the standard-cell leakage. The stage's own timing, on the final
database's parasitics with hold timed with ``scan_en`` free::

    before: ss setup 3.8 hold 2.5 ps, ff setup 269.5 hold 3.0 ps
    after:  ss setup 4.8 hold 8.0 ps, ff setup 269.3 hold 3.2 ps

No figure got worse; two swaps were taken back for hold. Its count of
pins over their slew or capacitance limit at SS and FF was 0 before and
after. In run ``r8``, before the ECO stage split the slow nets, that count
was 95 before and 94 after, the slew miss at TT and FF that sign-off read
on both databases of that run (``runs/r8.rst``): run ``r8`` had 108,831
LVT, 140 RVT and 5,386 SLVT cells at 177.862 uW before the leakage ECO and
138.598 uW after 39,885 swaps.

Release 1.0 (run ``r6``, flow of commit 4a2507d) had 107,808 LVT, 129 RVT
and 5,207 SLVT cells at 177.110 uW before the leakage ECO and 138.486 uW
after 39,472 swaps (``runs/r6.rst``, ``runs/r7.rst``).

Earlier databases of the same stages, for comparison: run ``r5`` (commit
8b1954e, hold stage without the clock stage) had 107,912 LVT, 156 RVT and
5,076 SLVT cells at 175.046 uW before the leakage ECO and 136.545 uW after
39,445 swaps; run ``r4`` (commit ca7b393, neither stage) gave the same
database after the leakage ECO with 39,446 swaps. The clock stage's 123
SLVT buffers and 30 faster clock gates cost about 2 uW of standard-cell
leakage at TT. The figures that sign-off reads on both databases of run
``r9`` are in the README and in the run record ``runs/r9.rst``.

The earlier run ``signoff_r3`` (commit 537cccc, without the timing ECO,
which missed setup by 15.6 ps) gave 155.9 uW before and 117.8 uW after
39,485 swaps, at 2.8% SLVT; the larger SLVT share of run ``r4`` (4.5%) comes
from the setup repair of its clock tree and global route stages.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
