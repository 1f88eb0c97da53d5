Frozen outline on a netlist of another size
===========================================

The outline is fixed at RTL freeze (specification, Floorplan), with a die
of 318.60 x 159.84 um. Until commit a0d5f4c the floorplan derived the core
height from the netlist that it read, 52% over the L in whole row pairs, so
a row pair's worth of cell area moved the die, the notch and every pin.
Commit a0d5f4c sets ``outline_height 158.76`` in the flow settings and adds
the item ``frozen outline`` to the floorplan check, which fails when the
settings give no frozen height or the die differs from it.

Runs
----

The netlist of ``make synth`` at commit a0d5f4c was copied with 1,400
unconnected ``BUFx24_ASAP7_75t_L`` cells added to the top module
(612.4 um2 more cell area). The copy was taken through detailed placement
as continuous integration places it (``PLACE_PRE=flow/scripts/place_untimed.tcl``),
twice. Run ``outline_netlist`` used a scratch copy of the flow scripts whose
settings give ``outline_height {}``, so that the outline follows the
netlist as before commit a0d5f4c. Run ``outline_frozen`` used the committed
flow. ``make check_floorplan`` then ran on each placed database with the
committed settings.

Run ``outline_netlist``::

    floorplan: cells 13664.7 um2, 9059 flops add 660.4 um2 as scan flops, cells after scan 14325.1 um2, macros 7373.5 um2
    floorplan: H from the synthesized area 162.00 um
    floorplan: core W 324.000 H 162.000, notch 129.600 x 81.000, L core 41990.4 um2, utilization 51.7%
    FAIL frozen outline: die 325.080 x 163.080 um, frozen at 318.600 x 159.840 um
    check_floorplan: 1 items failed

Run ``outline_frozen``::

    floorplan: H from the synthesized area 162.00 um
    floorplan: H fixed at 158.76 um
    floorplan: core W 317.520 H 158.760, notch 127.008 x 79.380, L core 40327.6 um2, utilization 53.8%
    pass frozen outline: die 318.600 x 159.840 um as frozen
    check_floorplan: all items passed

The other eight items passed on both placed databases, so the frozen
outline item alone tells the two apart. A copy of the check placed beside
the scratch settings failed on the database of ``outline_netlist`` with
``FAIL frozen outline: the flow settings give no frozen outline height``.

The netlist of commit a0d5f4c itself, floorplanned with the committed
flow, derives a height one row pair above the frozen one
(``floorplan: H from the synthesized area 159.30 um``, then ``H fixed at
158.76 um`` and a utilization of 52.3%). Without the frozen height, that
commit's own netlist would have moved the outline as well.

Results
-------

===================  =====================  ===========  ========  ======  ===============  ===================  ==============
run                  netlist                outline      derived   core H  die (um)         utilization,         frozen outline
                                            from         H (um)    (um)                     floorplan / placed
===================  =====================  ===========  ========  ======  ===============  ===================  ==============
``outline_netlist``  grown by 612.4 um2     the netlist  162.00    162.00  325.08 x 163.08  51.7% / 52.6%        FAIL
``outline_frozen``   grown by 612.4 um2     settings     162.00    158.76  318.60 x 159.84  53.8% / 54.8%        pass
floorplan only       synthesized, a0d5f4c   settings     159.30    158.76  318.60 x 159.84  52.3% / not placed   not run
===================  =====================  ===========  ========  ======  ===============  ===================  ==============

Not checked
-----------

Neither run went past detailed placement, and placement was not timing
driven. The added cells are unconnected, so the placed figures of the grown
netlist say nothing about the design. The netlist of commit a0d5f4c was
floorplanned only, not placed or checked.

The item first took the frozen size from the height in the flow settings,
so a change of that one value would have moved the die and still passed.
It now holds the die of the specification, 318.60 x 159.84 um, and still
fails when the settings give no frozen height. Run again on both placed
databases, it gave the same two lines as above.
