First whole sign-off run
========================

The routed block of run ``route_r2`` (netlist of commit 0b40c28, flow of
commit 7611240, final stage without the ECO) went through the whole
sign-off in both modes, ``signoff run signoff/nyala_pmi.toml --record -j
10``, from 06:19 to 07:10 (51 minutes)::

    SIGNOFF FAIL nyala_pmi (not signed off): 21 passed; failed: gatesim, rtl, ir, drc, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_report_cycles=46695 synth_cells=1.2611e+05 die_area_um2=58790 core_area_um2=58236
    cell_area_um2=18344 wire_length_um=6.9798e+05 power_mw=54.06 period_ns=1 setup_slack_ns=-0.008595
    hold_slack_ns=-0.005019 timed_endpoints=50710 exceptions=10 excepted_endpoints=232 max_delays_ns=1

Passed: lock, size, design, structure, bench, coverage, equiv, crossings,
placement, lvs (metal and vias traced to the cells' pins, since the kit has
no LVS deck), grid, power (54.1 mW at SS), macros, parasitics, corners,
mutants, exceptions, constrained, sdc, routing (the router's checker finds
nothing) and goals. The figures are in ``runs/signoff.csv``; the worst
paths at SS and FF are in ``runs/signoff_r2_worst_paths.txt``.

Failures
--------

Each stands in ``signoff/pending`` with its figure.

==============  ==============================================  ======================================================
check           figure                                          cause
==============  ==============================================  ======================================================
slack           setup -8.6 ps at SS (2 endpoints); hold -5.0    the routed wires, not repaired after routing; the ECO
                ps at FF (8 scan inputs), both modes            stage reads -9 ps and -5 ps on its own extraction
electrical      50 D pins at up to 1.10 ns of slew               one ``TIELOx1`` ties 52 constant carry-save bits in
                                                                the scorer
clocks          port skew 71 ps at SS (limit 50); clock slew    gated branches of the ``clk`` tree out of balance
                69 ps at TT at 7 pins (limit 60)
drc             446 markers of M6.W.2 (maximum M6 width)        M5 to M8 via stacks of the grid leave 1.57 um M6 pads
ir              VSS 3.20% at ``u_ce_ram0`` (limit 3%)           west macros 37 um from the nearest VSS feed point
rtl             672 registers' next states differ               synthesis stores unpacked arrays as wider words, and
                                                                registers pair with the wrong RTL bits
gatesim         every run on the routed netlist from the        not found; see below
                second random start
==============  ==============================================  ======================================================

The worst setup path runs from ``u_sequencer/cop_start`` through a
``BUFx24`` with 117 loads into ``u_cophase/tp1_index[0]``. Its launch clock
passes the eight delay buffers that the tree builder put ahead of the whole
ungated register tree (0.30 ns before the tree's root buffer), which is the
overshoot recorded for the gated branches.

The tie cell: the scorer's carry words have constant bits that synthesis
kept as registers, with D from one tie cell for the whole unit. The flow has
no step that gives each tie load its own cell; it needs one after the
floorplan. The reworked scorer changes these registers, so the fix is left
to the next run.

The grid: pdngen connects the M5 straps to the M8 straps through M6 and M7,
and the stack's pads take the M8 strap's 1.6 um width, over the M6 limit of
640 nm. The grid needs M7 straps between them, or stacks limited in rows.

Gate-level simulation: the routed netlist fails only from the second of the
three random starts, at the first check during ``presetn``, where
``apb_pready`` and ``apb_irq`` are still high at pclk cycle 2 (the bench
allows two edges). The synthesized netlist passes from every start, and
equiv proves the routed netlist equal to it register by register with
``scan_en`` at 0. A race of the zero-delay simulation through the buffers
of the ``pclk`` tree and the clock gates at the first edges would explain
it; this was not shown.

The RTL comparison: synthesis stores ``operand`` (eight 17-bit words) as
two 68-bit registers, ``operand[0][0..67]`` and ``operand[1][0..67]``. The
check finds the bits of ``operand[0]`` above 16 without a partner and the
17 low bits of ``operand[1]`` different, and every differing register lies
in such an array, so a pairing by name that does not follow the array's
layout is suspected. It was not shown bit by bit.

Not in this run: the ECO stage (its first attempt, run beside the sign-off
run, was stopped by the kernel for want of memory at 37 GB during its
detailed route), and the timing views' own report, which disagrees with
sign-off (hold -82 ps at SS in the views' session against +8 ps in
sign-off's), and is not explained.

Own checks
----------

``tests/signoff_checks.sh`` ran after the sign-off run (the same steps as
``make signoff``): 9 passed and 2 failed.

* Passed: four-state reset; scan shift through all 32 chains of the final
  netlist; Vt shares (SLVT 3.0%); and the runs on bad inputs, each of
  which failed as it must (reset left off, chain 5 cut, the power SRAM
  moved 20 um, an SLVT limit of 0.5%, the clocks of the placed database).
* Failed: the clock check on sign-off's SS parasitics, ``clk`` insertion
  348.8 to 560.0 ps and skew 211.3 ps against 450 and 100 (``pclk`` 143.7
  to 183.8 ps, skew 40.2 ps, passes); and the floorplan check, whose
  empty-notch item stopped on the routed database because a wire's bounding
  box comes back as a type that Tcl cannot read. The item now decodes each
  wire point by point and passes on the final database (140,267 routed
  nets, none in the notch), 88 s for the whole check.
