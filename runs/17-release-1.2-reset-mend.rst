Run 17: release 1.2 with the reset synchronizer mend, from a clean checkout
===========================================================================

Run 17 builds release 1.1 and the release 1.2 ECO in one clone beside the locked limits, with an empty build
folder (the cache of earlier runs was gone). Release 1.2 now carries two changes in one ECO on release 1.1's
routed database: the STATUS full-scale flags with ID revision 2 (run 16), and reset synchronizers whose
output changes only just after a clock edge.

Cause of the reset change
-------------------------

``bsu_reset_sync`` cleared both of its flops as the pin fell, so the synchronized reset fell with the pin and
reached the data pins of every compute flop, the egress clock-gate enables and the register port's request
logic as an asynchronous signal. A fall just before a clock edge could reach some loads before that edge
and others after it, and a load that caught it in its setup window could go metastable. Zero-delay
simulation shows no such case, because every load sees the same edge, and sign-off's crossing check does
not judge reset domains. The mend passes the pin through both flops on its fall as on its rise, with no
asynchronous clear, in all three synchronizers. Each domain now enters reset at the third rising edge after
the fall, and the interface specification, integration notes, units, plan and design review (release 1.2
row 8) say so.

The bench tracks each domain into reset at the third edge, with the case resets falling at several points
of the cycle, and five directed tests cover the cases that the fault could break (beamspace output, a
waiting report, a read and a SHIFT write cut by a reset, ``cfg_ack`` at a configuration reset). On release
1.1's synchronizer both reset runs fail, every directed test at every fall point. ``make eco-reset-sync``
watches the three synchronizer outputs in an Icarus run of the RTL, which the bench may not do, and it
refuses release 1.1's synchronizers with 221 failures.

ECO
---

The six synchronizer flops are named in ``eco/changed_registers.txt`` in pairs, release 1.1's flop and the
patched one that replaces it. The patch stage puts each new ``DFFHQNx1`` on the old ``DFFASRHQNx1``'s origin
with its clock and output nets, and sweeps what then drives nothing::

    cones: 20 registers (16 new, 6 of them replacing), 316 gates
    eco: 332 new cells, 10 of them registers, 6 replacing registers, 28 nets to sweep from
    eco: 20 dead gates swept
    eco place: 332 cells legalized, 110574 fill and decap cells kept, 425 taken out, 703 fillers added
    eco: 332 cells added, 26 gates and 425 fill cells removed, 615 nets to route

The 20 swept gates are release 1.1's 15 read-data gates, the three inverters between the old synchronizer
flops and the input buffers of ``rst_n`` and ``cfg_rst_n``, since the pins now drive the first flops
directly. The first patch stage stopped with signal 11: a tie net on two pins of a replaced flop came twice
into the sweep and was read after it had been destroyed. The sweep now keeps names (5f12bb4).

The route took two passes. The first ran all 16 rounds in 93 minutes (peak 15.0 GB) and stopped with 78
nets still pending: the marks against held wires fell from 147 to about 30 by round 6 and then stayed
between 17 and 40, while the partners that the pass collected grew its pending set from 73 to 107 nets.
The route now runs in passes, each starting from the last one's ``unfinished.odb`` and the nets of its last
round with no partners (8140f70). The second pass, run by hand with the commands of that recipe because
make had already stopped, routed 112 nets in 11 rounds in 25 minutes, 29 of them released from the held
wires, and ended with no mark against a held wire::

    eco route: round 1, 61 marks around the new wires, 16 between a new wire and a held one
    eco route: round 5, 35 marks around the new wires, 1 between a new wire and a held one
    eco route: round 11, 10 marks around the new wires, 0 between a new wire and a held one
    eco route: 112 nets routed in 11 rounds, 29 of them released from the held wires

A check mark between a held wire and a pin or obstruction of a cell on a listed net now releases the held
net. Run 16's one M2 corner spacing was such a mark, and sign-off's routing check passes on this block.

The repair stage found worst setup +15.3 ps and hold +6.0 ps on the extracted block, and slew over the
limit on the new lane 4 and 5 flag nets and a scan link behind them. It inserted 3 slew buffers and 2 hold
buffers and resized one new cell, and the second route took 16 nets in 2 rounds.

.. list-table:: Stage times (eco_times.txt and file times)
   :header-rows: 1

   * - Stage
     - Wall time
   * - Patch
     - 1 min 17 s
   * - Route, pass 1 (16 rounds) and pass 2 (11 rounds)
     - 93 min and 25 min
   * - Repair
     - 2 min 15 s
   * - Route of the repair's nets
     - 5 min 19 s
   * - Final and GDS
     - 34 s

Sign-off
--------

``make signoff`` ran in the clone at 00dded3. Release 1.1 came out equal to run 15 in every recorded figure
(setup +22.982 ps, hold +8.209 ps, 61.714 mW, 10,598 um2) and ended ``SIGNOFF PASS pinega_bsu: 29 passed``,
with power-groups, scan-shift, check-slices, check-targets, reset-x and negatives passing. The ECO's run::

    FAIL  rebuilt      4 of 8 items passed
            fail eco/views/pinega_bsu_slow.lib: 31 entries differ from build/pinega_bsu_eco/handoff/pinega_bsu_slow.lib
            fail eco/views/scan_chains.txt: differs from build/pinega_bsu_eco/handoff/scan_chains.txt
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n
    PASS  goals        8 of 8 items passed
    SIGNOFF FAIL pinega_bsu_eco (not signed off): 28 passed; failed: electrical, rebuilt

The patched netlist takes the reset pins straight into the first synchronizer flops, and the cone copy
named that input by its port, so the flops were wired to the port nets and the flow's input buffers on
``rst_n`` and ``cfg_rst_n`` were swept as dead. A cone input from a port now takes the port's input buffer
(fae561f). On run 17's start database the patch stage then sweeps 18 gates and keeps both buffers. The
committed views were run 16's, because the ECO's views were built inside this ``make signoff``. Every own
check on the ECO block passed: eco-power-groups, eco-frozen-check, eco-scan-shift, eco-check-slices,
eco-check-targets (14 of 14, 71,279 cells, 1,862 hold buffers, 811 tree cells, clk skew 74 and 58 ps, mean
insertion 343 ps), eco-reset-x and eco-reset-sync. eco-negatives, the last step, was stopped by a kill that
was meant for another run's make, so ``make signoff`` ended with status 2. It was then run alone on the same
build (``make eco-negatives``) and passed: every own check refused its bad input from the ECO block, the
frozen list check refused a list without a swept gate, and reset-sync refused release 1.1's synchronizers.

.. list-table:: Release 1.2 goals and figures (sign-off, run 17)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Goal
     - Release 1.2 ECO (run 17)
   * - cells_added, cells_moved, cells_removed
     -
     - at most 500, 0
     - 337, 0, 26
   * - nets_rerouted
     -
     - at most 2,000
     - 1,026
   * - power_mw
     - 61.714
     - at most 62.2
     - 61.757
   * - cell_area_um2
     - 10,598
     - at most 10,800
     - 10,626
   * - Setup at SS, hold at FF
     - +23.0 ps, +8.2 ps
     - met
     - +15.2 ps, +7.9 ps
   * - Clock-pin slew at TT, port skew
     - 54.1 ps, 23.3 ps
     - at most 60 ps, 50 ps
     - 54.1 ps, 23.8 ps
   * - IR drop
     - 0.88 %
     - at most 2 %
     - 0.88 %

The clock pins of the ECO's timing views match release 1.1's to within 1 ps (``clk`` 263 to 383 ps at SS).

Not done in this run: the release runs (``--release``) on either configuration, the ECO's views from a
signed-off build, and the ECO built with fae561f. CI (.ci/run, CI=true, empty HOME) passed on a fresh clone
of 00dded3 in 1,174 s.
