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

Figures from ``tests/vt/leakage_report.tcl`` at TT, with the same input activity (0.1 toggles a cycle, duty 0.5, not the workload's) and the
final database's extracted parasitics for both databases.
Fill, tap and decap cells are not counted. The database is the routed
database of run ``signoff_r3`` (commit 537cccc, without the timing ECO),
which does not meet timing, so the leakage ECO ran on the best routed
database and not on a closed one.

Routed database of run ``signoff_r3`` (``10_final.odb``):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             109,927  97.1   14,125.0    96.5   117.444       75.3
RVT             155      0.1    40.7        0.3    0.041         0.0
SLVT            3,175    2.8    466.3       3.2    38.443        24.7
standard cells  113,257         14,632.0           155.927
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

The leakage ECO on this database had swapped 23,097 cells in its first
round (RVT 20.5%, with one swap taken back for hold) when this table was
written, and had not finished, so the table after the ECO is not yet
given.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
