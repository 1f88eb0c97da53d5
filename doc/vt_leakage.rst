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
those of run ``r6`` (flow of commit 4a2507d): the stages through the timing ECO are
those of run ``r4`` (commit ca7b393, built from an empty build folder);
run ``r6`` added the clock stage, which swapped 153 clock buffers and gates
to a lower threshold voltage (123 buffers to SLVT), and the hold stage,
which swapped four cells to RVT, and ran the final stage and the leakage
ECO again (``runs/r6.rst``). The sign-off runs on them are ``signoff_r6``
and ``signoff_r6_eco``.

Final database of run ``r6`` (``10_final.odb``):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             107,808  95.3   13,839.8    94.7   114.803       64.8
RVT             129      0.1    33.4        0.2    0.033         0.0
SLVT            5,207    4.6    735.9       5.0    62.273        35.2
standard cells  113,144         14,609.1           177.110
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

After the leakage ECO (``11_leakage_eco.odb``, 39,472 cells swapped in
four rounds, stage time 971 s at eight threads, no cell moved and no net
routed again):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             68,336   60.4   8,903.2     60.9   71.728        51.8
RVT             39,601   35.0   4,970.0     34.0   4.484         3.2
SLVT            5,207    4.6    735.9       5.0    62.273        45.0
standard cells  113,144         14,609.1           138.486
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

Standard-cell leakage at TT falls by 21.8%, from 177.1 to 138.5 uW. The
5,207 SLVT cells stay: the leakage ECO leaves clock-tree cells as they are,
and none of the others had the slack to go back to LVT. They now carry 45%
of the standard-cell leakage. The stage's own timing, on the final
database's parasitics with hold timed with ``scan_en`` free::

    before: ss setup 8.8 hold 6.7 ps, ff setup 261.2 hold 2.1 ps
    after:  ss setup 9.3 hold 12.3 ps, ff setup 261.3 hold 2.5 ps

No figure got worse; one swap was taken back for hold in the third round.

Earlier databases of the same stages, for comparison: run ``r5`` (commit
8b1954e, hold stage without the clock stage) had 107,912 LVT, 156 RVT and
5,076 SLVT cells at 175.046 uW before the leakage ECO and 136.545 uW after
39,445 swaps; run ``r4`` (commit ca7b393, neither stage) gave the same
database after the leakage ECO with 39,446 swaps. The clock stage's 123
SLVT buffers and 30 faster clock gates cost about 2 uW of standard-cell
leakage at TT. The figures that sign-off reads on both databases are in
the README and in the run record ``runs/signoff_r6.rst``.

The earlier run ``signoff_r3`` (commit 537cccc, without the timing ECO,
which missed setup by 15.6 ps) gave 155.9 uW before and 117.8 uW after
39,485 swaps, at 2.8% SLVT; the larger SLVT share of run ``r4`` (4.5%) comes
from the setup repair of its clock tree and global route stages.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
