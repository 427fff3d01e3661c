Run 20: release 1.3, the reset synchronizer mend with near flops for every chain
=================================================================================

Run 20 builds release 1.3 with the scan stitch of 79edeaa, which gives each chain the near flops nearest its
pins when its slot of the south edge holds none (run 19). It ran in a fresh clone beside the locked limits
at 79edeaa. Its build folder held run 19's synthesis and floorplan, which run 19 made from an empty folder at
1d5ce45. make kept synthesis by equal content stamps and made the floorplan again, since the scan script
is one of its inputs (the swap of scan flops runs there). Placement to the hand-off views took 1 h 28 min,
13:35 to 15:03 UTC. The views were committed (622eff3), the clone was brought to that commit, and ``make
signoff`` ran there on the same build. It kept every flow stage, built the hand-off views again, and ran
the sign-off (``--record``) and each own check.

Flow
----

The stitch took four near flops for each of chains 6, 7 and 8 from their neighbours::

    scan: chain 6 takes a flop 13.8 um from its pins from chain 4
    scan: chain 8 takes a flop 23.3 um from its pins from chain 11
    scan: chain 6, 707 flops, port links 13.6 and 14.5 um, longest link 80.4 um, 4 branch changes
    scan: chain 7, 707 flops, port links 30.6 and 20.2 um, longest link 88.6 um, 32 branch changes
    scan: chain 8, 707 flops, port links 21.9 and 21.7 um, longest link 105.3 um, 38 branch changes
    scan: longest port link 30.6 um, longest link 105.3 um, 35 links over 20 um, 455 branch changes

The other chains are as in run 19. Chains 6 to 8 now cross from their near flops to the far part of the
DFT zone in links of 80 to 105 um, where release 1.1's crossed the zone's empty band in about 60 um.

Stage finish times (UTC): placement 13:48, tree 14:02, global route 14:11, detailed route 14:29, the
routed-block repair 14:48, threshold-voltage swap and final 14:52, views 15:03. The flow's final report
read setup +5.78 ps and hold +0.59 ps.

Sign-off
--------

``make signoff`` at 622eff3::

    SIGNOFF PASS pinega_bsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=10737 wire_length_um=7.4588e+05 power_mw=62.127 period_ns=1
      setup_slack_ns=0.005781 hold_slack_ns=0.008696 timed_endpoints=49913 exceptions=12 excepted_endpoints=274

- Setup +5.8 ps at SS, on ``u_dft_h.stage5_re[180]`` to ``u_dft_h.stage6_re[208]``; release 1.1 had +23.0.
- Hold +8.7 ps at FF, on a scan link in lane 3.
- Clock-pin slew at TT 59.607 ps against 60, at ``g_lane[2].u_lane.seed_word[73]``; release 1.1 had 54.1.
- Port skew 28.2 ps at SS (limit 50), IR drop 0.79 % (5.51 mV).
- Bench 16 of 16 on RTL and gates, coverage 100 % of lines and 99.6 % of branches, mutants 100 % killed.
- Crossings: 6 of 6, with the reset crossings ending at the synchronizers' first flops.

Own checks
----------

Each passed in ``make signoff``:

- power-groups: SRAMs 40.98 mW, registers 8.48, tree cells 4.15, hold buffers 0.21, other logic 8.07, total
  62.127 equal to sign-off's.
- scan-shift: 16 chains, 181,262 scan_out bits and 181,024 flop states checked.
- check-slices.
- check-targets:
  - utilization 54.3 %, SLVT 15.8 % (11,473 of 72,394 cells);
  - 72,394 cells (limit 73,500), 2,094 hold buffers (3,000), 818 tree cells (1,800);
  - chains 707 to 708 flops, longest port link 30.5 um (60);
  - clk skew 74 ps at SS, mean insertion 335 ps (350).
- reset-x, reset-sync and negatives.

``make clock-breakdown`` and ``make sram-lead`` on the same build:

- 626 hold buffers on input ports, 580 of them on the 512 bits of ``in_data``;
- 202 on the SRAM inputs: lane 1 87, lane 2 83, lane 5 31. The write-back registers there are clocked 9.5,
  16.7 and 33.0 ps (mean) after their SRAM at FF.

Release run
-----------

``signoff run signoff/pinega_bsu.toml --release --out build/signoff/release -j 8`` on the same build at
ff1aaef, which records run 20's figures in runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pinega_bsu: 30 passed; not applicable: frozen, antenna, levels, faults

Against release 1.1
-------------------

The netlist gained six plain flops in place of six flops with asynchronous clear, and lost nothing else. The
placement came out different, though, as run 19 showed, and this one closed with less margin:

- setup 17 ps less;
- clock-pin slew 5.5 ps more;
- 1,426 more cells, 234 more hold buffers and 7 more tree cells;
- 139 um2 and 0.41 mW more;
- 59,000 um more wire.

Every figure is within its limit, but the clock-pin slew has 0.4 ps left. No run tried to win the margin
back.
