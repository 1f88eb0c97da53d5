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
those of run ``r8`` (revision 1.1, ``runs/r8.rst``), whose clock stage
swapped 140 clock buffers and gates to a lower threshold voltage and whose
hold stage swapped 8 data-path cells to a lower one for setup and 6 to a
higher one for hold. The sign-off runs on them are ``signoff_r8`` and
``signoff_r8_eco``.

Final database of run ``r8`` (``10_final.odb``):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             108,831  95.2   13,962.3    94.7   116.133       65.3
RVT             140      0.1    36.2        0.2    0.036         0.0
SLVT            5,386    4.7    745.4       5.1    61.694        34.7
standard cells  114,357         14,744.0           177.862
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

After the leakage ECO (``11_leakage_eco.odb``, 39,885 cells swapped in
four rounds, stage time 909 s at eight threads, no cell moved and no net
routed again):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             68,946   60.3   8,954.0     60.7   72.346        52.2
RVT             40,025   35.0   5,044.5     34.2   4.558         3.3
SLVT            5,386    4.7    745.4       5.1    61.694        44.5
standard cells  114,357         14,744.0           138.598
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

Standard-cell leakage at TT falls by 22.1%, from 177.9 to 138.6 uW. The
5,386 SLVT cells stay: the leakage ECO leaves clock-tree cells as they are,
and none of the others had the slack to go back to LVT. They now carry 45%
of the standard-cell leakage. The stage's own timing, on the final
database's parasitics with hold timed with ``scan_en`` free::

    before: ss setup 8.2 hold 5.8 ps, ff setup 268.7 hold 2.7 ps
    after:  ss setup 8.6 hold 7.7 ps, ff setup 268.6 hold 2.9 ps

No figure got worse; three swaps were taken back for hold. Its count of
pins over their slew limit, 95 before and 94 after, is of the slew miss at
TT and FF that sign-off reads on both databases of run ``r8``
(``signoff/pending``).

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
``r8`` are in the README and in the run record ``runs/r8.rst``.

The earlier run ``signoff_r3`` (commit 537cccc, without the timing ECO,
which missed setup by 15.6 ps) gave 155.9 uW before and 117.8 uW after
39,485 swaps, at 2.8% SLVT; the larger SLVT share of run ``r4`` (4.5%) comes
from the setup repair of its clock tree and global route stages.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
