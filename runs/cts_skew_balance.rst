Measured balancing of the clk tree
==================================

The specification (section Clock tree) allows each clock 450 ps of insertion
delay and 100 ps of skew at SS. On the retimed netlist's placement (run
``cts_r2``) the tree stage gave ``clk`` 390.3 to 595.5 ps and 205.2 ps of
skew in the clock check with the flow's wire settings. This run rebuilt the
tree stage from the same ``6_detail_place.odb``, three threads pinned, and
judged each change at the tree stage alone.

Cause
-----

The tree builder puts the 126 gates of ``clk`` on one tree and the 432
ungated registers on a second, builds a tree below each gate and then adds
delay buffers to bring every branch up to the latest one. Clock paths read
at SS with ``report_checks -format full_clock_expanded`` showed three
things:

* the clock pin itself took 73 to 82 ps, and the first tree buffer 48 to
  54 ps. The constraints drive every input with a ``BUFx2``, and it saw
  22 fF of root wire with a 175 ps slew;
* the balancer's delay buffers overshot. The ungated tree sat behind eight
  of them (183 ps), and the 49 registers of ``u_scorer/g_gate[14]`` behind
  seven, at 584 to 594 ps, while the latest branch without any delay buffer,
  ``g_gate[2]`` (1,594 registers), reached 533 ps;
* the gated branches of the scorer are deep by structure. For
  ``g_gate[2]`` the path is the pin and four buffers to the gate, the gate
  (23 ps) and six buffer levels below it (210 ps).

With a buffer at the pin and the balancer's delay buffers taken out, the
latest leaf net (the mean of the register pins on one leaf buffer) was
520.1 ps, below ``g_gate[3]`` whose clock pin was at 256.4 ps; the earliest
was 282.5 ps. That latest leaf sets the insertion delay of any tree built by
adding delay, so 450 ps cannot be met by balancing alone.

Fix
---

``flow/scripts/cts.tcl`` now does three things after the tree builder:

* a ``BUFx24`` beside the ``clk`` pin drives the root wires, so the pin
  sees one input (6 ps, 19 ps slew);
* the tree builder's delay buffers on ``clk`` are taken out;
* the tree is balanced by measured arrivals. Every leaf net is held to the
  mean arrival of its register pins, and the target is the latest leaf. Each
  pass puts a chain of ``BUFx4`` in front of the highest buffer or gate whose
  leaves are all early by at least one buffer, and registers that share a
  net with other buffers or gates get a chain of their own. The buffer delay
  is measured on the chains after each pass, and the fourth pass rounds up
  from 0.7 of a buffer::

    cts: 100 delay buffers of the tree builder taken out
    cts: balance pass 1, 130 buffers of 29.9 ps, leaves from 328.1 ps to a target of 520.1 ps
    cts: balance pass 2, 257 buffers of 31.5 ps, leaves from 413.8 ps to a target of 520.1 ps
    cts: balance pass 3, 144 buffers of 32.8 ps, leaves from 453.6 ps to a target of 520.1 ps
    cts: balance pass 4, 291 buffers of 32.4 ps, leaves from 485.0 ps to a target of 520.1 ps

The SRAM clock pins are hung on the tree afterwards as before, at 488.8 to
517.6 ps.

Results
-------

Figures at SS with placement parasitics and the clock wires at M5's
resistance; the clock check is ``tests/clock/check_clock.tcl`` without a
SPEF.

=============================  ==================  ==================
figure                         tree stage of       this run
                               ``cts_r2``
=============================  ==================  ==================
clk insertion, clock check     390.3 to 595.5 ps   396.5 to 531.3 ps
clk skew, clock check          205.2 ps            134.8 ps
pclk, clock check              158.5 to 201.3 ps,  unchanged
                               42.8 ps
setup WNS / TNS, tree built    -182 ps / -71.4 ns  -144 ps / -42.9 ns
hold WNS / TNS, tree built     -103 ps / -45.9 ns  -79 ps / -20.5 ns
setup WNS / TNS, after repair  -4 ps / -0.05 ns    +4 ps / 0.0 ns
hold WNS / TNS, after repair   -103 ps / -46.0 ns  -79 ps / -21.0 ns
delay buffers on clk           100                 822 ``BUFx4`` and one
                                                   ``BUFx24``
cells after setup repair       128,239             128,928
area after setup repair        17,527.8 um2        17,581.4 um2
stage time                     484 s, 8 threads    1,032 s, 3 threads
=============================  ==================  ==================

The setup repair at SS ended with no failing endpoint::

    7_cts_tree: ss setup WNS -0.144 TNS -42.857 hold WNS -0.079 TNS -20.536 ns, cells 128892 (SLVT 0.0%, RVT 134), area 17572.0 um2
    [INFO RSZ-0094] Found 895 endpoints with setup violations.
    7_cts_setup: ss setup WNS 0.004 TNS 0.000 hold WNS -0.079 TNS -21.018 ns, cells 128928 (SLVT 1.8%, RVT 134), area 17581.4 um2

The clock check reads the same figures on the repaired database as on the
built tree. Builds of the tree alone took about two minutes longer with the
balancing, on three threads. The chains are placed at their node and
legalized by the detailed placement that follows, whose largest move stayed
at 17.9 um as before.

What was tried
--------------

Each line is one tree build from the same placement, read by the clock
check:

======================================================  ================  =======  ================================================
change                                                  clk insertion     skew     reading
======================================================  ================  =======  ================================================
tree stage as in ``cts_r2``                             390.3 to 595.5    205.2    the starting point
``BUFx24`` at the pin before the tree builder           417.1 to 687.5    270.4    the builder no longer moved the gates to their
                                                                                   registers (``u_tp2_gate`` stayed 62 um away), so
                                                                                   gates drove 12 to 16 fF (89 to 112 ps), and the
                                                                                   balancer added 158 delay buffers
``BUFx24`` at the pin after the tree builder            343.7 to 545.6    201.9    46 to 50 ps earlier everywhere, skew unchanged
own delay buffers per gate from the root net            537.4 to 717.0    179.7    18 long wires on the root net slowed every
                                                                                   gate by about 130 ps
the same from a second buffer at the pin, seven groups  425.4 to 569.4    144.0    the gates arrived at 274 to 304 ps, no earlier
                                                                                   than through the tree: the wire, not the
                                                                                   buffer count, sets their arrival
clusters of 50 sinks within 60 um, read unbalanced      -                 -        latest leaf below ``g_gate[3]`` 497 ps against
                                                                                   520, but ``u_tp2_gate`` 547 against 499
measured balancing, step assumed 20 ps                  386.2 to 572.4    186.1    a buffer is 30 to 33 ps, so it overshot by 45
                                                                                   ps; this build also took out the delay buffers
                                                                                   of ``pclk`` by mistake
measured balancing, step measured, five passes          386.5 to 539.7    153.2    registers beside other nodes on one net stayed
                                                                                   early
the same with chains for those registers (kept)         396.5 to 531.3    134.8
leaves held at mid-range instead of mean                401.6 to 536.6    135.0    no better, setup WNS -172 ps
======================================================  ================  =======  ================================================

Misses and what was not checked
-------------------------------

The tree still misses both limits of the specification: 531.3 ps of
insertion against 450 and 134.8 ps of skew against 100. The skew figure
compares the latest late arrival with the earliest early one, so the 5%
derates add about 0.1 of the insertion delay (about 45 ps) to the spread
of the arrivals themselves. What is left of the spread is one buffer step
(about 32 ps) between leaves and up to 30 ps inside one leaf net, for
instance 455.1 to 483.7 ps over the 53 registers of
``g_lane[2].u_lane/u_input_gate``. Insertion is set by the scorer's gated
branches (about 220 ps from the pin to their gates and 230 to 260 ps below
them), and needs a different structure there: the largest gates cloned
beside their register groups, or those branches built with fewer levels,
neither of which was tried.

The worst endpoint of the built tree was the enable of a clock gate
(``u_cophase/u_tp2_gate/u_icg/ENA``, -144 ps), because a gate's clock pin
sits at the top of its branch while its enable comes from registers at the
leaves. Setup repair closed it, but every clock gate check depends on that
difference, and a later change of the tree moves it.

The hold stage (``cts_hold.tcl``, SS and FF, scan enable left free) then
ran on the repaired database, three threads, in 1,215 s (499 s on eight
threads in ``cts_r2``). It started from less hold to repair and ended far
closer::

    7_cts_setup: ss setup WNS 0.004 TNS 0.000 hold WNS -0.067 TNS -19.267 ns, ff setup WNS 0.260 TNS 0.000 hold WNS -0.060 TNS -46.993 ns
    [INFO RSZ-0046] Found 6295 endpoints with hold violations.
        final |       0 |      35 |            0 |    +3.2% | -47.772 | -286.462 | u_cophase/tp2_product[1][108]$_DFF_P_/SE
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    7_cts: ss setup WNS -0.004 TNS -0.004 hold WNS 0.012 TNS 0.000 ns, ff setup WNS 0.218 TNS 0.000 hold WNS -0.011 TNS -0.040 ns, cells 139854 (SLVT 1.6%, RVT 134), area 18377.9 um2

=====================  ==========================  ==========================
``7_cts``              ``cts_r2``                  this run
=====================  ==========================  ==========================
SS setup WNS / TNS     -4 ps / -0.049 ns           -4 ps / -0.004 ns
SS hold WNS / TNS      -41 ps / -0.671 ns          +12 ps / 0.000 ns
FF setup WNS           +236 ps                     +218 ps
FF hold WNS / TNS      -42 ps / -1.543 ns          -11 ps / -0.040 ns
cells, area            138,071, 18,244.5 um2       139,854, 18,377.9 um2
=====================  ==========================  ==========================

The clock check reads the same 396.5 to 531.3 ps and 134.8 ps on ``7_cts``.
The hold repair still stops with RSZ-0064 on a few endpoints at FF, and its
worst line names a scan enable pin (``SE``), whose hold is timed here with
``scan_en`` left free.

Not checked in this run: the routed figures (the clock check with a SPEF),
global routing with the 822 added buffers on the clock nets, the slew at the
tree's pins, and the shift mode apart from the hold repair above. A full run must watch the clock check after routing, where the
placement estimate of the wires no longer holds, the hold repair at both
corners, and the clock gate enables after each repair.
