Run 19: release 1.3, the reset synchronizer mend laid out by the flow
=====================================================================

Run 19 is the first layout of release 1.3: release 1.1's RTL with the reset synchronizer mend in
``rtl/bsu_reset_sync.sv``, built by release 1.1's flow from a clean clone beside the locked limits at
1d5ce45, with an empty build folder, by ``make finish`` and ``make handoff``.

The mend
--------

``bsu_reset_sync`` cleared both of its flops as the pin fell, so the synchronized reset fell with the pin and
reached the data pins of every compute flop, the egress clock-gate enables and the register port's request
logic with no relation to the clock. The mend passes the pin through both flops on its fall as on its
rise, with no asynchronous clear. It was first made and signed off inside the release 1.2 ECO (runs 17 and
18), which also added the STATUS full-scale flags. Those flags are deferred, so release 1.3 carries the
mend alone in ``rtl/`` and is laid out again.

The bench, the model and the cases ``reset_compute`` and ``reset_config`` were taken over from the release
1.2 patch without its flag changes, and the two cases were regenerated from the model. Only those two case
folders changed; the other ten are byte-identical. One directed test of the patch (a SHIFT write cut by a
configuration reset) probed the lanes' shift through the full-scale flag, which release 1.3 does not have.
It now judges the SHIFT read alone, 0x0707 or 0x0808 as the timing of the reset gives. Whether the lanes
round with that value after such a reset is not observed by a directed test any more.

Checks run on the RTL at 681e86e (``signoff run --only lock,design,bench,coverage,mutants``): lock, design,
bench (16 of 16), coverage (100 % of lines, 99.6 % of branches) and mutants (100 % killed) passed. The same
bench on release 1.1's synchronizer fails both reset runs::

    fail run/test=reset_compute: BENCH FAIL sample taken at edge 433 (stim.txt line 184) missing: bs_valid low after 8 cycles
    fail run/test=reset_config: BENCH FAIL cfg_rdata changed from 00000707 to 00000000 without a rising cfg_ack

``make reset-sync`` passes on the new RTL (56 falls, 56 in traffic, 50 in a register access) and, given the
old synchronizer (its bad input in ``make negatives``), fails 26 times, for example::

    RESET-SYNC FAIL u_reset_sync.reset_out_n went to 0 at 191.501 ns, not at a rising edge of clk (last at 191.500 ns)

CI (``.ci/run``, empty HOME) passed on a fresh clone of 681e86e in 1,309 s.

Synthesis and scan
------------------

Synthesis maps the six synchronizer flops to ``DFFHQNx1`` (``$_DFF_P_``), which has a scan twin. The scan
stage now keeps them out of the chains by instance name, as release 1.1 kept its ``DFFASRHQNx1``::

    scan: swapped 11314 flops for scan flops
    scan: kept u_reset_sync.first_flop$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) out of the chains
    scan: 6 reset synchronizer flops left out: ...

Port links
----------

The netlist differs from release 1.1's in six flops and a few nets, but global placement came out
different, and the stitch on the skip-IO placement gave chains 6 to 8 port links of 84 to 95 um, against
the 60 um that check-targets holds them to::

    scan: chain 6, 707 flops, port links 85.4 and 84.5 um, longest link 36.2 um, 4 branch changes
    scan: chain 7, 707 flops, port links 92.4 and 30.9 um, longest link 63.7 um, 33 branch changes
    scan: chain 8, 707 flops, port links 95.2 and 93.3 um, longest link 13.5 um, 37 branch changes
    scan: longest port link 95.2 um, longest link 80.7 um, 31 links over 20 um, 456 branch changes

Flops within 50 um of the south edge go to the chain whose pins are nearest in x. The scan pins stand where
release 1.0's strips had their middles, and in this placement no flop lay near the edge between x = 25 and
40 um (counts of scan flops below y = 50 um in 5 um columns of x)::

    run 17: 0:102 5:55 10:28 15:84 20:67 25:19 30:11 35:30 40:92 ...
    run 19: 0:111 5:78 10:81 15:121 20:46 30:1 40:4 45:8 50:43 ...

So chains 6 to 8, whose slots are x = 23 to 38 um, had no near flops and reached their pins only from the
far part of the DFT zone. The stitch now gives each chain with fewer than four near flops within 30 um of
its pins the nearest near flops that no other chain keeps as its own nearest four (79edeaa). Run 20 builds
with that.

Run 19 went on to the final database as a check of the rest of the flow on the new netlist.
