Nyala-PMI specification
=======================

Nyala-PMI selects the rank indicator and the Type II precoder of a 5G NR
handset modem. It reads the channel estimates of one CSI report from the
channel estimator over a 128-bit AXI4-Stream, searches the 256 oversampled
DFT beams of a 32-port cross-polarized array (N1 = 8, N2 = 2, O1 = O2 = 4),
and sends the rank, the beam group, the chosen beams, the wideband amplitudes
and the per-subband phases and amplitudes to the UCI encoder over a 64-bit
AXI4-Stream. Configuration and interrupts are on an APB slave in their own
clock domain.

The block is one flat level, ``nyala_pmi``, in the ASAP7 kit at 1.0 GHz
(SS, 0.63 V, 100 C) with six SRAM macros. The pins, registers and report
words are given in the interface specification. This document gives the
function and numerics, the processing sequence, the memories, clocking and
resets, and the floorplan.

Every result is defined exactly, in integers, so that the RTL and the
reference model in ``model/`` agree bit for bit.

Notation
--------

``rnd(x / 2^n)`` is division by a power of two rounded to nearest with ties
away from zero. For ``x >= 0`` it is ``floor((x + 2^(n-1)) / 2^n)`` and for
``x < 0`` it is ``-rnd(-x / 2^n)``; ``rnd(x / 2^0) = x``. ``satN(x)`` clamps
``x`` to the signed N-bit range. ``bitlen(x)`` is the number of bits of an
unsigned ``x`` without leading zeros (``bitlen(0) = 0``). A complex value
has an in-phase part I and a quadrature part Q.

Sizes of a report
-----------------

S is the number of subbands (1 to 19) and L the number of beams (2 to 4).
Both come from the ``CONFIG`` register and are sampled once per report. The
32 CSI-RS ports are numbered ``p = 16 pol + q``, with polarization ``pol``
in 0 to 1 and ``q = 2 n1 + n2`` (n1 in 0 to 7, n2 in 0 to 1) within a
polarization. There are four receive antennas, r = 0 to 3.

Channel estimates
-----------------

An estimate ``h[s][r][p]`` is a complex value with signed 16-bit I and Q.
A report loads ``32 S`` beats. Beat ``k`` carries four ports of one subband,
antenna and polarization:

=================  ==========================================
field              value
=================  ==========================================
subband s          ``k / 32``
antenna r          ``(k / 8) mod 4``
word w             ``k mod 8``, with ``pol = w / 4`` and port group ``g = w mod 4``
ports              ``q = 4 g + j`` for ``j`` = 0 to 3
=================  ==========================================

Port ``j`` of a beat is in ``ce_tdata[32j+15:32j]`` (I) and
``ce_tdata[32j+31:32j+16]`` (Q). The beat is written unchanged to channel
SRAM ``r`` at address ``8 s + w``.

Beams and phasors
-----------------

A beam is ``b = 8 m1 + m2`` with m1 in 0 to 31 and m2 in 0 to 7. Its phasor
for port ``q = 2 n1 + n2`` has the phase index

``k = (m1 n1 + 4 m2 n2) mod 32``

and the value ``(C[k], S[k])`` with ``C[k] = rnd(511 cos(2 pi k / 32))`` and
``S[k] = rnd(511 sin(2 pi k / 32))``, both signed 10-bit. The first eight
entries of ``C`` are 511, 501, 472, 425, 361, 284, 196 and 100; the others
follow from the symmetry of the cosine, and ``S[k] = C[(k - 8) mod 32]``.

Projection
----------

The projection of one item ``(s, r)`` of polarization ``pol`` onto beam
``b`` is the sum over the 16 ports of the estimate times the conjugate
phasor:

| ``accI = sum_q ( hI C[k] + hQ S[k] )``
| ``accQ = sum_q ( hQ C[k] - hI S[k] )``
| ``P = ( sat16(rnd(accI / 2^12)), sat16(rnd(accQ / 2^12)) )``

The accumulators are exact (32 bits signed suffice). ``P`` is signed
16-bit I and Q.

The item power is ``e = rnd((PI^2 + PQ^2) / 2^8)``, unsigned 24-bit.

Wideband pass
~~~~~~~~~~~~~

For every beam ``b`` the wideband beam power is

``pw[b] = sum over pol, s, r of e``

an unsigned 32-bit value (at most 152 items of less than 2^24, so it never
wraps). ``pw[b]`` is written to the power SRAM at address ``b``.

Beam selection
~~~~~~~~~~~~~~

Beam ``(m1, m2)`` belongs to orthogonal group ``(q1, q2) = (m1 mod 4,
m2 mod 4)``, with group index ``G = 4 q1 + q2``. Within its group the
beam has the position ``n = 2 (m1 / 4) + (m2 / 4)``, 0 to 15. Within a
group the beams are ranked by falling ``pw``, on a tie the lower position
first. The group sum is the sum of ``pw`` of the group's L highest-ranked
beams (34 bits). Each group is a complete orthogonal basis of a
polarization's 16 ports, so the sum over all 16 beams is the same for every
group up to rounding, and only the strongest L beams tell the groups apart.
The chosen group has the largest group sum; on a tie, the lowest ``G``.

The chosen beams are the chosen group's L highest-ranked beams, numbered
``i`` = 0 to L-1 in rank order; beam ``i`` has position ``n(i)``.

Second pass and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The precoder has ``2L`` coefficients ``c = pol L + i``. The second pass
projects every item onto each coefficient's beam and polarization, with the
same arithmetic as the wideband pass, and stores ``P_c[s][r]``. It also
forms:

* the coefficient power ``E_c = sum over s, r of e`` (32 bits);
* for each subband the shift ``sh_s = max(0, bitlen(M_s) - 7)``, where
  ``M_s`` is the largest of ``|PI|`` and ``|PQ|`` over every coefficient
  and antenna of subband ``s``. ``sh_s`` is 0 to 9.

Layer solutions
---------------

Three layer solutions are searched: ``j = 0`` is the rank-1 layer, ``j = 1``
and ``j = 2`` are the two layers of rank 2. Each has its own strongest
coefficient, which gets amplitude 1 and phase 0:

* ``cs0 = cs1`` is the coefficient of largest ``E_c`` (lowest ``c`` on a tie);
* ``cs2`` is the coefficient of largest ``E_c`` other than ``cs1`` (lowest
  ``c`` on a tie).

The other ``2L - 1`` coefficients of solution ``j``, in rising order of
``c``, are its search order ``o_j``. The step list of a sweep is the rank-1
steps followed by the rank-2 steps taken alternately:

``(0, o_0[0]) ... (0, o_0[2L-2]), (1, o_1[0]), (2, o_2[0]), (1, o_1[1]), (2, o_2[1]) ... (2, o_2[2L-2])``

Coefficient weights
~~~~~~~~~~~~~~~~~~~

A coefficient has an amplitude index ``m`` and an 8PSK phase ``f`` (0 to 7,
the phase ``pi f / 4``). The wideband amplitude level ``k1`` is 0 to 7,
where ``k1`` of 0 to 6 is the amplitude ``2^(-k1/2)`` and 7 is zero. The
subband amplitude flag ``k2`` is 0 (amplitude 1) or 1 (amplitude
``2^(-1/2)``). Then ``m = k1 + k2``, and the squared amplitude in units of
``2^-7`` is ``a2 = 128 >> m`` (``a2 = 0`` when ``k1 = 7``).

The magnitude table is ``A[m] = rnd(1024 * 2^(-m/2))`` for m = 0 to 8:
1024, 724, 512, 362, 256, 181, 128, 91, 64.

The term of coefficient ``c`` in subband ``s`` and antenna ``r`` is formed
from ``P = P_c[s][r]`` and ``d = 6 + sh_s``:

* even ``f``: ``u = ( rnd(A[m] PI / 2^d), rnd(A[m] PQ / 2^d) )``;
* odd ``f``: ``u = ( rnd(A[m+1] (PI - PQ) / 2^d), rnd(A[m+1] (PI + PQ) / 2^d) )``;
* then ``u`` is turned by ``f / 2`` quarter turns (integer division), each
  quarter turn mapping ``(x, y)`` to ``(-y, x)``. The result is
  ``t(c, m, f)``. When ``k1 = 7`` the term is zero.

Because the rounding is symmetric, ``t`` for every phase follows from the
two products of the even and odd case. A term is below 2^11.5 in each part,
and a sum of at most eight terms fits signed 16 bits without saturation.

Effective channel
~~~~~~~~~~~~~~~~~

The effective channel ``g_j`` of solution ``j`` in subband ``s`` is, for
each antenna, the sum of the terms of the coefficients included so far. It
is signed 16-bit I and Q for each of the four antennas. ``N_j`` is the sum
of ``a2`` of the included coefficients (the strongest counts 128).

Scorer
------

The scorer takes two effective channels ``g1`` and ``g2`` (16-bit, four
antennas each), the subband noise ``v`` (32 bits) and the two weights ``w1``
and ``w2`` (12 bits each, the layer's rank times its ``N``). It gives the
capacities ``C1`` and ``C2`` of the two layers in units of 2^-8 bit:

1. ``x12 = rnd(x / 2^4)`` for each of the 16 parts, signed 12-bit.
2. ``n_k = min(2^30 - 1, rnd(v w_k / 2^7))`` for k = 1, 2.
3. ``G11 = sum_r (g1I^2 + g1Q^2)`` and ``G22`` alike (24 bits);
   ``G12R = sum_r (g1I g2I + g1Q g2Q)``, ``G12I = sum_r (g1I g2Q - g1Q g2I)``
   (signed 25 bits); ``X = G12R^2 + G12I^2`` (48 bits).
4. ``A1 = G11 + n1``, ``A2 = G22 + n2`` (31 bits) and
   ``D = A1 A2 - X`` (62 bits, at least ``n1 n2``, so never zero).
5. ``C1 = L2(D) - L2(n1) - L2(A2)`` and ``C2 = L2(D) - L2(n2) - L2(A1)``,
   signed 16-bit.

Every part of a reachable effective channel is at most 23,168 in magnitude,
which keeps ``G11``, ``G12`` and ``X`` within the widths above; ``D`` is
below ``(2^24 + 2^30)^2 < 2^60.1``, so its bit 61 is never set.

``L2(x)`` for ``x >= 1`` rounds ``x`` to seven significant bits before the
table. With ``e = bitlen(x) - 1``, the six bits below the leading one after
rounding are ``f = rnd(x / 2^(e-6)) - 64`` for ``e >= 6`` and
``f = x 2^(6-e) - 64`` for smaller ``e``. When ``f`` rounds up to 64, ``e``
is increased by one and ``f`` is 0. Then ``L2(x) = 256 e + T[f]``, with the
table ``T[f] = rnd(256 log2(1 + f/64))``:

.. code-block:: text

   f  0- 7:   0   6  11  17  22  28  33  38
   f  8-15:  44  49  54  59  63  68  73  78
   f 16-23:  82  87  92  96 100 105 109 113
   f 24-31: 118 122 126 130 134 138 142 146
   f 32-39: 150 154 157 161 165 169 172 176
   f 40-47: 179 183 186 190 193 197 200 203
   f 48-55: 207 210 213 216 220 223 226 229
   f 56-63: 232 235 238 241 244 247 250 253

``L2(x)`` is within ``256 log2(1 + 1/128) + 0.5`` (about 3.4) of
``256 log2(x)``.

``C1`` and ``C2`` are ``log2(1 + SINR)`` of the MMSE receiver for the two
layers after power normalization: the noise of layer ``k`` is scaled by the
rank and by ``N_k``, which is the same as dividing the precoder by the
square root of its total power. The score of a candidate is ``C1 + C2``.
A rank-1 candidate is scored with ``g2 = 0`` and ``w2 = 128``. Its ``C2``
then comes only from the errors of its three ``L2`` terms and is at most 10
in magnitude.

The subband noise is ``v_s = max(1, rnd(NOISE / 2^(2 sh_s)))``, where
``NOISE`` is the register in projection units squared.
Note that ``v_s`` and ``n_k`` are integers in units of the 12-bit effective
channel. At high SNR ``v_s`` falls to a few units, and its rounding then
moves a layer's capacity by up to about 0.3 bit from the exact MMSE value;
the choice between candidates, which share one ``v_s``, is affected far
less.

Search
------

Every comparison keeps the first best candidate: a later candidate replaces
it only with a strictly greater score.

Phase sweep
~~~~~~~~~~~

For each subband, ``g_j = t(cs_j, 0, 0)`` and ``N_j = 128`` for the three
solutions. Then for every step ``(j, c)`` of the step list, the eight
phases ``f`` = 0 to 7 are scored with amplitude index 0 (``a2 = 128``):

======  ========================  ========================  ====================  ====================
``j``   ``g1``                    ``g2``                    ``w1``                ``w2``
======  ========================  ========================  ====================  ====================
0       ``g_0 + t(c, 0, f)``      0                         ``N_0 + 128``         128
1       ``g_1 + t(c, 0, f)``      ``g_2``                   ``2 (N_1 + 128)``     ``2 N_2``
2       ``g_1``                   ``g_2 + t(c, 0, f)``      ``2 N_1``             ``2 (N_2 + 128)``
======  ========================  ========================  ====================  ====================

The phase ``f*`` of the best score is the phase of ``(s, j, c)``; ``g_j``
adds ``t(c, 0, f*)`` and ``N_j`` adds 128. At the end ``g_0``, ``g_1`` and
``g_2`` of every subband are kept for the next sweep.

Wideband amplitude sweep
~~~~~~~~~~~~~~~~~~~~~~~~

Each step ``(j, c)`` scores the eight levels ``k1`` = 0 to 7 of coefficient
``c``, with the capacity summed over all subbands. In subband ``s``, with
``f`` the phase of ``(s, j, c)`` and the kept ``g`` of the phase sweep,
``h = g_j - t(c, 0, f) + t(c, k1, f)`` is the candidate, and
``Nf = 128 (2L - 1) + a2(k1)`` its weight sum. The layer that is not searched
is the phase-sweep solution with all ``2L`` coefficients at full amplitude,
so its weight is ``2 x 128 x 2L = 512 L``:

======  ===========  ===========  ===================  ===================
``j``   ``g1``       ``g2``       ``w1``               ``w2``
======  ===========  ===========  ===================  ===================
0       ``h``        0            ``Nf``               128
1       ``h``        ``g_2``      ``2 Nf``             ``512 L``
2       ``g_1``      ``h``        ``512 L``            ``2 Nf``
======  ===========  ===========  ===================  ===================

The sum of ``C1 + C2`` over the subbands, 24 bits signed, is formed for each
level, and the level with the greatest sum is the wideband amplitude
``k1(j, c)``. Each coefficient is scored against the phase-sweep solution
with every other coefficient at full amplitude, so no decision of this
sweep depends on another, and a step never waits for the end of the
previous one. The strongest coefficient's level is 0.

Subband amplitude sweep
~~~~~~~~~~~~~~~~~~~~~~~

Each subband starts again from ``g_j = t(cs_j, 0, 0)`` and ``N_j = 128``.
For every step ``(j, c)`` the two flags ``k2`` = 0 and 1 are scored with the
term ``t(c, k1(j,c) + k2, f)`` and ``a2(k1(j,c) + k2)``, laid out as in the
phase sweep, with ``a2(k1(j,c) + k2)`` in place of 128 in the weights.
The flag of the best score is the subband amplitude of
``(s, j, c)``, and ``g_j`` and ``N_j`` add its term and ``a2``. A
coefficient of level 7 scores equal for both flags and keeps ``k2 = 0``.

The final scores are those of the best candidate of the last step of each
rank: the last ``j = 0`` step gives the rank-1 capacity of the subband,
``C1 + C2``, and the last ``j = 2`` step gives the rank-2 capacities of
layers 1 and 2, ``C1`` and ``C2``.

Decision
--------

``cap1`` is the rank-1 capacity summed over the subbands, and ``capA`` and
``capB`` the sums of the rank-2 ``C1`` and ``C2``; ``cap2 = capA + capB``.
All are signed 24-bit. The rank is 2 when ``cap2 > cap1``, else 1. For rank
1 the reported layer is solution 0. For rank 2 the reported layers are
solutions 1 and 2, in that order unless ``capB > capA``, when solution 2 is
reported first.

A layer's fields are its strongest coefficient, the level ``k1`` of each
coefficient (0 for the strongest), and per subband the phase ``f`` and the
flag ``k2`` of each coefficient (0 and 0 for the strongest). The report
words are given in the interface specification.

Processing sequence
-------------------

One sequencer runs the phases of a report in order, with no idle cycles
between them:

=====================  ============================================  ==============================
phase                  work                                          cycles (4 lanes)
=====================  ============================================  ==============================
snapshot               configuration handshake with the APB domain   about 20
load                   ``32 S`` beats into the channel SRAMs          ``32 S`` at full rate
wideband pass          256 beams x 2 pol x ``S`` items of 4 lanes     ``512 S x 16``
select                 read ``pw``, choose group and beams           about 300
second pass            ``2L`` coefficients x ``S`` items x 16 ports   ``32 L S``
phase sweep            ``ceil(S/2)`` pairs x ``3(2L-1)`` steps        ``72 (2L-1) ceil(S/2)``
wideband amplitude     ``3(2L-1)`` steps x ``ceil(S/2)`` pairs        ``72 (2L-1) ceil(S/2)``
subband amplitude      ``ceil(S/2)`` pairs x ``3(2L-1)`` steps        ``72 (2L-1) ceil(S/2)``
decision and report    read the i2 words, send ``3 + S`` words        about 200
=====================  ============================================  ==============================

With ``ENABLE`` set, the load opens (``ce_tready`` rises) at most 25 ``clk``
cycles after ``ce_tvalid`` rises or after the last word of the previous
report is taken, whichever is later. The words of a report follow one
another with ``rpt_tvalid`` low for at most one cycle between two words.

For the sustained workload (S = 5, L = 4) this is about 20 + 160 + 40,960
+ 300 + 640 + 3 x 1,512 + 200 = 46,816 cycles, against the limit of 48,000
cycles per report. For S = 19 and L = 4 it is about 174,300 cycles, inside
the 180,000 of the CSI processing time.

Lanes and items
~~~~~~~~~~~~~~~

``LANES`` projection lanes run in parallel. With four lanes, lane ``r``
takes antenna ``r`` of every item and reads only channel SRAM ``r``. One
item takes 16 cycles, one port a cycle, and every lane multiplies by the
same phasor in the same cycle. A lane hands its finished accumulator to a
holding register while it starts the next item, so the passes have no
bubbles between items, polarizations or beams. The lane reads one SRAM word
of four ports every four cycles, passes port 0 straight on and keeps the
other three. Every lane reads the same address in the same cycle, so the
read strobe and address go out once per channel mouth, like the phasor.

The RTL implements ``LANES = 4`` only; other values stop elaboration.

Search pipeline
~~~~~~~~~~~~~~~

A step takes 24 cycles and serves two subbands of a pair. The first
subband issues its candidates in cycles 0 to 7 and the second in cycles 8
to 15. The scorer is 14 stages deep and takes one candidate a cycle. The
compare and the accumulator update take one more cycle, so a subband's next
step can issue 1 + 7 + 14 + 1 = 23 cycles after its first candidate,
within the 24 of the step. The terms of the next step's coefficient do not
depend on the current decision, so its projection is read and its two base
products are formed during the current step. With odd ``S`` the last pair
holds one subband and its second slot issues nothing. The subband amplitude
sweep issues its two candidates in cycles 0 and 1 for the first subband and
8 and 9 for the second.

From its start to its done the co-phasing unit takes
``216 (2L - 1) ceil(S/2) + 62`` cycles: 14 before the first pair, 20
between the phase and wideband amplitude sweeps, 24 between the wideband
and subband amplitude sweeps, and 4 to write the last i2 word. The other
phases take ``32 S + 3`` (load), ``8192 S + 16`` (wideband pass), 261
(select) and ``32 L S + 16`` (second pass) cycles. The first report word
follows the last estimate beat by the cycles of the wideband pass, select,
second pass and co-phasing together plus exactly 12, counted in ``clk``
edges from the edge that accepts the last beat to the first edge at which
``rpt_tvalid`` is sampled high.

Units
-----

Each unit is one module. The cell counts below are from the synthesis of
commit 95dd27e (ORFS, ASAP7 LVT, Booth multipliers), for each instance and
with everything below it; the estimates are the ones the block was planned
with.

===================  =====  ========  ======  =====  ======================================
module               count  estimate  cells   flops  function
===================  =====  ========  ======  =====  ======================================
``pmi_ce_ingest``    1      1,500     940     428    estimate stream, SRAM write sequencing
``pmi_coeff_gen``    1      800       786     151    pass control, phasor table, broadcast
``pmi_lane_feed``    4      600       793     148    estimate buffer, SRAM read select
``pmi_proj_lane``    4      2,400     3,930   269    complex multiply, 16-port accumulate
``pmi_power_acc``    1      1,500     2,971   173    item power, beam sums
``pmi_beam_select``  1      1,500     2,408   322    group scores, L strongest beams
``pmi_proj_store``   1      800       1,426   175    projection words, ``E_c``, ``sh_s``
``pmi_cophase``      1      7,000     34,051  3,684  three sweeps, without the scorer
``pmi_scorer``       1      16,000    39,187  1,918  Gram matrix, determinant, capacities
``pmi_decision``     1      1,500     1,449   172    rank, layer order, report words
``pmi_report_tx``    1      1,000     431     133    report stream skid buffer
``pmi_sequencer``    1      1,500     314     74     phases, snapshot and done requests
``pmi_apb_regs``     1      1,500     657     163    registers, holding register, events
===================  =====  ========  ======  =====  ======================================

The block comes to 103,937 cells (96,394 without buffers) and 12,882 um2
of standard cells before scan replacement, against the 47,000 cells and
6,500 um2 it was planned at. The planned size is therefore corrected to
104,000 cells, beside the requirements' estimate of about 50,000. Mapping
the unpacked arrays to registers before the flops are mapped, so that
registers keep their array names, gives 104,722 cells. The scorer and the co-phasing unit account for
70% of it. The scorer takes every product of its Gram matrix as a square:
``G12R`` and ``G12I`` come from the sums of the squares of ``a + b`` and
``a - jb``, less ``G11`` and ``G22``. With the two noise products of 32 by
12 bits, the 31-bit product ``A1 A2`` and the two 25-bit squares of ``X``
this is about 5,000 partial-product bits, 2,700 of them in the Gram matrix,
and each sum is one carry-save tree with one carry-propagate adder. The co-phasing unit forms eight terms every cycle
for the wideband amplitude sweep, each as 16, 181 or 91 times its operand,
and holds six effective channels, four base terms and three candidate terms.
The scorer takes one candidate every cycle, since each subband's eight
candidates must issue within eight cycles to close its 24-cycle loop. ``LANES`` stays at 4, the least
count that meets the sustained rate, since the lanes are a small part of
the total.

Memories
--------

All six memories are kit macros behind wrappers. They are single port with
one cycle of read latency, and read data is valid only in the cycle after
an enabled read. Every reader captures it then.

==============================  ===================  ================================================
instance                        macro                contents
==============================  ===================  ================================================
``u_ce_ram0`` to ``u_ce_ram3``  ``fakeram_256x128``  estimates of antenna 0 to 3, address ``8 s + w``
``u_proj_ram``                  ``fakeram_256x128``  projections, effective channels and i2 fields
``u_power_ram``                 ``fakeram7_256x32``  ``pw[b]`` at address ``b``
==============================  ===================  ================================================

The projection SRAM map:

================  ======================================================================================================================================================================
address           word
================  ======================================================================================================================================================================
``8 s + c``       ``P_c[s][r]`` for r = 0 to 3, antenna ``r`` at bits ``32r+15:32r`` (I) and ``32r+31:32r+16`` (Q)
``152 + 3s + j``  ``g_j`` of subband ``s`` after the phase sweep, laid out as above
``224 + s``       i2 fields of subband ``s``: solution ``j`` in bits ``32j+31:32j``, coefficient ``c`` in the nibble ``4c+3:4c`` of that field, phase in bits 2 to 0 and ``k2`` in bit 3
================  ======================================================================================================================================================================

In an i2 word, bits 127:96, the nibble of a solution's strongest
coefficient and the nibbles of ``c >= 2L`` are 0. Words ``8s + c`` with
``c >= 2L`` are not written, and words 209 to 223 and 243 to 255 are
unused. The macros' Liberty views are
typical only, so timing applies a derate of 10% to them. The kit's
simulation models OR each write into the old word and drive X after any
cycle without ``ce_in``, so simulation uses plain-write models of the two
macros, kept in ``tb/macros/``.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 ns) runs the core and ``pclk`` (5.0 ns) the APB slave. They are
unrelated. Every crossing is one of these:

==========================  ===================  =========================================================
signal                      direction            scheme
==========================  ===================  =========================================================
``ENABLE``                  APB to core          two-flop synchronizer
configuration snapshot      APB to core          four-phase request and acknowledge, holding register
report done and error flag  core to APB          four-phase request and acknowledge, the flag held with the request
``rst_n``, ``presetn``      pin to own domain    two-flop synchronizer, synchronous reset after it
``presetn``, APB reset      APB to core          two-flop synchronizers, clear the done request and flag
==========================  ===================  =========================================================

APB writes always land in the live registers. Between reports the core
raises a snapshot request, the APB side copies the live ``CTRL``, ``CONFIG``
and ``NOISE`` into a holding register and acknowledges, and the core
samples the holding register once the acknowledge has crossed. The holding
register is written only in the ``pclk`` cycle in which the synchronized
request is high and the acknowledge still low, so it is stable when the core
samples it.

The core starts a report only when the synchronized ``ENABLE`` is set and
``ce_tvalid`` is high. It then takes a snapshot, and opens the load with
``ce_tready`` only if the snapshot's ``ENABLE`` is set; otherwise it returns
to idle. A configuration written while the core waits for estimates is
the one used for them if it lands before ``ce_tvalid`` rises (Interface,
Meeting requests). Clearing ``ENABLE`` takes effect at the
next report boundary; a report under way finishes.

At the end of each report the core raises the done request, with the
report's error flag held beside it. A report that ends while the previous
done handshake is still in progress waits for it before raising its own
request and taking the next snapshot. The report sequence number advances
at the end of every report, in the cycle in which its request is raised
or, while ``presetn`` holds the request low (below), would be raised. Once
raised, the request and its flag stay until the acknowledge has crossed,
whatever ``rst_n`` does. ``rst_n`` stops only a request that has not yet
been raised, and resets the sequence number.

The APB side acknowledges every request, and counts it when the synchronized
request rises while the APB domain is out of reset. It sees the request two
to three ``pclk`` cycles late, no earlier than its own reset ends after
``presetn`` rises. The core sees ``presetn`` through a two-flop synchronizer
of its own. While that synchronizer shows the pin low the request is held
low, so a request already raised is dropped and a report that ends then
raises none. The error flag is cleared only while the APB domain's
synchronized reset, crossed back into ``clk``, is also high, so it never
changes while the APB side may sample it. This needs a ``pclk`` period of
more than three ``clk`` periods. After ``presetn``, ``REPORT_COUNT`` counts
a report whose last word is taken at the second ``clk`` edge after
``presetn`` rises or later, and not one taken before ``presetn`` rises. One
taken at the first ``clk`` edge after the rise may or may not be counted. A
reset of either side alone never raises a done event.

Resets
~~~~~~

Both resets are active low. Each enters its domain through a two-flop
synchronizer and drives only synchronous resets, because the scan flops
have no asynchronous reset. Every clock gate's enable includes its domain's
synchronized reset, so gated registers see clock edges during reset.

=============  ======================================================================  ==================
reset          effect alone                                                            minimum length
=============  ======================================================================  ==================
``rst_n``      the whole core: both streams, the sequencer and every datapath          4 ``clk`` cycles
               register. ``ce_tready`` and ``rpt_tvalid`` are low from the second
               ``clk`` edge of the reset until the core leaves reset. A report in
               flight is lost; the next report starts with a new snapshot. The
               SRAMs keep their contents, and the beats of a load accepted before
               the reset's second ``clk`` edge are written. A later report whose
               load ends early reads those words. APB registers are unchanged.
``presetn``    the APB domain: registers to their reset values, the report count       4 ``pclk`` cycles
               and interrupt status cleared, ``apb_pready`` and ``apb_irq`` low. A
               report under way finishes with the configuration it sampled; the next
               snapshot reads the reset values, with ``ENABLE`` clear.
=============  ======================================================================  ==================

The minimum length covers the two synchronizer stages, the clock gate's
latch and one clock edge. For ``presetn`` it also covers the crossing of
the APB domain's reset into ``clk`` that clears the done flag, which takes
three ``clk`` cycles at most. A reset ends when its synchronizer releases the
domain, two to three cycles after the pin rises. After ``rst_n`` alone
during a snapshot, the next snapshot may return the copy made for the
interrupted request, taken at most three ``clk`` cycles before the new
request. The holding register is cleared by ``presetn`` like every APB
register; the core samples it within four ``clk`` cycles of the
acknowledge, less than one ``pclk`` period. A snapshot handshake that
overlaps ``presetn`` gives its report either the copy taken before the
reset or the reset values, which start no load. The ``presetn`` row of the
table covers only a snapshot requested after the reset. ``rst_n`` is also
the ARESETn of both streams: the estimator and the UCI encoder reset their
ends of the streams with it.

Stream errors
~~~~~~~~~~~~~

The load expects ``ce_tlast`` on beat ``32 S - 1`` and on no other beat.

* ``ce_tlast`` on an earlier beat ends the load there. That beat is
  written like any other, the words not written keep their old contents, the report is computed and sent with
  the error flag set, and the next beat starts the next report.
* After power-up the channel SRAM contents are unknown, so a first report
  whose load ends early has no defined result.
* No ``ce_tlast`` on beat ``32 S - 1``: the load continues to accept beats,
  which are dropped, through the first beat with ``ce_tlast``. The report is
  sent with the error flag set.

Modes
~~~~~

In the functional mode ``func``, ``scan_en`` is 0. In the scan shift mode
``shift``, ``scan_en`` is 1, both clocks run at 10 ns from the tester, and
every clock gate passes its clock through its test enable. Full scan
replaces every flop with a scan flop after synthesis and stitches 32 chains
of at most 500 flops by placement. No chain mixes ``clk`` and ``pclk``
flops.

Floorplan
---------

The outline is an L: a W x H rectangle with W = 2H, less a north-east notch
of 0.4 W x 0.5 H where the channel estimator sits. The core area of the L
is ``W H - 0.2 W H = 0.8 W H = 1.6 H^2``. At a utilization of 52% over the
L, with standard-cell area ``A_c`` after scan replacement and the macro
area ``A_m`` of 7,370 um2 (five 16.72 x 84.0 macros and one 8.36 x 42.0),
``H = sqrt((A_c + A_m) / (0.52 x 1.6))``, rounded up to a whole number of
row pairs (0.54 um). The core is set 0.54 um inside the die on every side.

The outline was fixed at RTL freeze from the synthesis of commit 95dd27e:

==============================================  ==============
quantity                                        value
==============================================  ==============
standard cells as synthesized                   12,881.7 um2
added by scan replacement (9,075 flops)         661.6 um2
``A_c``                                         13,543.3 um2
``A_m``                                         7,373.5 um2
``(A_c + A_m) / 0.52``                          40,225.8 um2
``H``, exact                                    158.56 um
``H``, in row pairs                             158.76 um
``W``                                           317.52 um
notch                                           127.01 x 79.38 um
L core area                                     40,327.6 um2
utilization at the start of placement           51.9%
die                                             318.60 x 159.84 um
==============================================  ==============

The first routed run used the larger netlist of commit 0b40c28 (16,833.4
um2 after scan replacement), whose outline was 341.28 x 170.64 um of core.

The five 256x128 macros stand upright on the south edge of the west part,
where the full height leaves room for their 84 um. From the west edge:
``u_ce_ram0`` (MY, pins east), lane channel A, ``u_ce_ram1`` (R0, pins
west), ``u_ce_ram2`` (MY), lane channel B, ``u_ce_ram3`` (R0), then
``u_proj_ram`` (MY) back to back with ``u_ce_ram3``. Each lane channel is
about 25 um wide and holds two lanes and their feeds, beside the read-data
pins of the two macros that face it. ``u_power_ram`` (R0, pins west) stands
against the east edge in the south-east corner of the long leg, which is
only 0.5 H tall; stacked on another macro it would leave about 3 um.

==========================  ==========================================================================
region                      contents
==========================  ==========================================================================
lane channels A and B       lane feeds, projection lanes, phasor registers at each channel mouth
north strip                 estimate ingest at its east end beside the estimate pins, phasor generator
                            above the channel mouths, sequencer
long leg, east of macros    projection store and co-phasing facing ``u_proj_ram``, scorer east of
                            them, power accumulator and beam select beside ``u_power_ram``, decision,
                            report transmitter and APB registers at the south edge
==========================  ==========================================================================

The estimate pins are on the notch's inner vertical edge. The report, APB,
clock and reset pins are on the south edge east of the macro row, with
``clk`` at the west end of that span. The scan pins are on the north edge
of the west part. Signals use M1 to M7; M8 and M9 carry the power grid.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at its pin on the south edge, about the middle of
the register mass, and is built over M5 with the six SRAM clock pins hung
on the register tree, so that the macros are clocked with the flops around
them. The ``pclk`` tree serves only the APB registers and the synchronizers
of the APB side. At SS, with the routed parasitics, each tree's insertion
delay is at most 450 ps and its skew at most 100 ps, SRAM clock pins
included. ``tests/clock/check_clock.tcl`` measures both: insertion as the
latest register arrival with the late derate, skew as that less the
earliest arrival with the early derate. ``tests/clock/check_all.sh`` runs
it at SS, TT and FF in both modes and holds the same limits at each.
Clock-tree cells may take any threshold voltage; the clock stage after the
ECO moves the cells of late branches to a lower one in place.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 and M6 straps cover the core and reach the
macros' M4 supply pins. M7 straps at 10.8 um join M6 to M8, and M8 and M9
carry the block's grid and its supply pins. A via stack from M5 straight to
M8 is not used, because it leaves M6 pads wider than M6's maximum width.

The modem's bumps stand 50 um apart for each rail, with the two rails'
arrays offset by half a pitch in both directions. Each bump is a 16 um pad
that joins every M9 strap of its rail beneath it, and the static IR
analysis feeds each such strap at three points 6 um apart under the pad.
Each 256x128 macro draws 4 mW and the 256x32 macro 1 mW. The drop must stay
within 3% on each rail.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells are at most 28% of the standard cells at every stage, counted
without fill, tap and decap cells. The closure flow uses LVT as its base
and SLVT only where repair needs it. After the block closes, a leakage ECO
swaps cells to higher threshold in slack order until RVT is at least 35% of
the cells, with setup and hold met at SS and FF. RVT is about 1.3 times
slower than LVT at SS, so the lane and scorer pipeline stages are balanced
to about 600 ps of LVT logic, which still closes with a fifth to a third of
their cells in RVT.
