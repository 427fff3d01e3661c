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
missing. A view is made again whenever the content of a result changes. The target ends with the view
check described below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pinega_bsu.gds``
     - the layout, a copy of the flow's final GDS
   * - ``pinega_bsu.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` on their M8 and M9 straps, obstructions over
       the whole block on M1 to M7 and beside the straps on M8 and M9
   * - ``pinega_bsu_slow.lib``, ``pinega_bsu_typical.lib``, ``pinega_bsu_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), functional mode
   * - ``pinega_bsu.v``
     - netlist without supplies, taps, fill or decaps
   * - ``pinega_bsu_pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell
   * - ``pinega_bsu_slow.spef``, ``pinega_bsu_typical.spef``, ``pinega_bsu_fast.spef``
     - parasitics extracted from the final layout
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of the functional and the scan shift mode
   * - ``pin_order.tsv``
     - every signal pin with its edge, order, layer and position
   * - ``scan_chains.txt``
     - the scan definition

The abstract carries the chip grid as the block's supply pins. ``VDD`` and ``VSS`` are the M8 and M9
straps given under Power, and the rest of M8 and M9 is blocked, so the chip connects its grid and bumps
to the straps and routes no signal across the block. M1 to M7 are blocked over the whole block, and the
signal pins lie at the die edge inside that blockage. ``write_abstract_lef`` alone gives supply pins on
M9 only, under an M9 blockage, and blocks only the box of the block's shapes, which leaves a strip of
1.08 um along the east edge and 0.76 um along the north edge open, so ``flow/handoff.tcl`` rewrites the
supply pins and the obstructions.

Each timing view is written in an OpenROAD session of its own with only that corner's libraries loaded,
because with several corners loaded the fast view takes the slow clock-to-output times. The views come
from the functional constraints with the port driving cells left out, since the chip times its own
drivers and a driver in the constraints is counted into every arc from its port. In that mode
``scan_en`` is held low, so the scan ports have no arcs. The views carry no on-chip variation derate,
and the chip's timing applies its own, as for any cell. ``VDD`` and ``VSS`` are ``pg_pin`` groups at the
corner's voltage, as in the abstract.

The kit has one set of extraction rules, so the three SPEF files come from the same extraction. The
corners differ in their cell libraries only, and the SRAM has its typical model at every corner (see Kit
limits). No arc of the views passes through an SRAM, but the SRAM clock pins load the ``clk`` tree with
their typical capacitance. On run 10's database that moved only the minimum insertion delay of ``clk``,
so that figure is an estimate in the SS and FF views.

.. list-table:: Clock pins in the timing views of run 20 (rising edge, from the pin, without derate)
   :header-rows: 1

   * - Corner
     - ``clk`` capacitance (fF), insertion min to max (ps)
     - ``cfg_clk`` capacitance (fF), insertion min to max (ps)
   * - SS
     - 1.0, 261 (estimate) to 371
     - 0.7, 81 to 95
   * - TT
     - 1.0, 206 to 290
     - 0.8, 60 to 70
   * - FF
     - 1.1, 175 (estimate) to 244
     - 0.8, 48 to 56

From run 14 on, each clock pin drives one trunk buffer, so its capacitance is that buffer's input; in run 12
the ``clk`` pin carried 10.3 fF at SS.

The text views that integration reads directly are committed in ``views/``: the abstract, the three
Liberty files, both SDC files, the pin order and the scan definition. Each starts with a comment line,
written by ``make handoff`` itself, so the committed file is the built one byte for byte. ``make views``
runs ``make handoff`` and copies them into ``views/``, and the sign-off run compares the committed views
with the built ones. ``make signoff`` therefore builds the views before the sign-off run.

The view check (``scripts/check_views.py``) reads the abstract, the netlist without supplies, the three
Liberty files and the pin order. It fails unless they name the same signal pins with the same directions,
bit by bit, and unless the pin order follows the order rule under Pins. Every signal pin of the abstract
must lie on the edge and layer that the pin order gives, at its position and in its sequence along the
edge. The check also needs the M1 to M7 blockage over the whole block, ``VDD`` and ``VSS`` on M8 and M9
with no obstruction over them, and the same supply pins in every Liberty file. A line that it cannot
parse, a missing file or an empty pin list fails it. ``make negatives`` runs it once on the built views
with the shapes of two west pins swapped in the abstract.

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

.. list-table:: West edge (y of the pin centers, um), the same in runs 06 and 11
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

The south edge carries the 16 scan pairs, ``scan_in[k]`` just west of ``scan_out[k]``, in chain order from
x = 3.2 um (chain 0) to 77.8 um (chain 15). Each chain starts and ends near its pair. Among the pairs stand
``scan_en`` and ``rst_n``, then ``clk`` at x = 67.7 um with ``cfg_clk`` beside it. The register port follows,
partly between the last two pairs: ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr[0:7]``,
``cfg_wdata[0:31]``, ``cfg_ack`` and ``cfg_rdata[0:31]``, spread over the free slots up to x = 131.6 um
(run 14). views/pin_order.tsv gives every position.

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
     - 1.6 um wide, a VSS and a VDD strap 3.4 um apart (5.0 um between centers) in every 10 um, the first
       VSS centered 2.0 um above the core's south edge
   * - M9
     - vertical
     - 1.6 um wide, a VSS and a VDD strap 3.4 um apart (5.0 um between centers) in every 10 um, the first
       VSS centered 2.0 um east of the core's west edge

The core starts 1.08 um from the west and east die edges and 2.16 um from the south and north edges. The
platform gives M8 and M9 no resistance, so the flow sets them to the extraction rules' 8.4e-3 and 8.9e-3
ohm a square, and a chip analysis has to do the same.

The block's static drop is analysed at the power of the testbench's sustained workload, with the chip's
bumps taken as 16 um pads, ``VDD`` and ``VSS`` alternating every 25 um in both directions and centered on
the block with a ``VDD`` pad at the center, so each rail has a 50 um pitch, staggered. Each pad feeds every
M9 strap of its rail that lies under it, at four points 4 um apart. The flow writes these points to
``power_sources.toml`` in its results.

Each ``fakeram_256x128`` is counted at 4.0 mW, as the design plan sets in Power grid, on top of the figures
in the kit's SRAM Liberty. Those figures are placeholders (one fixed energy per clock edge and a flat
leakage) and not characterised data, so the SRAM power and the drop that rests on it are estimates.

The block takes 2 % of the supply per rail (14 mV of 0.7 V) out of the chip's static IR-drop budget,
counted from the bump points on its M9 straps down to the cells. The chip's own drop from its supply to
those points adds to it and must fit in the rest of the chip's budget, which the block's specification
does not set. A chip whose bumps differ from these must run the block's drop again with its own.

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
(``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin). Every arc of the views
counts from the clock pin, so the chip balances its tree against the views and needs no other figure.

The pin capacitance and insertion delay of each clock pin at each corner are given under Views.

Port budgets count from the mean clock arrival at the block's registers, in both modes and at each corner.
Each input may arrive up to its budget after that edge, and outputs leave the block at least their budget
before the next one. The constraints take the edge at the register of the port's clock whose insertion
delay is nearest the mean over all registers of that clock (SRAMs and clock gates are left out). Seen from
the clock pin, an input may therefore arrive up to its budget plus that mean insertion delay after the
edge. Hold is met with no delay outside the block on either side.

.. list-table:: Functional mode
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
   * - ``scan_en``, ``scan_in``, ``scan_out[0]`` to ``scan_out[14]``, ``rst_n``
     - ``clk``
     - 40 % of the period
     - 40 % of the period
     - 4 fF
   * - ``cfg_rst_n``, ``scan_out[15]``
     - ``cfg_clk``
     - 40 % of the period
     - 40 % of the period
     - 4 fF

In scan shift both clocks are the 5 ns tester clock, and every port has 40 % of that period (2.0 ns) from
the mean arrival of its own clock, with the same loads. ``scan_out[15]`` counts from ``cfg_clk`` in both
modes, because its chain ends on a ``cfg_clk`` flop.

.. list-table:: Scan shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load the block was closed with
   * - ``in_*``, ``rpt_ready``, ``scan_en``, ``scan_in``, ``rst_n``
     - ``clk``
     - 2.0 ns
     -
     -
   * - ``bs_*``, ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     -
     - 2.0 ns
     - 4 fF
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     -
     - 2.0 ns
     - 10 fF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``
     - ``cfg_clk``
     - 2.0 ns
     -
     -
   * - ``cfg_ack``, ``cfg_rdata``, ``scan_out[15]``
     - ``cfg_clk``
     -
     - 2.0 ns
     - 4 fF

The paths from ``rst_n`` and ``cfg_rst_n`` end at the data input of the first flop of their reset
synchronizers. They are bounded by the budget plus one ``clk`` period in functional mode (1.4 ns and 2.6 ns)
and by the budget plus one tester period in scan shift (7.0 ns), without clock latency, so that the wire
from the pin stays short. They have no hold check, because the pins have no timing relation to either
clock. A pin that changes inside the first flop's setup window can leave it metastable, and the second flop
gives it a whole cycle to settle.

Every other input was closed with a ``BUFx4_ASAP7_75t_R`` driving it. The two clocks are asynchronous in
functional mode, and the register port's four-phase handshake crosses between them inside the block, so
the chip need not balance ``clk`` against ``cfg_clk``.

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and reach only the reset synchronizers, so the
chip's reset nets need no timing relation to either clock. ``rst_n`` resets the compute domain.
``cfg_rst_n`` resets the register port, whose configuration half runs on ``cfg_clk`` and whose compute half
takes ``cfg_rst_n`` through a synchronizer of its own on ``clk``. Each synchronizer takes the fall and the
rise of its pin through two flops without asynchronous clear, so its output changes only just after a
rising edge of its clock, and every flop and clock gate behind it takes the reset on an ordinary timed
path. A domain is therefore in reset from the third rising edge of its clock after its pin falls until the
second rising edge after the pin rises. ``clk`` must run while ``rst_n`` is low and ``cfg_clk`` while
``cfg_rst_n`` is low, and a reset pin must stay low across at least two rising edges of every clock that
takes it (``cfg_rst_n``: two of ``cfg_clk`` and two of ``clk``). A shorter pulse may act or not.

Releases 1.0 and 1.1 clear both synchronizer flops asynchronously, so their domains enter reset at the
first rising edge after the fall. A fall just before an edge can then reach some flops and clock gates
before that edge and others after it, which can put a stale sample or a zero report on the outputs or tear
a register written at that moment. Release 1.3 mends this.

The table counts the rising edges of each port's clock after the reset pin rises, E1 being the first. A
rise close to a clock edge may be taken at that edge or the next one, which moves every count by one
cycle.

.. list-table:: First transfers after one reset alone
   :header-rows: 1

   * - Port
     - After ``rst_n`` alone
     - After ``cfg_rst_n`` alone
   * - ``in_*``
     - Samples are ignored from the third ``clk`` edge after the fall to E2. The first sample is taken at
       E3.
     - Not affected.
   * - ``bs_*``
     - ``bs_valid`` is low from the third ``clk`` edge after the fall. The sample taken at E3 is on the pins
       from E10, and the receive block takes it at E11.
     - Not affected.
   * - ``rpt_*``
     - ``rpt_valid`` is low and ``rpt_data`` is zero from the third ``clk`` edge after the fall. The first
       report belongs to a window that closed after the reset. With one sample at E3 and a slot change at
       E4, the earliest case, ``rpt_valid`` rises at E132 at six lanes (E162 at eight).
     - Not affected.
   * - ``cfg_req``, ``cfg_ack``
     - A request waits through the reset without acknowledge and is served at E3 of ``clk``.
     - ``cfg_ack`` and ``cfg_rdata`` are low from the third ``cfg_clk`` edge after the fall. A request held
       through the reset or raised in the first cycle after it is taken at E3 of ``cfg_clk``, and
       ``cfg_ack`` rises at E7 (with ``clk`` at 1.0 GHz).

``rpt_ready`` has no effect while ``rpt_valid`` is low, so the weight controller can drive it freely during
and after a compute reset.

A compute reset alone empties the windows and sums, loses the samples and reports in flight, and returns
every register to its reset value, CTRL, SHIFT and IDLE included. The master must therefore program them
again after it. The register port's handshake is not reset by ``rst_n``, so a request that arrives during
the reset is served once it ends and reads the reset values. An acknowledge already given stays high until
the master lowers ``cfg_req``, and no access is served twice. A write that was served just before the reset
is undone by it, even when the master sees its acknowledge only during the reset.

A configuration reset alone returns the register port to idle and leaves the compute domain as it is. The
streams and reports go on without a gap, and the registers keep their values. An access cut by the reset
is performed completely or not at all, and the master cannot tell which, so it repeats the access after
the reset. Repeating a read or a write of CTRL, SHIFT or IDLE does no harm, but a repeated write to CMD,
STATUS or DROPS may act twice.

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, balanced within one flop (707 or 708
flops each in run 20). Every flop is a scan flop except the six reset synchronizer flops. The chains are
stitched after global placement. The flow lays one loop through all ``clk`` flops, in which every link
joins two neighbours, opens it next to the ``cfg_clk`` flops and cuts it into the chains in order. The
``cfg_clk`` flops close chain 15, behind the block's one lockup latch. To shift, the tester holds
``scan_en`` high and drives one 200 MHz clock onto both ``clk`` and ``cfg_clk``. In functional mode
``scan_en`` must be low. Each ``scan_out`` comes from an AND gate of the chain's last flop with
``scan_en``, placed at that flop, so it is held low in functional mode.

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
inverted I times, and at ``scan_out[K]`` inverted N times. Chain 15 holds the one ``lockup`` line, between
its last ``clk`` flop and its first ``cfg_clk`` flop, and the latch does not invert, so both lines carry
the same I. For example::

    chain 0 scan_in[0] scan_out[0] length 707 inversions 707
    flop u_egress.bs_valid$_SDFF_PN0_ clk 0
    flop u_egress.bs_slot$_DFF_P_ clk 1
    ...
    nonscan u_reset_sync.reset_out_n$_DFF_P_ clk

Release 1.3
-----------

Release 1.3 is release 1.1's design with the reset synchronizers mended, laid out again by the same flow
from the same floorplan scripts. What the chip sees change is:

* Each domain enters reset at the third rising edge of its clock after its reset pin falls, not the first,
  and a reset pin must stay low across two rising edges of every clock that takes it (Clocks and resets
  above). The edges after the pin rises are the same as in release 1.1, and only the edge at which a
  domain enters reset moves.
* The reset pins reach the data inputs of the synchronizers' first flops, not asynchronous clears, so the
  block has no recovery or removal check. The constraints on the pins are unchanged.
* The six reset synchronizer flops are still outside the scan chains, under new names (``$_DFF_P_`` in
  place of ``$_DFF_PN0_``).
* The views are those of the new layout. The outline, the pins and their order, the supply straps and the
  register map are release 1.1's: ID reads 0x42535501, and STATUS [4:3] read 0.

Release 1.2, which added two full-scale flags to STATUS as an ECO on release 1.1's block, was built but
not released, and release 1.3 does not have its flags.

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

The committed views were made by ``make handoff`` from the final database of run 20, in the clone of the
release run, and its view check passed. The GDS holds the six SRAMs as empty cells. Not run: timing of a
chip against these views, a chip router's access to the pins inside the abstract's blockage, and DRC or
LVS of the GDS outside sign-off.

``make check-targets`` holds the final database to the targets that sign-off does not measure. On run 20:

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
     - 54.3 %
   * - SLVT at most 25 % of cells
     - pass
     - 15.8 % (11,473 of 72,394 cells)
   * - 16 chains balanced within one flop, port links at most 60 um
     - pass
     - 707 to 708 flops, 11,314 scan flops, longest port link 30.5 um
   * - signals on M1 to M7
     - pass
     - no shape above M7 on 73,772 routed nets
   * - ``clk`` skew at most 100 ps (SS, FF)
     - pass
     - 74 ps and 57 ps over 11,263 flops
   * - ``cfg_clk`` skew at most 400 ps (SS, FF)
     - pass
     - 12 ps and 7 ps over 57 flops

The specification sets no skew limit. The check holds each clock to 10 % of its period over its flops,
since the hold repair pays for skew in buffers. The SRAMs are clocked ahead of their lane registers on
purpose and are not counted.

Known misses
------------

Run 20's sign-off passed every item: setup +5.8 ps at SS, hold +8.7 ps at FF, clock-pin slew 59.6 ps at
TT against 60, port skew 28.2 ps against 50, IR drop 0.79 %, slew, capacitance, DRC and LVS. What the
block still misses or leaves unmeasured:

* The figures that rest on the SRAM's typical model are estimates, as said under Kit limits.
* Each chain starts and ends within 31 um of its pins (run 20), and the shift paths' hold needs no margin of
  the chip's. In release 1.0 they ran up to 351 um.
* The block has about 72,400 final cells, against the 54,000 that the requirements give; six lanes are the
  fewest allowed.
* The clock-pin slew at TT is 59.6 ps against sign-off's 60 ps, and setup has 5.8 ps left at SS.
