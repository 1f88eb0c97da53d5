Verification
============

The top-level testbench (``tb/nyala_pmi_tb.sv``) is self-checking and was
written from the specification and the interface specification. It reads
the cases that the reference model writes (``tests/cases/``, made by
``model/gen_cases.py``) and compares every report word. A stream protocol
checker (``tb/pmi_axis_check.sv``) watches both streams in every run.
Every run also checks the outputs during each reset against the table in
the interface specification (section Resets): edges are counted on the
domain's own clock from the first rising edge that samples the pin low, and
no output is judged before the edge that the table gives, so that
gate-level runs from a random register state are judged exactly as the
design behaves. The check was seen to fail when judged one edge early from
some random starts of the synthesized netlist, and on an RTL copy whose
report output gate ignores the reset.

Runs
----

=====================  ===================================================================
run                    what it checks
=====================  ===================================================================
``test=workload``      four back-to-back S = 5, L = 4 reports, the second the complement
                       of the first; register reset values; the cycles per report
``test=s19``           an S = 19 rank-2 report, every subband word; random stalls on both
                       streams
``test=cases``         S and L from 1 to 4, the two-path, normalization, saturation,
                       coherent and even-S cases, each configured while the core waits
``test=noise``         the five noise cases, ``NOISE`` from 0 to all ones, each configured
                       while the core waits
``test=tlast``         early and late ``ce_tlast``, each followed by a good report
``test=apb``           every register, ``apb_pslverr``, writes at random times
``test=reset``         each reset alone in every phase and at every beat and word, both
                       together, a report checked after each
``test=cdc``           each reset in each cycle of the snapshot handshake; ``rst_n`` first
                       sampled low at each ``clk`` edge from 3 before to 16 after the one
                       that takes a report's last word, at five phases against ``pclk``,
                       with reports that carry the error flag; ``presetn`` and both resets
                       across the done handshake; ``presetn`` low for 4 to 6 ``pclk``
                       cycles with a report's last word taken at each ``clk`` edge from 6
                       before to 6 after its rise, at several phases of the rise within
                       a ``clk`` cycle, with and without the error flag
=====================  ===================================================================

The sustained workload takes 46,695 cycles a report (limit 48,000). The
four-state reset check (``tests/fourstate/run.sh``, Icarus) starts with
every register and memory unknown and nothing deposited, holds ``rst_n``
and ``presetn`` low from time zero for their minimum length (4 cycles each
by default, ``+rst_cycles`` and ``+prst_cycles`` change them), with
``pclk`` at 5.014 ns. It then writes ``CTRL`` with 1, loads one report of
160 beats at the reset configuration (S = 5, L = 4) with ``rpt_tready``
high, and reads ``REPORT_COUNT``, ``STATUS`` and ``IRQ_STATUS``. It fails
if any output is unknown from the end of both resets to 400 ``clk`` cycles
after the report, if the report is not 8 words, or if a register reads
other than 1, 0 and 1. It fails as intended with ``rst_n`` left off, with
unknown inputs, and on the sequencer before the done request and its flag
were cleared by ``presetn`` (``REPORT_COUNT`` read 0x24a2 and
``IRQ_STATUS`` unknown). ``tests/fourstate/gates.sh`` runs the same
simulation on the RTL mapped to Yosys's generic gates, with every flop a
plain one behind its enable and reset logic, so that an unknown select,
enable or reset is not resolved as an RTL ``if`` resolves it. It takes
about eleven minutes and runs among the checks of ``make signoff``. On the
previous sequencer it failed with ``ce_tready`` unknown in 478 samples after
the report and the same register values as above; on the present RTL it
passes.

Cases
-----

Every case holds the estimate beats, the configuration and the expected
report words that the model gives. The generator also checks what each
case is meant to reach and writes the result into the case's
``case.txt``.

================  ==  =  =============  =======  =================================================
case              S   L  ``NOISE``      reports  aim
================  ==  =  =============  =======  =================================================
``sustained``     5   4  7,823          4        sustained workload, the second report the
                                                 complement of the first
``s19``           19  4  1,749          1        every subband word of a rank-2 report
``s1_l2``         1   2  3,082          2        smallest report
``s3_l3``         3   3  10,333         1        odd S, L = 3
``s2_l4``         2   4  3,500          1        even S
``twopath``       5   4  17,861         1        rank 2 with layer 2 on the second path's beam
                                                 and polarization
``normalize``     3   2  1,711          1        a weak coefficient below full wideband level
``tlast_early``   1   2  10,935         3        early ``ce_tlast`` between two good reports
``tlast_late``    1   2  3,138          3        late ``ce_tlast`` between two good reports
``saturate``      1   4  143,722        1        projections saturated at 16 bits
``reset``         1   2  9,289          6        reports for the reset runs
``coherent``      2   4  560            1        both layers' Gram terms past 2^21
``quiet``         1   3  18             1        estimates of about 100 rms
``negative_q``    1   4  560            1        rank-1 Q part of antenna 1 near -8,200
``noise_ladder``  3   4  613,566,756    1        shifts 0, 1 and 2, noise terms under, on and
                                                 over their limit
``noise_fine``    4   3  188,504,727    1        shifts 6 to 9, subband noise 719 to 46,022
``noise_full``    2   3  4,294,967,295  1        shifts 0 and 9, every noise term of the first
                                                 subband over its limit
``noise_zero``    1   4  0              1        subband noise 1, coherent channel, ``G11`` to
                                                 2^21.9
``noise_high``    4   4  2,147,483,648  1        coherent channel in strong noise, ``G22`` to
                                                 2^21.9
``low_snr``       2   4  565,326        2        rank 2 at 0 dB, where the weight of the layer
                                                 not searched moves wideband levels
``log_round``     2   4  523,264        1        subband noise 511, L2 arguments that round up
                                                 into the exponent at D, A1, A2 and both noise
                                                 terms
``layer2_wide``   2   4  1,048,576      1        antenna 3 of the second layer turned by 15 and
                                                 171 degrees, its in-phase part wide
================  ==  =  =============  =======  =================================================

The cases other than the noise cases give a subband noise ``v_s`` of 1 to
11 only, so the noise products of the scorer saw few bits and its noise
terms never reached their limit of 2^30 - 1. Each noise case scales every
subband to a chosen shift ``sh_s``, so one ``NOISE`` value gives a
different ``v_s`` in each. In ``noise_ladder`` the subband of shift 1 has
``v_s`` = 153,391,689, and a rank-1 candidate at level 7 (``w1`` = 896)
puts its noise term exactly on the limit. Over the whole report the
generator counts 1,177 noise terms under the limit, 19 on it and 1,072
over it. In ``noise_high`` the noise terms are about as large as the
Gram terms, so each rank-2 layer gains more from its own power than it
loses to the other layer, gathers all its coefficients in phase, and
``G22`` is as wide as ``G11``. Antenna 3 is turned by 5, 15, 25 and 35 degrees in the
four subbands to spread its in-phase part over the top of its range.

Mutants
-------

Sign-off draws mutants over the RTL as Yosys reads it. In the run at
commit 6bed0e5 the bench caught 28 of 30 and 18 of 20 in control logic; at
commit 0b40c28, after the scorer was restaged, 27 of 30 (two more proved
equivalent) and 18 of 20. Coverage at 0b40c28 is 99.8% of lines and 99.4%
of branches.
Three earlier survivors got new tests (a coherent case whose second layer
drives ``A2`` past 2^21, a reset in each cycle of a wideband item, and the
exact latency of the first report word). The others cannot change an
output, for the reasons below, which come from reading the RTL and were not
proved.

=============================================  ===========================================================
mutant                                         reason it is not visible
=============================================  ===========================================================
lane input clock gate enable stuck at 1        the registers behind it load only when their valid bit is
                                               set or in reset, so the extra loads carry the same values
power accumulator bit 19 of a square stuck     that bit is always 0, so every item power and beam power
at 1                                           gains the same offset, and they are only compared
beam select ``read_valid`` reset value         the false word after reset starts group 0 afresh and is
                                               overwritten before any group sum uses it
co-phasing ``issue_valid`` stuck at 1          the scorer is a pure pipeline whose compares follow the
                                               schedule, not the valid bit
co-phasing last-pair constant                  only adds reads and register loads that the next sweep
                                               reloads before use
co-phasing idle state constant                 the schedule runs on after done, but its SRAM accesses and
                                               done pulses only act in the co-phasing phase
=============================================  ===========================================================

The 0b40c28 run left one more survivor, bit 21 of a partial-product row
of the scorer's squarer (``square_a_pair``) stuck at 1. It only acts when
the rounded Q part of antenna 1 of the first layer lies in -1024 to -513,
which no case reached; the ``negative_q`` case (a coherent channel with
antenna 1 at 225 degrees) now puts it there and catches it. That case sits
near the boundary (221 to 229 degrees), so its margin is small. With it,
the run at commit dd79597 caught 28 of 30 (two proved equivalent) and 18
of 20, leaving the first four survivors of the table; the last two rows
are from the 6bed0e5 draw, and the later runs did not draw them.

The scorer of commit 95dd27e builds every square sum and noise product as
a carry-save tree, and its run caught 26 of 30 and 18 of 20. Two new
survivors were in those trees:

* bit 14 of the ``b & c`` term of a carry in the square sum of ``G22``
  stuck at 0;
* bit 14 of a sum word entering a carry of a noise product stuck at 1.

From the netlist that sign-off mutates, the first one takes 2^15 off
``G22`` when the 12-bit in-phase part of antenna 3 of the second layer,
exclusive-ored with its sign, has bits 4, 5, 8 and 9 set and not both
bits 3 and 10. That needs a magnitude of 816 or more, and no case went
past 608. The second acts only where the product rows of the subband
noise and the weight have bits near bit 14, and with ``v_s`` of 11 or
less the earlier cases did not show it. These conditions come from
reading the netlist and were not proved. The noise cases catch both in ``test=noise``: ``noise_high`` gets ``cap2``
wrong (441 read as 629) under the first, and ``noise_fine`` gets ``cap1``
wrong by 6 under the second. Each shows in one word of one case, so the
margin is small. In the run at commit 0e7f1b2 the bench caught 28 of 30
(two proved equivalent, two set aside by rule) and 18 of 20, leaving the
first four survivors of the table. Coverage in that run is 99.8% of lines
and 99.5% of branches, and the saturation of the scorer's noise term is
reached.

The cases aimed at the repairs of the done handshake, the wideband weight
and L2 fail on the RTL before each repair and pass after it: ``test=cdc``
on the sequencer that cleared the request with ``rst_n`` (counts lost at
``k`` = 1 to 4, the error flag lost up to ``k`` = 14), ``low_snr`` with the
layer not searched weighted 256 L, and ``log_round`` with a truncating L2
or without the exponent carry at any one of its five places. With
``+rounds=50`` on seeds 101 to 104 (``pclk`` from 4.95 to 5.05 ns), the
count was lost at every ``k`` of 0 or less (200 of 200, where the
encoder, reset with the stream, does not take the word) and at no ``k``
of 1 or more (1,000 tries at each ``k`` from 1 to 5, 200 from 6 to 16).
The ``presetn`` sweep of ``test=cdc`` fails on a sequencer whose done
request is not held low while ``presetn`` is low (10 of 28 trials
miscounted, at edges -3 to 0 of the rise, 5 with the flag lost); on the
present RTL the first edge after the rise was counted in 4 of 4 trials, so
the sweep never reaches the case in which it is not.

After the L2 change ``noise_high`` no longer reached the ``G22`` carry of
the first survivor above, and a sign-off run left it standing;
``layer2_wide`` reaches it in 38 candidates (``cap2`` 0x8a6 against 0x13ca
under the mutant) and ``test=noise`` catches it. The run of lock, design,
bench, coverage and mutants on the testbench of commit 00bdda2 caught 28
of 30 (two proved equivalent, two set aside by rule) and 18 of 20, leaving
the first four survivors of the table, with 99.8% of lines and 99.5% of
branches covered.

Not tested at the ports: a done event in the same ``pclk`` cycle as a
write of 1 to ``IRQ_STATUS.DONE``, and a read of ``REPORT_COUNT`` in the
cycle of a done event; the APB register unit bench covers the first.
``presetn`` during the done handshake is tried every fourth ``clk`` cycle,
not every cycle.
