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

After the leakage ECO (``11_leakage_eco.odb``, 39,485 cells swapped in
four rounds, 941 s, no cell moved and no net routed again):

==============  =======  =====  ==========  =====  ============  =====
flavour         cells    %      area um2    %      leakage uW    %
==============  =======  =====  ==========  =====  ============  =====
LVT             70,442   62.2   9,250.4     63.2   74.909        63.6
RVT             39,640   35.0   4,915.2     33.6   4.437         3.8
SLVT            3,175    2.8    466.3       3.2    38.443        32.6
standard cells  113,257         14,632.0           117.788
macros          6               7,373.5            773.400
==============  =======  =====  ==========  =====  ============  =====

Standard-cell leakage at TT falls by 24.5%, from 155.9 to 117.8 uW. The
3,175 SLVT cells stay, since none had the slack to go back to LVT, and they
now carry a third of the standard-cell leakage. The stage's own timing, on
the same parasitics with hold timed with ``scan_en`` free::

    before: ss setup -15.6 hold -6.9 ps, ff setup 245.0 hold -12.4 ps
    after:  ss setup -15.3 hold 0.2 ps, ff setup 245.0 hold -6.7 ps

No figure got worse, and the setup miss of the database it started from
remains. The own Vt check with the RVT floor (``make check_vt_eco``) passes on
it. Of sign-off on the ECO configuration (``signoff/nyala_pmi_eco.toml``),
only ``lock`` and ``frozen`` have run: ``frozen`` passes all 24 items
against the routed database (logic, placement, pins, outline, clock tree
and every routing layer kept), with 39,485 cells resized and none added,
removed or moved, and no net routed again. The whole run is still to
come.

The macro leakage comes from the SRAMs' Liberty views, which exist only at
the typical corner, so the macro figure and the totals that include it are
estimates. The standard-cell figures rest on the kit's TT Liberty alone.
