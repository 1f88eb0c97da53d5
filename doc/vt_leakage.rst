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
those of run ``r10`` (revision 1.2, ``runs/r10.rst``), whose clock stage
swapped 76 clock buffers and gates to a lower threshold voltage and whose
hold stage swapped 19 data-path cells to a higher one. The sign-off runs on
them are ``signoff_r10`` and ``signoff_r10_eco``.

Final database of run ``r10`` (``10_final.odb``):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             109,616  96.6   14,078.7    96.0   117.103       72.6
RVT             166      0.1    41.7        0.3    0.041         0.0
SLVT            3,640    3.2    537.7       3.7    44.181        27.4
standard cells  113,422         14,658.0           161.325
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

After the leakage ECO (``11_leakage_eco.odb``, 39,532 cells swapped in
four rounds, stage time 868 s at eight threads, no cell moved and no net
routed again):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             70,084   61.8   9,141.8     62.4   73.840        60.3
RVT             39,698   35.0   4,978.6     34.0   4.512         3.7
SLVT            3,640    3.2    537.7       3.7    44.181        36.1
standard cells  113,422         14,658.0           122.533
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

Standard-cell leakage at TT falls by 24.0%, from 161.3 to 122.5 uW. The
3,640 SLVT cells stay: the leakage ECO leaves clock-tree cells as they are,
and none of the others had the slack to go back to LVT. They now carry 36%
of the standard-cell leakage. The stage's own timing, on the final
database's parasitics with hold timed with ``scan_en`` free::

    before: ss setup 4.3 hold 7.2 ps, ff setup 289.6 hold 2.0 ps
    after:  ss setup 4.4 hold 13.1 ps, ff setup 289.8 hold 2.4 ps

No figure got worse; six swaps were taken back for hold. Its count of
pins over their slew or capacitance limit at SS and FF was 0 before and
after.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
