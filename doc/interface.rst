Nyala-PMI interface
===================

This is what is seen at the pins of ``nyala_pmi``: the ports, the APB
registers, the report words and the order of events where requests meet.
The function behind them is in the specification.

Ports
-----

=====================  =====  =====  =====================================================
port                   dir    clock  function
=====================  =====  =====  =====================================================
``clk``                in            core clock, 1.0 ns
``rst_n``              in     clk    core reset, active low, also ARESETn of both streams
``pclk``               in            APB clock, 5.0 ns, unrelated to ``clk``
``presetn``            in     pclk   APB reset, active low
``ce_tdata[127:0]``    in     clk    channel estimates, four ports a beat
``ce_tvalid``          in     clk    estimate beat valid
``ce_tlast``           in     clk    last beat of a report
``ce_tready``          out    clk    estimate beat accepted
``rpt_tdata[63:0]``    out    clk    report word
``rpt_tvalid``         out    clk    report word valid
``rpt_tlast``          out    clk    last word of a report
``rpt_tready``         in     clk    report word accepted
``apb_psel``           in     pclk   APB select
``apb_penable``        in     pclk   APB enable
``apb_pwrite``         in     pclk   APB write
``apb_paddr[11:0]``    in     pclk   APB byte address
``apb_pwdata[31:0]``   in     pclk   APB write data
``apb_prdata[31:0]``   out    pclk   APB read data
``apb_pready``         out    pclk   APB ready, low only in reset
``apb_pslverr``        out    pclk   APB error, for an illegal address or value
``apb_irq``            out    pclk   interrupt, active high, level
``scan_en``            in            scan enable, 0 in the functional mode
``scan_in[31:0]``      in            scan chain inputs
``scan_out[31:0]``     out           scan chain outputs
=====================  =====  =====  =====================================================

Every input is captured and every output launched by a flop beside its pin,
except ``rpt_tready``, which drives the report skid buffer's enables
directly so that a transfer is seen in the cycle in which it happens.
Before scan insertion ``scan_out`` is tied low and ``scan_in`` is unread.

Both streams follow AXI4-Stream. ``ce_tready`` is low outside the load
phase. In the load phase it stays high, whether or not ``ce_tvalid`` is
high, through the cycle in which the ``ce_tlast`` beat is accepted, and it is
low in the cycle after that beat. ``rpt_tvalid`` stays high with its data
stable until the word is taken.

Reports
-------

A report is ``3 + S`` words of 64 bits, ``rpt_tlast`` on the last. Reports
follow one another while ``ENABLE`` is set. The load of the next report
starts once the last word of the current one has been taken.

Word 0, header:

============  =========================================================
bits          field
============  =========================================================
3:0           position ``n(0)`` of beam 0 in its group
7:4           ``n(1)``
11:8          ``n(2)``, 0 when L < 3
15:12         ``n(3)``, 0 when L < 4
17:16         ``q1``
19:18         ``q2``
22:20         strongest coefficient of layer 1
25:23         strongest coefficient of layer 2, 0 for rank 1
26            rank minus 1
28:27         L minus 2
33:29         S
34            error flag: the load had an early or late ``ce_tlast``
42:35         report sequence number, modulo 256, 0 for the first report after ``rst_n``
63:43         0
============  =========================================================

Word 1, wideband amplitudes: bits ``3c+2:3c`` hold ``k1`` of coefficient
``c`` of layer 1 and bits ``24+3c+2:24+3c`` those of layer 2 (0 for rank 1).
Coefficients ``c >= 2L`` and bits 63:48 are 0.

Word 2, capacities: bits 23:0 hold ``cap1`` and bits 47:24 hold ``cap2``,
both signed, in units of 2^-8 bit summed over the subbands. Bits 63:48 are
0.

Word ``3 + s``, subband ``s``: bits 31:0 hold the i2 fields of layer 1 and
bits 63:32 those of layer 2 (0 for rank 1). Coefficient ``c`` has its phase
``f`` in bits ``4c+2:4c`` of the layer's field and its flag ``k2`` in bit
``4c+3``. The fields of coefficients ``c >= 2L`` are 0.

Registers
---------

The registers are 32 bits wide at word addresses. ``apb_pready`` is high in
every cycle out of reset, so every transfer has no wait state. Reserved
bits read 0 and ignore writes.

======  ================  ======  ==========  ====================================================================================
offset  name              access  reset       fields
======  ================  ======  ==========  ====================================================================================
0x000   ``CTRL``          RW      0x00000000  bit 0 ``ENABLE``: run reports back to back
0x004   ``CONFIG``        RW      0x00000405  bits 4:0 ``SUBBANDS`` (1 to 19), bits 10:8 ``BEAMS`` (2 to 4)
0x008   ``NOISE``         RW      0x00000100  noise power in projection units squared
0x00C   ``STATUS``        RO      0x00000000  bit 0 error flag of the last report counted
0x010   ``IRQ_STATUS``    W1C     0x00000000  bit 0 ``DONE``: a report was sent; bit 1 ``ERROR``: one was sent with its error flag
0x014   ``IRQ_ENABLE``    RW      0x00000000  bits 1:0 enable the matching ``IRQ_STATUS`` bits onto ``apb_irq``
0x018   ``REPORT_COUNT``  RO      0x00000000  reports counted since ``presetn``, wrapping at 2^32
0x01C   ``ID``            RO      0x4E504D49  block identifier
======  ================  ======  ==========  ====================================================================================

``apb_pslverr`` is raised, and the write has no effect, for:

* an address above 0x01C or not a multiple of 4 (reads return 0);
* a write to ``STATUS``, ``REPORT_COUNT`` or ``ID``;
* a write to ``CONFIG`` with ``SUBBANDS`` of 0 or above 19, or ``BEAMS``
  below 2 or above 4.

Every other write lands in the live register at once, whatever the core is
doing. ``REPORT_COUNT``, ``STATUS`` and ``IRQ_STATUS`` show a report within
four ``pclk`` cycles after its last word is taken, that is, at or before the
fourth ``pclk`` edge after the ``clk`` edge that takes the word. ``apb_irq``
is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, one ``pclk`` cycle later.

Resets
------

Each reset pin enters its domain through a two-flop synchronizer
(``u_rst_sync`` on ``clk``, ``u_prst_sync`` on ``pclk``), whose output
resets the domain's registers synchronously. Edges are counted on the
domain's own clock, edge 1 being the first rising edge that samples the pin
low. From any register state, including the random one of power-up, the
outputs of the domain take their reset values as follows:

===========  ===================================  =====  =========
reset        outputs                              value  from edge
===========  ===================================  =====  =========
``rst_n``    ``ce_tready``, ``rpt_tvalid``        0      2
``rst_n``    ``rpt_tdata``, ``rpt_tlast``         0      3
``presetn``  ``apb_pready``, ``apb_irq``          0      2
``presetn``  ``apb_prdata``, ``apb_pslverr``      0      3
===========  ===================================  =====  =========

After edge 2 the synchronizer output is high. ``ce_tready``,
``rpt_tvalid``, ``apb_pready`` and ``apb_irq`` are gated with it directly,
and the other output registers are cleared at edge 3, so every output of
the domain holds its reset value from edge 3 on. Before that edge an output
may still show the state it had. The values hold while the pin stays low
and through the second edge that samples it high again. The third such edge
is the first at which an output can change (``apb_pready`` rises there).

A reset alone leaves the outputs of the other domain in normal operation,
with the outcomes listed under meeting requests. When both resets are
asserted, each domain follows its own count on its own clock, whatever the
skew between the two pins. ``scan_out`` has no reset value: it is tied low
before scan insertion and afterwards shows the last flop of each chain.

Meeting requests
----------------

+------------------------------------------------+------------------------------------------------------------------+
| case                                           | outcome                                                          |
+================================================+==================================================================+
| write of ``CONFIG``, ``NOISE`` or ``CTRL``     | the report uses the values copied at its snapshot; a write       |
| during a report                                | lands at once and applies from the next report                   |
+------------------------------------------------+------------------------------------------------------------------+
| write while the core waits for estimates       | a write that lands before ``ce_tvalid`` rises applies to the     |
|                                                | report that ``ce_tvalid`` starts; one that lands between         |
|                                                | ``ce_tvalid`` rising, or the last word of the previous report    |
|                                                | if that is later, and the copy at most four ``pclk`` cycles      |
|                                                | later may or may not apply to that report                        |
+------------------------------------------------+------------------------------------------------------------------+
| ``ENABLE`` cleared during a report             | the report finishes and is sent; no further load starts          |
+------------------------------------------------+------------------------------------------------------------------+
| done event and a write of 1 to ``IRQ_STATUS``  | the event wins: the bit stays set                                |
| ``DONE`` in the same ``pclk`` cycle            |                                                                  |
+------------------------------------------------+------------------------------------------------------------------+
| read of ``REPORT_COUNT`` in the cycle of a     | either the old or the new count is returned                      |
| done event                                     |                                                                  |
+------------------------------------------------+------------------------------------------------------------------+
| ``rst_n`` during a report                      | the report is lost with no done event; words already sent stay   |
|                                                | sent, and the encoder is reset with the stream                   |
+------------------------------------------------+------------------------------------------------------------------+
| ``rst_n`` after the last word of a report is   | the report is counted, with its error flag: a raised done        |
| taken                                          | request and its flag are held until the acknowledge has crossed  |
+------------------------------------------------+------------------------------------------------------------------+
| ``presetn`` and a done handshake               | a report whose last word is taken at the second ``clk`` edge     |
|                                                | after ``presetn`` rises or later is counted, one taken before    |
|                                                | ``presetn`` rises is not, and one taken at the first ``clk``     |
|                                                | edge after the rise may or may not be                            |
+------------------------------------------------+------------------------------------------------------------------+
| ``rst_n`` and ``presetn`` together             | each domain resets as it does alone; the order in which they     |
|                                                | end is free                                                      |
+------------------------------------------------+------------------------------------------------------------------+

Integration
-----------

* ``rst_n`` must also reset the channel estimator's master and the UCI
  encoder's slave end of the streams.
* Hold each reset for at least 4 cycles of its own clock.
* In scan shift, drive ``scan_en`` high and both clocks at 10 ns from the
  tester. ``scan_en`` is held at 0 in the functional mode.
* The estimate pins are on the notch's inner vertical edge, facing the
  estimator. The report, APB, clock and reset pins are on the south edge.
* Signals use M1 to M7; M8 and M9 carry the power grid.
