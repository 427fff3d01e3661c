Pinega-BSU design plan
======================

Pinega-BSU is the dual-polarization beam selector of the 32T32R radio unit. It takes the SRS subcarriers
of both antenna panels from the fronthaul receive block, one subcarrier per cycle, and turns the eight
antenna ports of each polarization into eight beams with two 8-point DFTs. The beams go straight back to
the receive block. In parallel, one lane per beam adds the beam's 2x2 polarization covariance into running
sums per subband, and once a window of SRS symbols closes, a serial selector ranks the beams of every
subband and reports the best two to the weight controller.

The block is flat on ASAP7 and closes at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C). It holds about
54,000 placed cells and eight 256x128 SRAMs. What is seen at the ports and registers is specified in the
interface specification (interface.rst), and the unit boundaries are in units.rst.

Rates and sizes
---------------

Four 100 MHz carriers at 30 kHz subcarrier spacing give 273 PRB, or 3,276 subcarriers, per symbol and
carrier. With 28,000 symbols a second and two panels the receive block delivers at most
3,276 x 4 x 2 x 28,000 = 734 M subcarriers a second. The block takes one per cycle, 1.0 G a second, and
never stalls, so neither stream needs a ready.

A subband is 32 PRB (384 subcarriers), so a carrier has nine (0 to 8, the last holding 17 PRB). An entry
is one (window, panel, carrier, subband), so a window has 2 x 4 x 9 = 72 entries per beam and the two
windows 144, which fit the 256 words of one SRAM with the address {window, panel, carrier, subband}.

The largest term added per sample is 2 x 128 x 128 = 2^15. An entry of one window sees at most 384
subcarriers in each of 14 symbols, 5,376 samples, so its sum stays below 5,376 x 2^15 < 2^28 and never
saturates in normal use. Saturation is kept for misuse (IDLE off and no closes for a long time).

Pipeline and latency
--------------------

Latency is fixed at 8 cycles from the input pins to the beamspace pins, one under the limit of 9, with
eight registers: input (R1), stage-1 butterflies (R2), twiddle partial products (R3), twiddle final add
(R4), stage-2 butterflies (R5), stage-3 butterflies (R6), rounding and saturation (R7) and output (R8). The
DFT is exact until its one rounding. The factor c = 23170/2^15 is applied as a constant product kept
whole, so every later sum is an integer count of 2^-15 and the rounding at R7 sees the exact value. The
sums grow from 16 to 19 integer bits, and with the 15 fraction bits the widest adder is 34 bits.

The lanes take the rounded beams from R7 and add three stages (8-bit rounding, products, the four terms)
before the accumulators. The accumulator loop is ``next = sat32((start ? seed : sum) + term)``. The seed is
muxed a cycle ahead into its own register (the SRAM word, or zero for an entry that the window has not
written), so only a 2:1 select, a 32-bit add and saturation sit in the one-cycle loop. That is 128 bits per
lane and 1,024 in all, each loop local to its lane.

Timing budget per stage at SS, with 30 ps of uncertainty and 5 % OCV:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Content
   * - input pin to R1
     - 1000 - 400 - 30 = 570 ps
     - wire and input buffer only
   * - R8 to output pin
     - 1000 - 450 - 30 = 520 ps
     - clock to output and wire
   * - ``rpt_ready`` to the report flops
     - 1000 - 550 - 30 = 420 ps
     - one buffer tree to 65 hold selects and a 2:1 select
   * - report flops to ``rpt_*`` pins
     - 1000 - 550 - 30 = 420 ps
     - clock to output and wire
   * - register port, both ways
     - 4000 - 2000 - 120 = 1880 ps
     - pin registers on ``cfg_clk``
   * - accumulator loop
     - about 600 of 1000 ps
     - 2:1 select, 32-bit add, saturation
   * - SRAM read into the seed register
     - about 240 ps with the 10 % derate of a typical-only view
     - clock to read data, and a 2:1 select

Memories
--------

Each lane has one ``fakeram_256x128`` (16.72 x 84 um, single port, every pin on the west edge on M4) behind
``bsu_sram``. Per lane and subband there is one seed read and one write-back. The read is issued two cycles
before the first sample reaches the accumulator, and the write-back waits in a one-entry buffer if it
meets a read. Subband starts are at least 12 valid samples apart, so the memory is free in most cycles, and
the selector uses only cycles in which no lane accesses its memory. All lanes see the same tags, so their
accesses fall in the same cycles and one schedule serves all of them.

When a window closes, the selector reads every entry that the window wrote, in address order. Each read
takes one cycle for all lanes at once into a capture register beside each SRAM. The words then move one
lane at a time over one 128-bit gather bus. The SRAM needs 50 ps of hold at every corner, about five
buffers per input, so every SRAM pin edge faces a placeable channel.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1.000 ns
     - 5.000 ns
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - 4.000 ns, asynchronous to ``clk``
     - 5.000 ns, same tester clock
     - 120 ps, 8 ps

In ``func`` the two clocks cross only at the register port's four-phase handshake. The request and
acknowledge each pass two synchronizing flops, and the address, write flag, write data and read data are
held stable in flops that change only between accesses. Those held buses are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. ``rst_n`` and ``cfg_rst_n`` are each
synchronized in their own domain. ASAP7's scan flops have no asynchronous reset, so every other flop takes
the synchronized reset as a synchronous one. The synchronizers therefore take the pin's fall through both
flops as well, with no asynchronous clear: an output that fell with the pin would reach the loads at
different depths of the reset net, some before a clock edge and some after it. The six synchronizer
flops stay out of the scan chains: the tester holds both pins high, and a scan flop there would let shift
data reset a whole domain at capture. The compute half of the handshake takes ``cfg_rst_n`` after two
synchronizing flops, so a compute reset never drops an acknowledge that the configuration side has seen.

Large register groups sit behind ``ICGx1_ASAP7_75t_R`` clock gates through ``bsu_clock_gate``. The DFT and
lane stages are gated by their valid bits, the accumulators, seed and write-back registers by their loads,
and the capture registers and the selector datapath by the selector's schedule. Every gate takes
``scan_en`` as its test enable.

The ``clk`` tree is our own (flow/clock_tree.tcl) and is built from the leaves up. Each clock gate's
registers are taken in scan chain order and cut into groups of at most 24 flops within 24 um, and every
group gets its own copy of the gate, with the same enable and test enable, at the group's centroid. Ungated registers get
a buffer per group in the same way. So every flop sits exactly one leaf driver below the tree, whether its
gate clocks 12 flops or 524, and the big gates of the DFT columns and the egress no longer hang deep
subtrees under one cell. Above the leaf drivers an H-tree cuts them into four parts of equal count per
level, across the longer side and then across the other side, with a buffer at the centre of each part,
down to about ten leaf drivers per buffer. A trunk repeated every 90 um feeds the root from the ``clk`` pin
in the middle of the south edge. Drivers are sized for their load (pins and 1.3 times the half perimeter of
wire at 0.2 fF/um), and clock nets route on M4 to M7.

Each SRAM gets a buffer at its clock pin, fed from the nearest second-level net of the tree, so it is
clocked one tree stage and one leaf driver ahead of its lane registers. Its inputs need 50 ps of hold at
every corner, and the lead saves most of the hold buffers there.

The floorplan sets the insertion. The farthest flops stand about 334 um of Manhattan wire from the pin (67.7
um along the south edge, to the north-west corner), and a buffered clock wire costs about 0.7 ps per um at
SS on the global-route estimate. The stages of one DFT path in a trial of the tree on release 1.0's
placement read as follows (global routes, SS).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Net
     - Delay (ps)
   * - Trunk, two stages
     - BUFx12
     - 86 um each
     - 93
   * - Root
     - BUFx16f
     - four arms of about 65 um
     - 65
   * - Level 3
     - BUFx12
     - four arms of about 35 um
     - 76
   * - Level 2
     - BUFx8
     - four arms of about 17 um
     - 50
   * - Level 1
     - BUFx12
     - about ten leaf drivers within 10 um
     - 47
   * - Leaf driver
     - ICGx4
     - 24 flops within 24 um
     - 50

That path arrives at 382 ps, and the leaf drivers spread from 356 to 436 ps before balancing. The same
estimate reads release 1.0's tree at 588 ps where sign-off read 500 ps, so the estimate is about 15 %
above the extracted wires, and the planned tree comes to about 350 ps at sign-off.

Branches are evened out on global routes. A branch is the registers of one leaf driver, or an SRAM. Every
branch more than 12 ps before the branch at the 60th percentile of the means gets buffers in front of its
leaf driver, in rounds. Run 14 balanced to the 90th percentile: 677 BUFx4 padded half of the leaf drivers,
lifted the median branch by 21 ps and left the mean insertion at 361 ps extracted. At the 60th percentile
run 15 placed 112 balancing buffers and read 344 ps, with the own skew at 71 ps at SS and 57 ps at FF,
because a branch above the balance point is not padded and the spread above it stays. Each SRAM keeps a lead of 60 ps on that target, and each branch with registers that
take a data input port keeps 25 ps. Inputs are timed from the mean arrival with no minimum delay, so an
input register clocked at the target would take hold buffers on every bit (2,370 hold buffers at D pins in
a trial without the lead).

Scan uses 16 chains balanced within one flop, stitched after global placement. Each chain runs out from its
own pair of pins on the south edge and back, so its first and last flops lie near ``scan_in[k]`` and
``scan_out[k]``. The flops within 50 um of the edge go to the chain whose pins are nearest in x, and the rest
are cut into 16 regions by halving the chains four times along walks around a spanning tree of 4 um cells
that start on the edge between the two halves. Each chain is then shortened by 2-opt and by moving runs of
one clock branch together, with a change of branch costing as much as 30 um of wire. The cfg_clk flops close
chain 15 behind one lockup latch, and no chain ends on a synchronizer's first stage. The port links are then
at most about 21 um (limit 60 um in check-targets), so the flow repairs hold at ``scan_in`` with no margin of
its own. Chains 0 to 9 take the DFT zone in strips. That zone holds no flops between y = 30 and 88 um, so
each of them crosses the gap twice in a link of about 60 um.

Floorplan
---------

The outline is a rectangle of aspect 2:1 with the long edge west, at 54 % utilization of the core by
cells, taps and macros. At six lanes (see Lane count) the SRAMs take 6 x 16.72 x 84 = 8,427 um2. The
outline is set from 10,530 um2 of cells, the first placed area plus an estimate of the hold buffers
(run 03), and about 270 um2 of taps. So the core holds 10,530 + 270 + 8,427 = 19,226 um2 at 54 %, which
is 35,604 um2, or 133.38 x 266.76 um in whole rows. The die adds 1.08 um on the west and east and 2.16 um
on the south and north (135.54 x 271.08 um). The placed block reads 52.3 %, and 55.2 % after the tree.

The west edge carries the three streams, 1,116 pins in the neighbour's order, south to north: the tags
and handshakes of the three streams, then ``rpt_data``, then eight bands, band k holding input port k and
then beam k (128 pins). Pins sit on track multiples, M4 every 6th track (0.288 um) and M6 every 6th track
(0.384 um), taken in pin order on whichever layer has the next free track. The M6 straps have a pitch of
5.376 um (14 M6 pin slots), so exactly 2 of every 14 M6 slots are lost under them. That leaves about 5.7
pins per um, so the eight bands need about 179 um. A lane's band starts in its SRAM row, and a band whose
beam has no lane follows the band before it. At six lanes the bands come out packed against the top of
the SRAM stack (band 0 from y = 89.6 um to band 7 at 268.8 um), and the head of tags and ``rpt_data``
sits at the south end (2.3 to 18.2 um).

The south edge carries, west to east, the 16 pairs ``scan_in[k]`` and ``scan_out[k]`` side by side in chain
order. The pairs of chains 0 to 9 stand at the middles of the DFT strips as release 1.0 placed them (x = 3.2
to 40.6 um), and those of chains 10 to 15 are spread from x = 47.8 to 77.8 um. No pair stands east of x = 86
um, where the nearest flops are about 64 um from the edge. Among the pairs the other pins keep their order:
``scan_en`` and ``rst_n``, then ``clk`` in the free slot nearest the middle of the edge (x = 67.7 um) with
``cfg_clk`` beside it, then the register port spread over the free slots up to x = 131.6 um. All sit on every
sixth M5 track between the M5 straps.

From west to east the block has three zones. The DFT zone is bit-sliced by band. The input and output
registers sit at the pins, and each DFT stage is a column of registers in pin order. A butterfly stage
pairs bands 4, 2 and 1 apart, and each stage's registers are placed in the band of the beam they will feed,
so the port slices turn into beam slices inside the DFT. The lane front zone holds, in each band, the
rounding and products of that beam. Together they take the 48.2 um west of the SRAM zone.

The SRAM zone holds three columns of SRAMs. Column 1 is R0 with its pins facing west into a 14 um
channel. Column 2 is mirrored (MY), back to back with column 1, with its pins facing east into a 21 um
shared channel. Column 3 is R0 against the east edge, with its pins facing west into the same channel.
The channels are placeable (rows of 14 um and more get taps) and hold each lane's accumulators, seed and
write-back registers and hold buffers next to its SRAM pins. At eight lanes the columns stand three SRAMs
high (3 x 84 = 252 um). At six they stand two high at the north edge, lanes 0 to 2 (beams 0, 1, 2) in the
lower row from y = 100.9 um and lanes 3 to 5 (beams 5, 6, 7) in the upper row from 184.9 um, so the
stack's top lies on the M4 pitch. The strip of about 99 um under the stack is free across the whole
width. The placer puts the selector there without a region, with the report registers beside the
``rpt_data`` pins and the gather register at the mouth of the shared channel.

Run 03 found the DFT zone and the west pins beside the bands the most crowded at global route (mean 76 to
80 % of the routing resources), and the south strip the least (44 %), with no overflow.

Placement aims at a density of 0.50. At the platform's 0.60 the cells filled the north-west of the core
and left its south-east quarter empty (run 10), and nets along the ingress column were routed twice their
span on detours east, past the slew limit. At 0.50 the cells spread into the south of the core and no
slew miss remained after routing (run 11).

After detailed routing the routed-block ECO extracts the block, repairs what the extracted wires miss
(hold 10 ps and setup 5 ps above zero, design rules with 10 % margin), and routes the whole block again on
its guides. In run 11 it took hold from -4.4 ps to +8.7 ps with 216 new or resized cells.

Port budgets count from a reference register that ``at_mean_arrival`` picks on the timing of the moment,
so the ECO reads the constraints only after the extracted parasitics, as sign-off does. In release 1.0 it
read them before, and its reference register sat 10.4 ps ahead of the mean at FF once the wires were
annotated. ``in_valid``'s hold then read +8.6 ps in the ECO against +18.7 ps at sign-off, and the repair,
which had no dont-use list, put a 109 ps HB4xp67 on it and cost 25 ps of setup (run 13). The ECO now takes
the platform's dont-use list, so its hold fixes are BUFx2 cells of about 12 ps at FF, and its hold repair
keeps the setup margin.

The whole-block route still moves every path by a few ps. A last stage (flow/eco_swap.tcl) swaps cells on
failing setup paths for their faster threshold-voltage twins, whose layouts differ only in the
threshold-voltage layers, so that no wire moves. It times one corner and one mode per session, as sign-off
does, and refuses a swap that takes a cell's hold slack below 3 ps in any corner or mode. In run 12 it
swapped 17 cells and took setup from -25.1 to +16.3 ps at SS in its own timing.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps over the logic, M5 macro straps over the SRAMs' M4
supply pins, and M7 straps. M8 and M9 carry the chip grid, drawn in the block. Signals stay on M1 to M7.
For static IR drop the chip's bumps are taken as 16 um pads with each rail at a 50 um pitch, staggered,
and each bump feeds the M9 straps under its pad at several points. Each SRAM is taken as 4 mW. The limit
is 2 % of the supply per rail.

Lane count
----------

Eight lanes were planned, and 6 to 8 are accepted after trial synthesis. Fewer lanes drop the outermost
beams, beam 4 first and then beam 3. The DFTs and the 512-bit beamspace stream stay whole. The trial
synthesis at eight lanes gave 76,529 cells (run 01), and a lane is about 6,200 cells, so six lanes come
nearest 54,000 placed cells. The requirements give 54,000 as an estimate. At six lanes, the fewest allowed,
the block places at 68,343 cells (own count, no taps or fill; run 13, the rebuild of release 1.0), and that
is the planned size. Release 1.0's tree and hold repair then added about 10,000 cells, mostly hold buffers
on scan and data paths between gated branches of a tree whose branches spread over 150 ps.

Release 1.2 functional ECO (not released)
-----------------------------------------

Release 1.2 was built and signed off by run 18 but not released, and its change is deferred. Release 1.3
carries only the reset synchronizer mend, in ``rtl/``, as a new layout, and has no full-scale flags. The
patch, the ECO scripts (``flow/functional_eco*``) and ``signoff/pinega_bsu_eco.toml`` stay in the tree
outside the build and CI. They run at commit 2b9a2e8, on release 1.1's database, as this section says.

Release 1.2 adds the full-scale flags STATUS.CLIP0 and CLIP1 and reads 0x42535502 in ID (see the interface
specification at commit 2b9a2e8, section Full-scale flags). It also takes the reset synchronizers' assertion onto the clock
edge (section Clocks and resets above). Release 1.1 is signed off, so we make the change as a functional
ECO on its final routed database and leave release 1.1 itself as it is: its RTL, bench, model, cases, flow
and views stay, and ``make`` still rebuilds and judges it. Everything of release 1.2 lives in
``eco/`` and ``build/pinega_bsu_eco/``.

Logic
~~~~~

Each lane forms one flag from its L1 values: any of the four bytes at +127 or -128. The flag flop
(``stage_l2_clip``) sits on the gated L2 clock beside the products, so it costs no extra gate, but for the
same reason it keeps its last value through gaps and resets. It therefore leaves the lane only ANDed with the
lane's own ``stage_l2_valid``, which is on the free clock and reset. Without that AND a clipped last sample
would set the bit again after every clear. The ingress carries the sample's panel two stages past R7
(``r8_panel``, ``r9_panel``), level with L2. The registers OR the six lane flags and split them by that panel
straight into ``status_clip0`` and ``status_clip1``, so no register stands between the lane and the panel
select, and a clipped last sample of panel 0 followed at once by panel 1 sets CLIP0 only. A sample on the
pins at the edge of cycle c reaches L2 at the edge ending cycle c + 8 and the STATUS bit one edge later. The
path from a lane flag to the STATUS flops is one cycle: about 250 um of wire from the lane bands to the
registers in the south, an AND and a seven-input OR.

The read data that the register port captures (``u_cdc.read_hold``) changes in bits 0 and 1 (ID) and 3 and 4
(STATUS). The six reset synchronizer flops lose their asynchronous clear and take the pin on the first
flop's data input. Nothing else of release 1.1 changes its next state.

Patch
~~~~~

``eco/release-1.2.patch`` holds the RTL, bench, model and case changes. ``make eco-src`` applies it without
fuzz to a copy in ``build/pinega_bsu_eco/src``, and ``make eco-synth`` synthesizes the patched RTL there with
release 1.1's settings. No tool computes the patch from two netlists, and ABC maps a changed RTL into a
structurally different netlist (5,502 of 11,330 registers have a cone that differs in structure, though not in
function), so the changed registers are named by hand in ``eco/changed_registers.txt``: the four
``read_hold`` bits, and the six synchronizer flops, each paired with the patched flop that replaces it
(synthesis names them ``$_DFF_PN0_`` in release 1.1 and ``$_DFF_P_`` now). ``flow/functional_eco_cones.py`` takes the fan-in cone of those and of every new register
from the patched netlist, back to registers, ports and tie cells. Register names match between the netlists,
gate and net names do not, so a cone input is named by the register pin or port that drives it. Buffers are
passed through, since synthesis buffers the high-fanout L1 outputs, and copying those trees would add about
600 cells. The cones hold 309 gates and 10 flops. Sign-off's equivalence check against the patched netlist is
the proof that the patch is complete.

Patch stage
~~~~~~~~~~~

``flow/functional_eco.tcl`` creates the cells in release 1.1's final database, reconnects the four
``read_hold`` inputs and sweeps every gate that then drives nothing (15 in the first run). The new flops are
the scan twins of what synthesis mapped (SDFHx1). A replacing synchronizer flop (``DFFHQNx1``, narrower than
release 1.1's ``DFFASRHQNx1``) is created on the old flop's origin and orientation, takes the old one's clock
net and output net, and the old flop is removed. Its clock branch keeps its sink count, and it stays out of
the chains, renamed in the scan definition's ``nonscan`` lines. The old flops' clear and tie nets go to the
sweep.

Each new flop is clocked from the nearest leaf driver of its own branch: the L2 gate's copies in its lane,
or the ``clk`` leaf buffers for the panel and STATUS flops. The tree stage cuts leaf groups of at most 24
flops, and a group may take one more, which adds about 4 % to its driver's load and keeps the clock-pin slew
well under the limit. The flop is placed at its group's centroid, and the cone gates settle between their
pins.

Release 1.1 has 14 chains of 707 flops and 2 of 708. Each new flop goes into the chain still at 707 whose
link between two ``clk`` flops it lengthens least, so the 10 flops make 10 chains of 708 and the 16 chains
stay within one flop. The cfg_clk run of chain 15 and the port links are never used, and the flop takes the
scan-enable net of the flop after it. The stage writes a complete new scan definition.

New cells are placed with every start cell locked. Fill and decap cells are taken out for the legalizer, put
back under their own names where no new cell now stands, and the gaps are filled again.

Route and repair
~~~~~~~~~~~~~~~~

A detailed route of only the changed nets with every other wire kept in the router ran out of memory on this
block (run 09), and a whole-block route on guides reroutes about 79,000 nets. The route stage
(``flow/functional_eco_route.tcl``) therefore uses held nets: in a scratch session from the DEF, every
unchanged net becomes a special net with its wires as special wires, only the changed nets are routed, and
their wiring is put back into the database. The changed nets are the new nets, the nets that gained or lost a
pin (cone inputs, clock leaves, scan links, scan enables) and the inputs of swept gates. The router does not
check its new wires against every rule of the held shapes, so after each round the block is checked in
20 um boxes around the new wires, and a held net in a mark with a new wire, or with a pin or obstruction
of a cell on a changed net, is routed again in the next round. A round's detailed route stops after 8 iterations, because a violation against a held wire does not
go away with more of them, and the stage allows 16 rounds. In run 16 the 589 nets took 14 rounds, and
sign-off counted 842 rerouted nets.

The repair stage (``flow/functional_eco_repair.tcl``) extracts the routed block, times it, and repairs
design rules, setup and hold with a 10 ps margin. Only the nets that new cells drive are open, and every other
net and every start cell is dont_touch, except the start cells that load those nets, since a hold buffer goes
before a load pin. The stage stops if the repair resizes a start cell. Its cells are placed and routed as
above. In run 16 it added 3 buffers for slew and 2 hold buffers and sized one flag flop up, so the ECO adds
324 cells in all.
