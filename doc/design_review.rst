Design review
=============

The plan was read against the requirements by engineers who had no part in it, working concrete cases
through it. Each row below is a case that failed on the plan as first written, with the fix that the
plan and the specification now carry and the bench run or flow run that covers it. Bench runs are named
by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SRS in every second slot (or every 10th or 20th) keeps ``in_slot`` constant, so no window ever
       closes. Nothing is reported, the written bits never clear and the sums run on across slots. The last
       occasion before a pause is never reported either.
     - high
     - The block alternates its own window at each close. A close comes from an ``in_slot`` change, a
       programmable idle time or a register command, and it ends the open subband so that its write-back
       does not wait for a later sample.
     - ``slot_constant`` (idle and command closes with constant ``in_slot``), ``workload`` (last window
       closed by command and reported)
   * - ``rpt_ready`` low in the cycle after a transfer. A report register that sees only the registered
       ready loads the next word and loses the one on the pins, or sends a word twice.
     - high
     - ``rpt_ready`` drives the hold select of the 65 report output flops directly (about 0.42 ns), the one
       exception to the pin-register rule. The selector sees a registered copy through a skid register.
     - ``ready_random`` (ready random every cycle and long stalls, scoreboard for loss and duplicates,
       hold assertion on valid and data)
   * - One subband per symbol (symbol 4 then 5 on one address). The sum that must seed the new subband
       exists only at the adder output, so a seed loaded a cycle ahead misses the last product, or the
       seed select enters the 1,024-bit loop.
     - medium
     - A start on the same address continues the sum. It issues no seed read, and the ending subband
       writes nothing back.
     - ``subband_symbol`` (one subband per symbol back to back, A-B-A at 12 samples each)
   * - The stage list had seven registers while the latency was stated as 8, so a bench built to one
       number fails against RTL built to the other.
     - medium
     - Eight named registers, and the latency counted from the input pins to the beamspace pins (cycle c
       in, cycle c + 8 out).
     - every run checks latency 8 on every sample; ``workload`` prints ``beamspace_latency_cycles``, held
       to at most 9 by a goal
   * - A compute reset alone while ``cfg_ack`` is high clears the compute-side acknowledge, so the
       still-raised request is served a second time and the port stays one acknowledge out of step.
     - high
     - The compute half of the handshake is reset by ``cfg_rst_n`` synchronized into ``clk``. ``rst_n`` only
       holds off serving a new request.
     - ``reset_compute``, ``reset_config`` (each reset alone in each phase of an access and in mid-traffic,
       and an access in the first cycle after each reset)
   * - 1,116 pins at 0.23 um need 257 um of edge, more than the core at LANES = 7, and leave no room for
       M6 straps. A 0.46 um pitch is on neither track grid.
     - high
     - Pins on track multiples, M4 at 0.288 um and M6 at 0.384 um, clear of the straps, about 200 um of
       edge in all.
     - pin placement script, and the floorplan check in CI (pin layers, edges, order, track alignment)
   * - The estimates point at LANES = 6 for 54,000 cells, where three SRAMs high do not fit, and at
       LANES = 7 the core is about 253 um for 252 um of SRAM. The SRAM hold buffers (up to 5,500 cells)
       were not counted.
     - high
     - The arrangement follows LANES (3, 3, 2 or 3, 2, 2 three high, or two high at 6). LANES is set from
       the placed count with hold buffers, and the first placement checks the arrangement against the
       outline.
     - trial synthesis and first placement record in runs/
   * - At about 1.2 W/mm2, point feeds at a 50 um bump pitch on thin M9 read about 2.7 %, over the 2 %
       limit.
     - medium
     - Bumps taken as 16 um pads at a 50 um pitch per rail, fed as points along the M9 straps under each
       pad. M8 and M9 are widened over the SRAMs if needed.
     - signoff ``ir`` with those sources, in the first full pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SRS in every slot with the idle time set just under the gap to the next occasion. The idle close
       ends window 0, and the next sample, with ``in_slot`` toggled, closes the still empty window 1 and
       reopens window 0 while the selector is only a third through it. About 50 reports are dropped every
       slot.
     - high
     - A close is ignored when no subband was accepted since the previous close. The write window and
       the selector are left as they are.
     - ``slot_constant`` (an idle close followed by an ``in_slot`` change with nothing accepted between)
   * - One tag for two occasions in a row (period of two slots). After the idle close the first sample of
       the next occasion has the same tag as the previous valid sample, so no subband starts and no zero
       seed is loaded.
     - high
     - The first valid sample after any close or compute reset starts a subband, whatever its tag. The
       12-sample spacing does not apply to it.
     - ``slot_constant`` (one tag over two occasions), ``reset_compute``
   * - The reported co-phase had no defined use. With ``h = j`` and ``v = 1`` the plan reports -j, and a
       controller that applies [1, phi] to H and V forms a null.
     - medium
     - phi is the direct weight on V, with weight 1 on H, chosen to maximize ``Re(conj(phi) Rhv)``. The
       example gives phi = j and ``h + phi v = 2j``.
     - ``rounding`` (co-phase cases j and -j)
   * - A configuration reset alone during a SHIFT write from 7 to 8. An asynchronously cleared request
       near a ``clk`` edge can violate setup and store 0 or 15, and a request that lingers after the
       address and data were reset writes a wrong register.
     - high
     - The compute half takes ``cfg_rst_n`` as a synchronous reset after two synchronizing flops, which
       take the pin's fall as well as its rise from release 1.3 on (row 8 of the release 1.2 ECO section). The
       crossing address, write flag and data are held in flops without reset that change only for a new
       request.
     - ``reset_config`` (the SHIFT write cut in each phase must leave 7 or 8)

Review of the clock tree and scan plan
--------------------------------------

The work towards release 1.1 replaced the platform's tree builder by a tree of our own and ran each scan
chain out and back from its own pair of pins. The changed plan was read against the requirements before
run 14's tree stage, with the cases worked on trial trees of the new stage on release 1.0's placement
(global routes, one corner per session). Rows are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Shift mode with ``scan_en`` held at 1 on the port. The case reaches every clock gate's test enable,
       and OpenSTA then passes no clock through the gates: 10,323 of 11,327 register clock pins had no
       arrival in shift, in release 1.0's tree as well as in the new one, and a chain that ends on a
       gated flop left its ``scan_out`` untimed in both modes.
     - high
     - shift.sdc puts the case on the scan flops' SE pins. Every clock pin of release 1.0's tree then has
       an arrival in shift.
     - run 14 sign-off (shift timing)
   * - Scan links between leaf drivers. Stitching counted a clock gate as one branch, while the tree gives
       every 24 flops their own leaf driver: 1,967 links ran between leaf drivers, 1,499 of them between
       copies of one gate, which differed by up to 35 ps after balancing.
     - medium
     - Leaf groups are cut along the scan chains, so a run of a chain stays on one leaf driver.
     - run 14 tree stage (hold buffers on scan links)
   * - SRAM clock lead. Hung on the nearest second-level net, 47 to 83 um away, the SRAMs led their lane
       registers by only 4 to 44 ps at FF, and SRAM input hold came to +2.3 ps against the flow's 10 ps.
     - medium
     - The SRAMs hang on the third level, early enough, and the balancing pads them down to a 60 ps lead.
     - run 14 tree stage (SRAM arrivals)
   * - Balancing steps. A BUFx4 adds about 30 ps, the rule assumed 38 ps with a 12 ps tolerance, so a
       branch 13 ps early ended 17 ps late.
     - low
     - One buffer per 30 ps early, rounded.
     - run 14 tree stage (balancing rounds)
   * - Tree buffers whose centre falls on an SRAM are legalized 18 to 22 um away into the channels, so
       their arms are no longer equal.
     - low
     - Not changed. Balancing evens out what this costs.
     - listed in the README
   * - The tree stage's hold repair stuck for 2,100 iterations on the 300 um scan_in[15] link of release
       1.0's chains.
     - low
     - The new chains start at most 21 um from their pins.
     - run 14 tree stage

Release 1.2 functional ECO
--------------------------

The ECO plan and its first patch-stage run were read by a reviewer with no part in them. Rows 1 to 5 are the
faults found in the plan before any ECO design, rows 6 and 7 those found in the detailed design and its first
run. Row 8 was found in release 1.1 by reading its reset synchronizers against the interface specification,
and its fix, first made in the release 1.2 ECO, is in release 1.3's RTL. Release 1.2 was not released.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. A clipped last sample, then a gap. The L2 clock stops and a lane flag held on it stays 1, so
       CLIP0 is set again after the controller clears it. A compute reset in the gap never reaches the
       gated flop, and CLIP0 comes back after the reset. A gate-level run from random state fails almost
       every time.
     - high
     - The lane flag leaves the lane only ANDed with the lane's ``stage_l2_valid``, which is on the free
       clock and reset.
     - ``registers`` (clear after a clipped last sample and a gap), ``reset_compute`` (resets 5 and 6),
       sign-off's gate-level bench on the ECO netlist
   * - 2. The planned route of only the changed nets is the one that ran out of memory on this block (26.4
       GB at 20 % of the first pass, run 09), and the whole-block route that works reroutes about 79,000
       nets against a goal of 2,000.
     - high
     - Held nets: the unchanged nets become special nets in a scratch session from the DEF, only the
       changed nets are routed, and their wiring is put back. Tried first on release 1.1's database with
       test edits.
     - held-net trial record, nets_rerouted in sign-off's frozen check
   * - 3. Release 1.1 has 14 chains of 707 flops and 2 of 708. Stitching each new flop into its nearest
       chain puts CLIP0 and CLIP1 into one chain (709 or 710 flops), and the panel flops were neither
       counted nor listed under except.
     - medium
     - Each new flop goes to the chain still at 707 whose link it lengthens least, never into the cfg_clk
       run. Every new flop is counted and listed.
     - check-targets (chains) and scan-shift on the ECO block, sign-off's frozen clock_tree
   * - 4. One views folder cannot hold both releases: release 1.1's rebuilt check compares
       views/scan_chains.txt with its own build, and release 1.2 must hand off its new scan definition.
     - medium
     - The ECO has its own build folder, its own committed views (``eco/views``) and its own rebuilt
       rows, and writes a complete scan definition.
     - sign-off's rebuilt check in both configurations
   * - 5. With a register after the lane OR, a clipped last sample of panel 0 followed at once by panel 1
       sets CLIP1 and misses CLIP0.
     - low
     - The panel is carried level with L2 and applied at the STATUS flops, so no register stands between
       the OR and the panel select.
     - ``subband_symbol`` (clipped last sample, then the other panel in the next cycle)
   * - 6. The patch stage wrote each chain header as a Tcl list (``chain 0 {scan_in[0]} {scan_out[0]} ...``),
       which the scan-shift simulation and check-targets refuse, and which would have been handed off.
     - high
     - The port names are written as plain words, as in release 1.1.
     - check-targets and scan-shift on the ECO block
   * - 7. The repair stage read the new cells' names as Tcl lists, which drops the backslashes of
       ``g_lane\[k\]``, so the six lane flag flops would have stayed dont_touch. Lane 5's flag flop drives
       28.4 fF at 360 ps of slew (SS, placement estimate) against a 320 ps limit.
     - low
     - Names are split on spaces, and the stage stops unless it finds every listed cell.
     - repair stage log (cells open to the repair)
   * - 8. The reset synchronizers cleared both flops as the pin fell, so the synchronized reset changed
       with no relation to the clock and reached thousands of data pins and clock-gate enables at
       different depths of its net. A fall just before an edge could put ``bs_valid`` over a stale or mixed
       sample, drop ``rpt_data`` to zero under a pending ``rpt_valid``, tear a read or a SHIFT write
       (the SHIFT case of the second review above), or raise ``cfg_ack`` over a zeroed ``cfg_rdata``.
       Zero-delay simulation and sign-off's crossing check do not show it.
     - high
     - The pin passes through both flops on its fall as on its rise, with no asynchronous clear. Each
       domain enters reset at the third rising edge after the fall, and the interface specification,
       integration notes and units say so. Release 1.3 has the mend in ``rtl/`` and is laid out again;
       its six synchronizer flops stay out of the scan chains.
     - ``reset_compute`` and ``reset_config`` (the pin falling at several offsets between edges, in traffic
       and during an access, and the five cases as directed tests), the own ``reset-sync`` run that watches
       the three synchronizer outputs, sign-off's crossing check (the pin reaches only each first flop);
       for release 1.3, run 20's sign-off (bench on RTL and gates, crossings) and its own checks
