Nyala-PMI integration notes
===========================

``nyala_pmi`` is delivered as a flat ASAP7 hard block with six SRAM macros,
one supply pair (``VDD`` and ``VSS``) and two clocks. Its sign-off corner is
SS (0.63 V, 100 C) at 1.0 GHz, with hold also checked at FF. Chip
integration places it as one macro beside the channel estimator, which sits
in the block's north-east notch, and reads it through the views below.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the leakage ECO
database ``build/pnr/11_leakage_eco.odb``, the database handed off. The
ECO's threshold voltage swaps change port paths as well (output hold at FF
on ``apb_prdata[19]`` is +41.4 ps on the final database and +52.3 ps on the
leakage ECO database in runs ``signoff_r6`` and ``signoff_r6_eco``), so no
view is taken from the final database.

``make views_commit`` copies the abstract and the two timing models into
``views/``, where they are committed. The sign-off of the leakage ECO
database (``signoff/nyala_pmi_eco.toml``) compares the committed copies
with the ones just built (the abstract exactly, Liberty figures within 1%
or 0.5 ps). The sign-off of the final database makes no such comparison,
since none of its views is built. The layout, netlist, parasitics and
constraints are rebuilt and never committed. The committed abstract and
models are those of the leakage ECO database of run ``r10``.

=============  ===============================================  ========================================================
view           file                                             contents
=============  ===============================================  ========================================================
layout         ``nyala_pmi.gds``                                the leakage ECO layout, with the six SRAMs as empty cells
abstract       ``nyala_pmi.lef``                                outline, signal pins, ``VDD`` and ``VSS`` on M9, and
                                                                obstructions on every layer cut back to the L
timing models  ``nyala_pmi_ss.lib``, ``nyala_pmi_ff.lib``       functional mode, one corner each, clock latency included
netlist        ``nyala_pmi.v``                                  the leakage ECO netlist without filler and tap cells
parasitics     ``nyala_pmi_ss.spef``, ``nyala_pmi_ff.spef``     extraction of the leakage ECO database, one for each corner
constraints    ``nyala_pmi_func.sdc``, ``nyala_pmi_shift.sdc``  the constraints of each mode as resolved on the layout
scan chains    ``nyala_pmi_scan_chains.txt``                    chain, clock, position and name of every scan flop
=============  ===============================================  ========================================================

Each corner's model and SPEF are written in an OpenROAD session that has
only that corner's Liberty loaded, because with both corners loaded
``write_timing_model`` gives the fast model the slow corner's
clock-to-output. The models are written from the
functional constraints without their ``set_driving_cell`` lines, because
``write_timing_model`` would otherwise count the port driver into every arc
from the clock pins and make hold at the top look better than it is. The
top applies its own drivers to the block's pins.

The kit has one extraction rule set, so both SPEF files carry the same
resistance and capacitance. The mode constraints are written by
``write_sdc`` after the mode's own SDC has been read on the slow SPEF. Their
port delays therefore name a register clock pin of this netlist as
``-reference_pin``, the one nearest the mean clock arrival at SS, and they
apply to this netlist only.

Outline
-------

The outline is an L, fixed at RTL freeze: a 318.60 x 159.84 um rectangle
less a north-east notch of 127.008 x 79.380 um (specification, Floorplan).
The vertices, counter-clockwise from the origin at the south-west corner,
are in um:

======  =========  =========
vertex  x          y
======  =========  =========
1       0.000      0.000
2       318.600    0.000
3       318.600    80.460
4       191.592    80.460
5       191.592    159.840
6       0.000      159.840
======  =========  =========

The core is set 0.54 um inside the die on every side. The kit's technology
LEF defines no OVERLAP layer, so the abstract can state only the bounding
rectangle as its size. Its obstructions on every layer are cut back to the
L, which leaves the notch free for routing. A tool that places by the
bounding box will see the estimator overlap the block, and that overlap is
expected in the notch and nowhere else.

Pins
----

Pins are 0.024 x 0.2 um, on the routing tracks of their layer and spread
evenly over their span in the order given. The positions below are pin
centres, read from the abstract of the placed database of commit 020777e.
Only the floorplan places pins, so the final and the leakage ECO database
keep them.

============================  =======================================================  =====  ==================================  ====
interface                     ports, in order                                          layer  pin centres (um)                    pins
============================  =======================================================  =====  ==================================  ====
channel estimates             ``ce_*`` by name, south to north                         M4     x = 191.492, y = 82.764 to 157.548  131
core clock, reset and report  ``clk``, ``rst_n``, ``rpt_*`` by name, west to east      M5     y = 0.100, x = 139.212 to 213.420   69
APB                           ``pclk``, ``presetn``, ``apb_*`` by name, west to east   M5     y = 0.100, x = 214.524 to 305.148   84
scan                          ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]``     M5     y = 159.740, x = 3.420 to 188.172   65
                              side by side for i = 0 to 31, west to east
============================  =======================================================  =====  ==================================  ====

The estimate pins lie on the inner vertical edge of the notch and reach
0.2 um west from it. The clock, reset, report and APB pins lie on the south
edge between the macro row and the 256x32 SRAM in the south-east corner.
The scan pins lie on the north edge of the west part. Signals use M1 to M7,
and M8 and M9 carry the grid.

Channel estimator at the notch
------------------------------

The channel estimator is placed in the notch, with its west edge against
the block at x = 191.592 um, and its stream pins face the estimate pins at
the same heights on M4. The block has no cell, wire or grid strap in the
notch. ``rst_n`` also resets the estimator's end of the stream (interface
description, Integration).

The estimate stream is budgeted as an abutted connection. The estimator's
outputs, with their wires to the pins, must arrive within 350 ps of the
clock edge as it reaches the block's registers, and ``ce_tready`` must reach
the estimator's registers within the same 350 ps. The estimator is
therefore clocked from the same ``clk`` tree, with its latency matched to
the block's mean register arrival. ``ce_tready`` is sized for a load of
4 fF, and the inputs for a driver no weaker than ``BUFx2_ASAP7_75t_R``.

Clocks and resets
-----------------

``clk`` and ``pclk`` are unrelated. Inside the block every crossing between
them goes through a synchronizer or a qualified holding register
(specification, Clocks, resets and crossings), so the top needs no timing
between the two clocks at the block's pins.

===========  ==========  ==========  ======================  ===========================================================
clock        functional  scan shift  uncertainty             ports timed on it
===========  ==========  ==========  ======================  ===========================================================
``clk``      1.0 ns      10 ns       30 ps setup, 8 ps hold  ``ce_*``, ``rpt_*``, ``rst_n``, ``scan_en``, chains 0 to 30
``pclk``     5.0 ns      10 ns       30 ps setup, 8 ps hold  ``apb_*``, ``presetn``, chain 31
===========  ==========  ==========  ======================  ===========================================================

The timing models carry each clock's insertion delay from its pin to the
registers as clock tree path arcs, and the top balances its own tree
against them. The specification allows at most 450 ps of insertion and
100 ps of skew at SS for each tree.

Both resets are active low and may change at any time relative to their
clock. Each passes a two-flop synchronizer inside the block and then drives
synchronous resets only. ``presetn`` also passes one on ``clk``
(``u_presetn_core_sync``), and the APB domain's reset another
(``u_prst_core_sync``), which together clear the core's done request and
its error flag. From power-up, every output is known once both resets have
been held for their minimum length, with no value deposited inside the
block. The specification (Clocks, resets and crossings,
Resets) sets their minimum lengths:

===========  ==================  ==============================
reset        minimum length      input delay in the constraints
===========  ==================  ==============================
``rst_n``    4 ``clk`` cycles    500 ps against ``clk``
``presetn``  4 ``pclk`` cycles   500 ps against ``pclk``
===========  ==================  ==============================

Port budgets
------------

The constraints give the port delays below, each at least as hard as the
limit that the block's sign-off holds it to. Delays count from the clock
edge at the mean arrival of the clock at the block's registers, not at the
clock pin, and are given as maximum / minimum. Every input is driven by
``BUFx2_ASAP7_75t_R`` in both modes.

===================================================================  =====  =====  ===========  ============  ================================  ==============
ports                                                                mode   clock  input delay  output delay  load                              sign-off limit
===================================================================  =====  =====  ===========  ============  ================================  ==============
``ce_tdata``, ``ce_tvalid``, ``ce_tlast`` in, ``ce_tready`` out      func   clk    350 / 0 ps   350 / 0 ps    4 fF                              0.35 ns, 4 fF
``rpt_tready`` in, ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast`` out  func   clk    500 / 0 ps   500 / 0 ps    10 fF                             0.5 ns, 10 fF
``apb_*``                                                            func   pclk   2250 / 0 ps  2250 / 0 ps   5 fF                              2.25 ns, 5 fF
``rst_n``, ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``        func   clk    500 / 0 ps   500 / 0 ps    5 fF                              0.5 ns, 5 fF
``presetn``, ``scan_in[31]``, ``scan_out[31]``                       func   pclk   500 / 0 ps   500 / 0 ps    5 fF                              0.5 ns, 5 fF
every port                                                           shift  own    3000 / 0 ps  3000 / 0 ps   5 fF, 10 fF on ``rpt_*`` outputs  3.0 ns, 5 fF
===================================================================  =====  =====  ===========  ============  ================================  ==============

``rpt_tready`` drives the enables of the report skid buffer directly, so it
is the one input without a register beside its pin, and an input delay of
500 ps leaves it about 400 ps inside the block. The UCI encoder is across
the modem, so the top's wiring and any registers between the block and the
encoder must fit in the 500 ps that the block leaves outside, in both
directions. ``scan_en`` is held at 0 in the functional mode and at 1 in scan
shift, and the timing models cover the functional mode only. Crossings
between the clocks are bounded at 1000 ps inside the block in both modes.
``presetn`` also enters a synchronizer on ``clk``, so in scan shift its
bound from ``pclk`` is 4000 ps, the 3000 ps allowed outside the block and
1000 ps inside.

Power grid
----------

The block's supply pins are its ``VDD`` and ``VSS`` straps on M9, which run
north to south. The grid below them is:

=====  ==========  ========  ========  ==================================
layer  direction   width     pitch     purpose
=====  ==========  ========  ========  ==================================
M1     horizontal  0.018 um  0.54 um   rails along the rows
M2     horizontal  0.018 um  0.54 um   rails along the rows
M5     vertical    0.12 um   5.4 um    reach the SRAMs' M4 supply pins
M6     horizontal  0.288 um  5.4 um    join M5 to M7
M7     vertical    0.544 um  10.8 um   carry M8 down to M6
M8     horizontal  1.6 um    10.8 um   join M7 to M9
M9     vertical    1.6 um    12.5 um   block supply pins
=====  ==========  ========  ========  ==================================

Each layer above M2 holds one ``VDD`` and one ``VSS`` strap in every pitch.
On M9 the westernmost straps are ``VSS`` at x = 1.74 um and ``VDD`` at
x = 3.74 um. West of the notch the M9 straps run the full height, and east
of x = 191.592 um they stop at y = 79.46 um, below the notch. The top joins
the block on M9 from above. The block's IR analysis feeds each rail at bump
pads of 16 um, 50 um apart for each rail, with the two rails offset by
25 um in both directions and each pad joining the M9 straps of its rail
under it. A top grid or bump plan that feeds the straps more sparsely gives
more drop than the block's analysis shows.

Power and IR drop
-----------------

The specification allows 3% of static drop on each rail. That is the
block's share, measured from its own M9 feed points. The drop of the
package and the top-level grid down to those points adds to it and belongs
to the chip's budget. The SRAMs are counted at 4 mW for each 256x128 and
1 mW for the 256x32, figures set by the specification rather than taken
from a memory model.

The figures below are from the whole sign-off runs of run ``r10``
(revision 1.2): ``signoff_r10`` on the final database and
``signoff_r10_eco`` on the leakage ECO database, the one to hand off. Clock
figures come from the project's clock check (``tests/clock/check_all.sh``)
on the parasitics of the first sign-off run of the final database of run
``r10``, in the functional mode; the leakage ECO keeps every clock tree
cell. Run ``r6`` (release 1.0) is beside it.

=====================================  ======  ==========================  ==========================
figure                                 limit   run ``r10``                 run ``r6``
=====================================  ======  ==========================  ==========================
power at TT on the sustained workload  none    53.2 mW (53.0 after ECO)    53.5 mW (53.2 after ECO)
static IR drop on ``VDD``              3%      1.03%                       1.22%
static IR drop on ``VSS``              3%      1.92% (1.91% after ECO)     1.93%
``clk`` insertion delay at SS          450 ps  316.4 to 406.4 ps           334.5 to 424.3 ps
``clk`` skew at SS                     100 ps  90.0 ps                     89.8 ps
``clk`` insertion and skew at TT       450 ps  236.6 to 308.5 ps, 71.8 ps  255.8 to 329.2 ps, 73.5 ps
``clk`` insertion and skew at FF       450 ps  191.2 to 253.6 ps, 62.4 ps  210.8 to 276.3 ps, 65.5 ps
``pclk`` insertion delay at SS         450 ps  159.5 to 205.9 ps           153.8 to 193.4 ps
``pclk`` skew at SS                    100 ps  46.4 ps                     39.7 ps
=====================================  ======  ==========================  ==========================

In the shift mode ``clk`` reaches 316.4 to 402.8 ps and 86.4 ps of skew
at SS in run ``r10``. Skew here is the latest register arrival with the late
derate (1.05) less the earliest with the early derate (0.95), as
``report_clock_latency`` gives it; without the derates the ``clk`` spread
at SS is smaller by about 40 ps.

Both runs' power figures rest on the typical-only SRAM views and on the
SRAM powers that the specification sets, so they are estimates. Sign-off's
own clock checks, port skew at the port registers and clock slew at TT,
pass on both databases of runs ``r6`` and ``r10``, and so do the specification's
``clk`` and ``pclk`` limits above. An integrator should still budget the
``clk`` latency from the block's timing views, which give it at each
port.

Scan
----

The block has full scan with 32 chains of at most 500 flops, stitched by
placement. Chains 0 to 30 hold only ``clk`` flops and chain 31 only
``pclk`` flops, so no chain changes clock and none has a lockup latch. On
the databases of run ``r10`` chains 0 to 30 hold 286 or 287 flops each
and chain 31 holds 169.

In scan shift the tester drives ``scan_en`` high and both clocks at 10 ns,
and every clock gate passes its clock through its test enable. The kit's
scan flop has only an inverting output, so every flop inverts the data it
passes on, and a chain of odd length delivers its input inverted at
``scan_out``. The chain listing gives each chain's length and order.
``make scan_shift`` shifts a pattern through every chain of the final
netlist in a Verilator testbench and checks it at each ``scan_out``, and
``make scan_shift_bad`` must fail on the same netlist with chain 5 cut.
Capture uses the functional clocks. No test patterns and no capture-mode
constraints are part of the hand-off.

SRAM models
-----------

The six SRAMs are the kit's example memories, ``fakeram_256x128`` (five)
and ``fakeram7_256x32`` (one). Their views limit what the hand-off shows:

* Their Liberty views are typical only (0.7 V, 25 C). The block's timing at
  SS and FF uses that view with a derate of 10% early and late, in place of
  the 5% on every other cell, so every figure on a path through an SRAM,
  the timing models included, is an estimate.
* They have no layout. The GDS holds each as an empty cell, and a real
  memory's layout must be merged in before the chip's DRC and LVS.
* The kit's simulation models OR each write into the old word and drive X
  after an idle cycle, so the testbench uses plain-write models of the two
  macros in ``tb/macros``. A real memory must behave as those models do
  (specification, Memories).
* Their power is the figure given above, not a characterized one.
* All their pins are on one edge, on M4. A compiled memory of another
  size, pin side or timing changes the floorplan and the closure, and the
  block must then be closed again before its views are rebuilt.
