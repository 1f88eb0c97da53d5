RTL comparison: the sequencer's recoded state machine
=====================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. In run ``signoff_r3`` (commit 537cccc) it left 10 of 9,213
registers open, all in ``u_sequencer``::

    fail registers: 10 of 9213 registers' next states differ from the RTL:
      u_sequencer.cop_start, u_sequencer.dec_start, u_sequencer.load_start,
      u_sequencer.phase[0], u_sequencer.phase[1] and 5 more
    note: 8 registers of the final netlist have no partner: ...,
      u_sequencer._487_ and 3 more

Cause
-----

The sequencer's ``state`` is a four-bit enumeration. The synthesis netlist
of that run holds it as nine registers ``state[0..8]`` and four unnamed
ones (``_487_`` to ``_490_``): Yosys's FSM pass, which runs in the flow's
first, hierarchical ``synth -run :fine`` call, recoded the state machine.
The start flags and the phase code are decoded from ``state_next``, so
their next-state functions could not be paired with the RTL's.

Attempts
--------

1. ``[[retimed]]`` listing the phase register, the six start flags and
   ``snap_req`` (``signoff run ... --only rtl``, 266 s, on the routed
   database of ``signoff_r3``): no change. The command's note says that no
   register of ``[[retimed]]`` reaches them, so they must still be proved.
2. The same list with ``u_sequencer.state`` added (348 s): worse, 235
   registers and 166 SRAM inputs differ, since everything the state feeds
   then loses its partner. The entry was dropped again.
3. ``-nofsm`` in ``SYNTH_ARGS``: the netlist's sequencer registers were
   unchanged, because the flow passes ``SYNTH_ARGS`` only to its second,
   flat ``synth`` call, after the FSM pass has already run.
4. The synthesis hook (``flow/synth/canonicalize.tcl``) sets
   ``fsm_encoding = "none"`` on every wire named ``state``, which the FSM
   pass leaves alone. The sequencer then has ``state[0..3]`` and every flag
   under its RTL name. ``signoff run --only rtl`` on a database read from
   that synthesized netlist (no placement, 404 s)::

       PASS  rtl          7 of 7 items passed, 404 s
           note: not a full proof: 150 of 28271 compare points rest on
           20000 random cycles (g_lane[0].u_lane.q_difference[11], ...)

   The setting also keeps the encoding of the ``state`` registers of
   ``u_decision`` and ``u_proj_store``; their area grows by 10.9 and 3.6
   um2 on the synthesis report.

The fourth is in the flow from commit c5edae9. The comparison above is of
the synthesized netlist; the routed netlist of that commit is judged by the
whole sign-off run that follows it. The runs of attempts 1 to 3 were made
on scratch configurations outside the repository.
