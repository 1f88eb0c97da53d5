Gate-level reset check
======================

The first whole sign-off run failed ``gatesim`` on the routed netlist from
its second random start, with ``apb_pready`` and ``apb_irq`` high at the
bench's first check during ``presetn``. The routed netlist of that run no
longer exists, so the synthesized netlist of 020777e was run instead
(``signoff run ... --only gatesim``). The old bench failed there too, from
the second random start only::

    FAIL ce_tready 1 rpt_tvalid 1 after 2 edges of rst_n at cycle 2

Cause
-----

Both resets enter their domains through two-flop synchronizers without a
reset of their own, and the synchronizer output resets the domain
synchronously, so the port outputs are low from the second rising edge
that samples the pin low and every output holds its reset value from the
third. The bench counted reset edges at falling clock edges from time 0.
From a random start the clocks may begin high, and the bench's drive to 0
at time 0 then counted as an edge, so the check ran after only one rising
edge. In that start both synchronizer stages began at 0, and ``ce_tready``
still showed its random state. No output of the design lacks a reset.
That the routed netlist's failure on ``pclk`` had the same cause is
inferred from the same bench code, not reproduced.

Fix
---

The interface specification (section Resets) now states from which edge
each output holds its reset value, and the bench counts edges on rising
clock edges from the pin's first low sample and checks exactly that, for
each reset alone and both together.

=======================================  ======================================
run                                      result
=======================================  ======================================
gatesim on the synthesized netlist,      FAIL from seed 2 (every run)
old bench
gatesim on the synthesized netlist,      PASS, all 8 runs from seeds 1 to 3
new bench                                and all ones (434 s)
bench on RTL, new bench                  PASS, 8 runs, 14.1 s of simulation
=======================================  ======================================

The new check fails on bad input: with the value check moved one edge
early, the netlist run ``test=tlast`` fails from 8 of 24 random starts;
with the port check one edge early it fails from start 2; and an RTL copy
whose report output gate ignores the reset fails ``test=reset`` on 267 of
393 reset cycles, which the old bench let pass.

Not covered: a reset shorter than the stated 4 cycles, and a pin that
falls again right after release. The bench's random draws depend on the
start state, so a failing start does not replay the same test on RTL.
