Pinega-BSU integration notes
============================

Pinega-BSU reaches the chip as one flat ASAP7 hard block of 135.54 x 271.08 um, twice as high as it is
wide. The streams to and from the fronthaul receive block and the report stream to the weight controller
leave on the west edge, which abuts the receive block. The register port, clocks, resets and scan pins are
on the south edge. The supplies come in from the chip's bumps on the block's own M9 straps, and no chip
signal may cross the block. What is seen at the ports is specified in the interface specification
(interface.rst), and this page covers what the chip needs beyond it.

Views
-----

``make handoff`` writes the views into ``build/pinega_bsu/handoff/`` from the results of the flow as they
stand. It never starts the flow, so it is run after ``make finish``, and it stops on any result that is
missing. A view is made again whenever the content of a result changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pinega_bsu.gds``
     - the layout, a copy of the flow's final GDS
   * - ``pinega_bsu.lef``
     - abstract: outline, pins, and obstructions over the whole block on every layer up to M9
   * - ``pinega_bsu_slow.lib``, ``pinega_bsu_fast.lib``
     - timing views at SS (0.63 V, 100 C) and FF (0.77 V, 25 C), functional mode
   * - ``pinega_bsu.v``
     - netlist without supplies, taps, fill or decaps
   * - ``pinega_bsu_pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell
   * - ``pinega_bsu_slow.spef``, ``pinega_bsu_fast.spef``
     - parasitics extracted from the final layout
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of the functional and the scan shift mode
   * - ``pin_order.tsv``
     - every signal pin with its edge, order, layer and position
   * - ``scan_chains.txt``
     - the scan definition

Each timing view is written in an OpenROAD session of its own with only that corner's libraries loaded,
because with both loaded the fast view takes the slow clock-to-output times. The views come from the
functional constraints with the port driving cells left out, since the chip times its own drivers and a
driver in the constraints is counted into every arc from its port. In that mode ``scan_en`` is held low,
so the scan ports have no arcs. The views carry no on-chip variation derate, and the chip's timing
applies its own, as for any cell.

The kit has one set of extraction rules, so the two SPEF files come from the same extraction. The
corners differ in their cell libraries only.

Pins
----

Every signal pin is 0.3 um long and sits on a multiple of six routing tracks. ``pin_order.tsv`` lists them
with the columns edge, order, pin, layer, x and y (um, pin center on the die edge), and the chip places the
neighbour's pins from it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers and pitch
     - Order
   * - west
     - 1,116
     - M4 every sixth track (0.288 um, 0.024 um wide) and M6 every sixth track (0.384 um, 0.032 um wide),
       merged by height, clear of the M6 straps
     - south to north
   * - south
     - 112
     - M5 every sixth track (0.288 um, 0.024 um wide), clear of the M5 straps
     - west to east

On the west edge the pins follow the frozen neighbour's order. The head comes first at the south end: the
tags and handshakes of the input stream and of the beamspace stream, then ``rpt_valid``, ``rpt_ready``
and ``rpt_data[0]`` to ``rpt_data[63]``. Then eight bands follow, band k holding ``in_data[64k +: 64]`` and
then ``bs_data[64k +: 64]``, each 64-bit group as H I, H Q, V I and V Q, LSB first. A pin takes the next
free slot on either layer, so M4 and M6 alternate irregularly. A band whose beam has a lane starts in its
lane's SRAM row where the edge leaves room, and at six lanes all eight bands are packed against the north
end.

.. list-table:: West edge in run 06 (y of the pin centers, um)
   :header-rows: 1

   * - Group
     - From
     - To
   * - head (tags, handshakes, report stream)
     - 2.316
     - 18.156
   * - band 0
     - 89.580
     - 111.760
   * - band 1
     - 112.044
     - 134.220
   * - band 2
     - 134.416
     - 156.684
   * - band 3
     - 156.688
     - 178.960
   * - band 4
     - 179.148
     - 201.324
   * - band 5
     - 201.612
     - 224.076
   * - band 6
     - 224.272
     - 246.540
   * - band 7
     - 246.544
     - 268.816

The south edge carries, from west to east, ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``, ``rst_n``,
``clk``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr[0:7]``, ``cfg_wdata[0:31]``,
``cfg_ack``, ``cfg_rdata[0:31]`` and ``scan_out[0]`` to ``scan_out[15]``, spread evenly from x = 3.2 to
131.3 um (run 06).

Power
-----

The block has one supply pair, ``VDD`` (0.7 V nominal, 0.63 V at SS) and ``VSS``, with pins on its M9
straps only. Its grid runs from the M1 and M2 rails through M5, M6 and M7 straps to M8 and M9, which
carry the chip grid and are drawn in the block. The chip therefore draws no grid of its own over the
block and feeds the M9 straps from its bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M8
     - horizontal
     - 1.6 um wide, a VSS and a VDD strap 3.4 um apart in every 10 um, the first VSS centered 2.0 um
       above the core's south edge
   * - M9
     - vertical
     - 1.6 um wide, a VSS and a VDD strap 3.4 um apart in every 10 um, the first VSS centered 2.0 um
       east of the core's west edge

The core starts 1.08 um from the west and east die edges and 2.16 um from the south and north edges. The
platform gives M8 and M9 no resistance, so the flow sets them to the extraction rules' 8.4e-3 and 8.9e-3
ohm a square, and a chip analysis has to do the same.

The block's static drop is analysed with the chip's bumps taken as 16 um pads, ``VDD`` and ``VSS``
alternating every 25 um in both directions and centered on the block, so each rail has a 50 um pitch,
staggered. Each pad feeds the M9 straps of its rail under it, at points 4 um apart. The flow writes these
points to ``power_sources.toml`` in its results. The limit of 2 % of the supply per rail is the block's
own, and the chip's drop above the bumps adds to it, so the chip's budget must leave that share to the
block. A chip whose bumps differ from these must run the block's drop again with its own.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Uncertainty in the block (setup, hold)
     - Driver in the block's constraints (functional, shift)
   * - ``clk``
     - 1.0 GHz
     - 200 MHz tester clock
     - 30 ps, 8 ps
     - ``BUFx8_ASAP7_75t_R``, ``BUFx8_ASAP7_75t_R``
   * - ``cfg_clk``
     - 250 MHz, asynchronous to ``clk``
     - the same tester clock as ``clk``
     - 120 ps, 8 ps
     - ``BUFx8_ASAP7_75t_R``, ``BUFx8_ASAP7_75t_R``

The chip must drive each clock pin at least as strongly as the cell that the block was closed with in
that mode. The block's own tree starts at the pin, and its insertion delay is given in the timing views
(``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin) and below. Every arc of the views
counts from the clock pin, so the chip balances its tree against the views and needs no other figure.

.. list-table:: Clock pins in the timing views of run 06 (rising edge, from the pin, without derate)
   :header-rows: 1

   * - Clock
     - Corner
     - Pin capacitance (fF)
     - Insertion delay, min to max (ps)
   * - ``clk``
     - SS
     - 10.0
     - 291 to 467
   * - ``clk``
     - FF
     - 10.5
     - 178 to 298
   * - ``cfg_clk``
     - SS
     - 3.2
     - 59 to 65
   * - ``cfg_clk``
     - FF
     - 3.3
     - 36 to 40

Port budgets count from the mean clock arrival at the block's registers. Each input may arrive up to its
budget after the clock edge, and outputs leave the block at least their budget before the next edge. Hold
is met with no delay outside the block on either side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load the block was closed with
   * - ``in_*``
     - ``clk``
     - 400 ps
     -
     -
   * - ``bs_*``
     - ``clk``
     -
     - 450 ps
     - 4 fF
   * - ``rpt_ready``, ``rpt_valid``, ``rpt_data``
     - ``clk``
     - 550 ps
     - 550 ps
     - 10 fF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - 4 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - ``clk``
     - 40 % of the period
     - 40 % of the period
     - 4 fF
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 40 % of the period
     -
     -

Every other input was closed with a ``BUFx4_ASAP7_75t_R`` driving it. The two clocks are asynchronous in
functional mode, and the register port's four-phase handshake crosses between them inside the block, so
the chip need not balance ``clk`` against ``cfg_clk``.

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and reach only the reset synchronizers of their
domains, so the chip's reset nets need no timing relation to either clock. A domain is in reset from the
first rising edge of its clock after its pin falls until the second rising edge after the pin rises, and
its first transfer is accepted on the third. Every flop beyond the synchronizers takes the reset
synchronously, so a domain's clock must run while its reset is low.

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, balanced within one flop and stitched
by location after placement (707 or 708 flops each in run 06). Every flop is a scan flop except the six
reset synchronizer flops. To shift, the tester holds ``scan_en`` high and drives one 200 MHz clock onto
both ``clk`` and ``cfg_clk``. The ``cfg_clk`` flops form the tail of one chain behind a lockup latch. In
functional mode ``scan_en`` must be low, and every ``scan_out`` is then held low by an AND gate with
``scan_en``.

The scan definition ``scan_chains.txt`` is plain text in shift order. Lines starting with ``#`` are
comments, and each chain starts with a header line, followed by one line for each cell in the order in
which data passes through it:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``chain K scan_in[K] scan_out[K] length N inversions N``
     - chain K, its ports, its number of flops and the number of inversions from ``scan_in[K]`` to
       ``scan_out[K]``
   * - ``flop NAME CLOCK I``
     - the next scan flop, its instance name in the netlist, its clock, and the number of inversions
       between ``scan_in[K]`` and its scan input
   * - ``lockup NAME CLOCK I``
     - a lockup latch (``DLLx1``) on the clock of the flop before it, and the inversions up to its input
   * - ``nonscan NAME CLOCK``
     - after the last chain, a flop that is in no chain

The kit's scan flop (``SDFHx*``) has an inverting output only, so the data is inverted at every flop and
the count I rises by one per flop. A value shifted in on ``scan_in[K]`` therefore appears at a flop
inverted I times, and at ``scan_out[K]`` inverted N times. For example::

    chain 0 scan_in[0] scan_out[0] length 707 inversions 707
    flop u_egress.bs_valid$_SDFF_PN0_ clk 0
    flop u_egress.bs_slot$_DFF_P_ clk 1
    ...
    lockup scan_lockup_11 clk 652
    flop u_cdc.request_address[5]$_DFFE_PP_ cfg_clk 652
    ...
    nonscan u_reset_sync.reset_out_n$_DFF_PN0_ clk

Kit limits
----------

ASAP7 is a predictive kit. Its ``fakeram_256x128`` has a typical-corner Liberty only (TT, 0.7 V, 25 C),
which the block uses at both corners. Its delays are therefore derated by 10 % in both modes, where every
other cell gets the 5 % on-chip variation derate, and all figures that rest on the SRAM's timing are
estimates. Every SRAM path starts and ends inside the block, so none of the view's arcs passes through an
SRAM. The kit ships no layout for the SRAM either, so the block's GDS holds each SRAM as an empty cell, and
the chip's DRC and LVS see only its abstract.

What was run
------------

The views were made by ``make handoff`` from the final database of run 06, and the Liberty files and the
abstract were read back into OpenROAD. The GDS holds the six SRAMs as empty cells. The netlist without
supplies is identical to the flow's own final netlist, and both SPEF files equal the flow's extraction
apart from their date line. Not run: timing of a chip against these views, and DRC or LVS of the GDS.

``make check-targets`` holds the final database to the targets that sign-off does not measure. On run 06:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figure
   * - outline 2:1, long edge west
     - pass
     - die 135.54 x 271.08 um
   * - utilization 54 %, band 51 to 57 %
     - pass
     - 55.0 %
   * - SLVT at most 25 % of cells
     - pass
     - 17.6 % (13,596 of 77,068 cells)
   * - 16 chains balanced within one flop
     - pass
     - 707 to 708 flops, 11,314 scan flops
   * - signals on M1 to M7
     - pass
     - no shape above M7 on 77,718 routed nets
   * - ``clk`` skew at most 100 ps (SS, FF)
     - fail
     - 164 ps and 114 ps over 11,263 flops
   * - ``cfg_clk`` skew at most 400 ps (SS, FF)
     - pass
     - 2 ps and 2 ps over 57 flops

The specification sets no skew limit. The check holds each clock to 10 % of its period over its flops,
since the hold repair pays for skew in buffers. The SRAMs are clocked ahead of their lane registers on
purpose and are not counted.
