Clock gate cloning
==================

The specification (section Clock tree) allows ``clk`` 450 ps of insertion
delay and 100 ps of skew at SS. The tree stage of the previous run reached
531 ps and 135 ps at placement, and its record named the structure as the
cause: the scorer's ``g_gate[2]`` drives 1,594 registers, and the tree
builder put six buffer levels (210 ps) below the gate. That branch set the
latest leaf, and every other branch was delayed up to it.

Fix
---

``flow/scripts/cts.tcl`` now clones each clock gate that drives more than
a set number of registers before the tree is built. The gate's registers
are split into groups by halving along the longer side of their spread
until each group is small enough. The first group keeps the gate, moved to
its centroid. Each further group gets a clone at its centroid with the same
master, the same ``CLK``, ``ENA`` and ``SE`` nets and a clock net of its
own. Sign-off's equivalence check treats clock gates as enables and its
frozen-logic rules allow cloned gates, so no exception is needed.

Judged at the tree stage, on one placement (run ``place_r3``, netlist of
020777e), four threads, with the clock check ``tests/clock/check_clock.tcl``
on placement parasitics and the flow's clock wire settings:

=========================  ===========  ===============  ===============  =========
tree                       clones       leaf target      clk insertion    clk skew
=========================  ===========  ===============  ===============  =========
no cloning                 0            463.4 ps         371.0-472.5 ps   101.5 ps
groups of at most 64       89 (47)      450.3 ps         350.1-463.4 ps   113.3 ps
groups of at most 128      21 (13)      436.3 ps         342.8-445.8 ps   103.0 ps
=========================  ===========  ===============  ===============  =========

The clone counts give the number of gates cloned in parentheses. The last
row was measured on ``7_cts_setup.odb`` of the main run, after setup
repair, which does not touch the clock nets. Groups of 128 were kept: they
take 27 ps off the latest leaf and bring the insertion delay under the
limit at placement. Groups of 64 gave earlier leaves and a wider spread;
the cause was not traced.

The skew is still 3 ps over the limit at placement, and the routed figures
are read on sign-off's parasitics. The ``pclk`` tree is unchanged (163.5 to
210.6 ps, 47.1 ps).

The main run's tree stage then repaired setup to +5 ps at SS (333 s) and
hold to +10 ps at SS and +9 ps at FF (410 s, 112,919 cells).
