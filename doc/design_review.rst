Design review
=============

The architecture was reviewed against the requirements before the RTL was
written, and a second set of cases was worked through later against the
architecture and the specification. Each finding below gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clock-gated group whose enable is low during reset gets no edge and
       is never reset: ``rpt_tvalid`` and ``ce_tready`` stay X after
       power-up, and ``presetn`` alone leaves the registers as they were.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
       Each reset's minimum length (4 cycles of its own clock) covers two
       synchronizer stages, the gate latch and one edge.
     - four-state simulation ``tests/fourstate``; bench runs
       ``test=reset`` and ``test=cdc``
   * - R2
     - The kit's SRAM models OR each write into the old word and drive X
       after an idle cycle: 0x0080 written over 0x0100 reads 0x0180, so
       back-to-back reports cannot match the model.
     - serious
     - Plain-write models of both macros are used in simulation and named
       as the macros' models in sign-off; every reader captures read data
       in the cycle after an enabled read.
     - ``test=workload``: the second of four back-to-back S = 5 reports
       carries the complement of the first report's estimates
   * - R3
     - A done toggle cleared by ``rst_n`` alone after an odd number of
       reports raises a done event and ``apb_irq`` with no report sent;
       ``presetn`` alone does the same.
     - serious
     - Done crosses as a four-phase request with acknowledge. Only a
       request that rises while the APB side is out of reset is counted.
     - ``test=reset`` and ``test=cdc`` after odd and even report counts,
       with the done count checked against the ``rpt_tlast`` count
   * - R4
     - Writes refused while a snapshot is in flight freeze the registers
       about half the time, and with ``rpt_tready`` held low ``ENABLE``
       cannot be cleared.
     - serious
     - Writes always land in the live registers; the core samples a
       holding register; ``ENABLE`` has its own synchronizer;
       ``apb_pslverr`` only for illegal addresses and values.
     - ``test=apb``: writes at random times, no legal write refused, each
       report checked against the configuration at its start
   * - R5
     - ``rst_n`` alone at beat 10 of a 20-beat report cuts the packet, and
       a reset during a load turns the rest of the frame into the next
       load.
     - serious
     - ``rst_n`` is the ARESETn of both streams (interface specification,
       Integration). After an early or late ``ce_tlast`` the ingest
       recovers as the specification's Stream errors section states.
     - ``test=reset`` (``rst_n`` at every beat and every word) under the
       stream protocol checker; ``test=tlast``
   * - R6
     - One amplitude set shared by rank 1 and both rank-2 layers: with beam
       b0 on polarization 0 at power 1 and b1 on polarization 1 at 1/8,
       20 dB SNR, rank 2 scores 4.44 bit against rank 1's 6.51, so RI = 1.
     - serious
     - Each layer solution has its own strongest coefficient and its own
       wideband amplitudes, from an eight-level sweep scored over all
       subbands.
     - ``test=twopath``: RI = 2, layer 2's strongest coefficient on b1,
       polarization 1
   * - R7
     - With the projection read and rotation inside the loop, a 14-stage
       scorer makes the co-phasing recurrence 25 cycles.
     - serious
     - The next coefficient's projection is read and its base products
       formed during the current step: 1 + 7 + 14 + 1 = 23 cycles.
     - assertion in the co-phasing unit bench that each subband's issue
       slots recur every 24 cycles; the exact first-word latency checked in
       every bench run; cycle figure of ``test=workload``
   * - R8
     - A 16-bit Gram matrix makes the scorer 23,000 to 26,000 cells and the
       block over 60,000.
     - serious
     - The effective channel enters the scorer at 12 bits after a
       per-subband shift.
     - cell count by module of each synthesis (``runs/synth_first.rst``,
       ``runs/synth_size.rst``): the scorer came to 56,800 cells even at
       12 bits, and to 39,187 once every Gram product was a square; the
       estimate was corrected (specification, Units)
   * - R9
     - 35% RVT is about 18,000 cells; stages sized only for the loop leave
       the leakage ECO short.
     - serious
     - Lane and scorer stages are balanced to about 600 ps of LVT logic.
     - per-stage slack of the scorer at synthesis (``runs/synth_first.rst``);
       the routed per-unit report and the Vt shares of the leakage ECO are
       not run yet
   * - R10
     - ``u_power_ram`` stacked on ``u_ce_ram0`` leaves 3 um, and none at
       10% less cell area.
     - minor
     - ``u_power_ram`` stands in the south-east corner of the long leg.
     - floorplan check ``tests/floorplan``
   * - R11
     - Both ranks' i2 fields held in registers until the decision are
       about 1,600 scan flops at S = 19.
     - minor
     - They are kept in ``u_proj_ram`` words 224 to 242.
     - ``test=s19``: a rank-2 report with every subband's fields checked
   * - R12
     - A registered ``rpt_tready`` tells the skid buffer of a transfer a
       cycle late, so a word repeats.
     - minor
     - ``rpt_tready`` drives the skid buffer's enables directly.
     - ``test=s19``: ``rpt_tready`` random every cycle, no word lost or
       repeated
   * - R13
     - ``LANES`` of 2 or 3 misses the sustained rate (87,000 and 62,000
       cycles).
     - minor
     - Only 4 to 6 lanes meet it; the RTL implements 4.
     - cycle figure of ``test=workload`` against 48,000
   * - R14
     - The scorer judged the unnormalized precoder: strongest projection
       1000 and a second of 100 in phase give ``(1000 + 100 a)^2``, largest
       at full amplitude, where the normalized precoder prefers a = 1/8.
     - serious
     - The scorer scales each layer's noise by the rank and the layer's
       summed squared amplitudes (specification, Scorer).
     - ``test=cases`` with the ``normalize`` case: the weak coefficient's
       level is above 0
   * - R15
     - A configuration written while the core waits for estimates, with
       the snapshot already taken, misses the next report: S = 19 written
       after the snapshot, 608 beats arrive against 160 expected.
     - serious
     - ``ce_tready`` stays low until ``ce_tvalid``; the snapshot, with
       ``ENABLE``, is taken then, and the load opens only if it is set.
     - ``test=apb``: configuration written while the core waits, then
       estimates of the new size
   * - R16
     - Dropping beats to the next ``ce_tlast`` after an early one discards
       the whole following report.
     - serious
     - After an early ``ce_tlast`` the next beat starts a new report; after
       a missing one, beats are dropped only through the next
       ``ce_tlast``.
     - ``test=tlast``: early and late cases followed by a good report
   * - R17
     - With even S and amplitude decisions that depend on each other, the
       last pair's joint decision needs 31 cycles against the step's 24.
     - minor
     - Each wideband amplitude decision is scored against the phase-sweep
       solution, so no decision waits for another and the step needs no
       stall.
     - ``test=cases`` with the S = 2 case, bit-exact, and the first-word
       latency
   * - R18
     - Each orthogonal group is a full basis of a polarization's 16 ports,
       so the sum of ``pw`` over a group's 16 beams is the total energy for
       every group and the choice follows rounding: in the two-path case
       the group holding neither path was chosen, and rank 1 reported.
     - serious
     - A group is scored by the sum of its L strongest beams
       (specification, Beam selection).
     - ``test=twopath`` (group 6 chosen, rank 2); the reference model's
       self-check
