Synthesis size of the scorer and the co-phasing terms
=====================================================

The synthesis of commit 0b40c28 came to 126,115 cells against the plan's
47,000, with 56,800 in the scorer and 38,865 in the co-phasing unit outside
it. The same flow (ORFS, ASAP7 LVT, ``flow/synth/config.mk``) was run on the
scorer alone and on the co-phasing unit alone with the scorer as a black
box, and the cells of each were counted by kind. The scorer was almost
all full adders and flops. In the co-phasing unit the eight multipliers of
the term pipeline were the one large block.

Cause
-----

The scorer formed all 32 products of its Gram matrix as 12 by 12 AND
arrays (4,608 partial-product bits), although half of them are squares.
Each product was resolved by its own prefix adder in stage 3, and the
sums over antennas took 28 more adders in stages 4 to 6. Every stage kept
the full width of what passed through it, both words of a carry-save sum
where there was one, so the unit held 5,023 flops, 1,684 of them in stage
2 alone. Its netlist had 5,957 majority cells, one for each full adder,
and 2,877 buffers.

The co-phasing unit multiplied eight operands by the magnitude ``A[m]`` in
every cycle with general 17 by 11 Booth multipliers, then rounded the 28-bit
products by a shift of 5 to 14.

Fix
---

Commit 95dd27e changes both units. The numerics are those of the
specification, and the results are bit-exact with the model.

* Every Gram product is a square. ``G12R`` and ``G12I`` come from the sums
  of the squares of ``a + b`` and ``a - jb``, less ``G11`` and ``G22``
  (exact, since the difference is even). A signed square is taken from
  its value exclusive-ored with its sign, in the folded array of a squarer
  with one correction row. Stage 1 registers those folded values, so stage
  2 starts at the AND terms.
* Each of the four sums of eight squares, the two noise products, ``A1 A2``
  and ``X`` is one carry-save tree with a single prefix adder.
  ``A1 A2 - X`` is one five-row tree in stage 6. The Gram matrix is about
  2,700 partial-product bits and the scorer about 5,000.
* The scorer's results are complete in stage 8. Stages 9 to 13 delay only
  the 44 bits of log terms, which keeps the 14-cycle latency that the search
  schedule is built on.
* Each ``A[m]`` is a power of two, 181 or 91 times a power of two, so a
  co-phasing term is 16, 181 or 91 times the operand (five shifted rows in
  a carry-save sum), rounded by one shift of 0 to 15 that also takes in the
  power of two. The subband shift of the candidate noise is registered with
  the issue slot.

Checked on the scorer's unit bench (20,000 to 100,000 model vectors per
seed), the co-phasing unit bench (24 cases), ``make bench``, ``make
model``, ``make fourstate`` and sign-off's design, bench, coverage and
mutant checks.

Results
-------

Cells by module from ``flow/synth/cell_report.py``, each with everything
below it; the co-phasing unit is given without the scorer:

===================  =======  =======  =======  =======
module               0b40c28  flops    95dd27e  flops
===================  =======  =======  =======  =======
``nyala_pmi``        126,115  12,209   103,937  9,075
``pmi_scorer``       56,800   5,023    39,187   1,918
``pmi_cophase``      38,865   3,713    34,051   3,684
``pmi_proj_lane``    15,720   1,076    15,720   1,076
``pmi_power_acc``    2,826    173      2,971    173
``pmi_proj_store``   1,328    175      1,426    175
``pmi_apb_regs``     651      163      657      163
===================  =======  =======  =======  =======

The other units are unchanged. ``pmi_power_acc``, ``pmi_proj_store`` and
``pmi_apb_regs`` moved by a few percent with no change to their RTL, which
is the spread of the mapper between runs of the whole design. The standard
cells come to 12,882 um2 before scan replacement, from 15,943 um2.

Timing of the synthesized netlist at SS with ideal clocks
(``flow/synth/synth_timing.tcl``)::

    0b40c28  worst slack max 57.2   u_cophase/lead_current[10] to u_cophase/issue_term[90]
    95dd27e  worst slack max 62.5   u_cophase/u_scorer/s1_folded[2][76] to u_cophase/u_scorer/s2_gram_sum[2][16]

The worst hold slack, -12.4 ps on ``ce_tdata`` with ideal clocks, is the
same before and after. Bench report cycles are unchanged at 46,695 for the
sustained workload.

What failed
-----------

Trials on the way, each with the same flow:

* Yosys Booth multipliers (``*``) for the noise products and ``A1 A2``
  gave 41,526 scorer cells, but the 62-bit product missed by 212 ps in one
  stage, and by 154 ps when split into two halves of ``A2``. A Booth array
  written out as rows (radix 4, sign bits inverted) gave 39,676 cells, no
  fewer than the AND arrays, and was not kept.
* The first co-phasing term, ``5x`` formed first and then scaled, left
  the whole design at -16.1 ps (the candidate noise, with the term product
  at -6.8 ps), and a plain five-operand sum at -56.9 ps (the term product).
  Both sums were mapped to long carry chains. The kept form spells the
  carry-save layers and the prefix carry out.
* One adder shared by the three layers of the candidate sum saved nothing
  (32,577 against 32,440 cells for the unit alone) and was not kept.
* Taking the chosen term from the base registers and the chosen phase, in
  place of the compare and best term registers, passed the co-phasing unit
  bench and removed 206 flops, but the whole design came to 103,920 cells,
  17 fewer, with a rotation on the update path. It was not kept.

What was not done or not checked
--------------------------------

The scorer still takes a candidate every cycle. In the phase and wideband
amplitude sweeps it is busy for 16 of the 24 cycles of a step, so halving
its rate would need 32 cycles a step, beyond the 24-cycle loop that the
requirements fix. The block stays at about twice its planned size.

Stage 2 of the scorer holds about 800 ps of logic at synthesis, more than
the 600 ps of LVT logic that the stages were to be balanced to for the RVT
floor. The slacks of a unit's paths gather close to its worst one in every
run here, so the balance of stages cannot be read at synthesis.

Sign-off's function checks passed on this commit: lines 99.8% and
branches 99.4% covered, and 26 of 30 mutants caught over all modules (the
bar is 26) and 18 of 20 in control logic. Two of the four survivors over
all modules are in the new scorer logic, bit 14 of a carry term in the
square sums stuck at 0 and bit 14 of a term of a noise product stuck at 1.
Neither was shown to be unreachable, and no bench case was added for them,
so the mutant check now passes with no margin::

    survivor 0 (all): rtl/pmi_scorer.sv:144: bit 14 of 'b & c' stuck at 0 in '(a & b) | (a & c) | (b & c)', in the logic of u_cophase.u_scorer.gram_pair
    survivor 26 (all): rtl/pmi_scorer.sv:144: bit 14 of 'a ^ b ^ c' stuck at 1 in 'a & b', in the logic of u_cophase.u_scorer.noise_pair

The bench cases use few noise settings, so the noise products see few bit
patterns. The scorer's unit bench, which draws the noise at random, is not
one of sign-off's benches.

The new netlist was not placed, and no timing past synthesis was run.
