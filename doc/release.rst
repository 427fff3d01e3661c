Pinega-BSU releases
===================

Release 1.3
-----------

Release 1.3 is release 1.1's design with the reset synchronizers mended: each reset pin passes through both
synchronizer flops on its fall as on its rise, with no asynchronous clear, so every synchronized reset
changes only just after a rising edge of its own clock, and each domain enters reset at the third rising
edge after its pin falls (doc/interface.rst, Clocks and resets and Resets). The mend is in
rtl/bsu_reset_sync.sv, and release 1.1's flow laid the block out again from its floorplan scripts. The
bench, the model and the cases reset_compute and reset_config follow the new timing. The six synchronizer
flops stay out of the scan chains.

Release 1.3 is commit ff1aaef. Its figures come from run 20 (runs/20-release-1.3.rst), in a clone where
``signoff`` finds the locked limits: the flow from run 19's synthesis to the views at 79edeaa, then ``make
signoff`` at 622eff3, which ended SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and record not
applicable) with every own check passing, and ``signoff run signoff/pinega_bsu.toml --release`` on the same
build at ff1aaef, which ended ``SIGNOFF PASS pinega_bsu: 30 passed``; its record item passed against
runs/signoff.csv. Run 19 (runs/19-release-1.3-first-layout.rst) was the first
layout of the mend: its chains 6 to 8 had port links of up to 95 um, and the scan stitch now gives each
chain the near flops nearest its pins.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* RTL. ``bsu_reset_sync`` takes the pin on its first flop's data input, with no asynchronous clear. Each
  domain enters reset at the third rising edge after its pin falls, not the first, and a reset pin must
  stay low across two rising edges of every clock that takes it.
* Bench, model and cases. The bench follows the new timing, drops the reset pins at several points between
  clock edges and holds five directed tests of the cases that the old synchronizer could break. The cases
  reset_compute and reset_config are regenerated from the model. ``make reset-sync`` watches the three
  synchronized resets.
* Scan. The six synchronizer flops, now plain flops, stay out of the chains by name. A chain whose slot of
  the south edge holds no flops takes the near flops nearest its pins from its neighbours.
* Constraints. Only comments changed: the reset pins reach data inputs, so there is no recovery or removal
  check. The sign-off configuration's reset crossings end at the first flops.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless an own check is named)
     - Release 1.1 (run 15)
     - Release 1.3 (run 20)
   * - Setup slack at SS, hold slack at FF
     - +23.0 ps, +8.2 ps
     - +5.8 ps, +8.7 ps
   * - Clock-pin slew at TT (limit 60 ps), port skew at SS (limit 50 ps)
     - 54.1 ps, 23.3 ps
     - 59.6 ps, 28.2 ps
   * - Power on the workload, cell area
     - 61.7 mW, 10,598 um2
     - 62.1 mW, 10,737 um2
   * - Final cells, hold buffers, tree cells (own check)
     - 70,968, 1,860, 811
     - 72,394, 2,094, 818
   * - ``clk`` insertion at SS, mean (own check)
     - 344 ps
     - 335 ps
   * - Longest scan port link (own check)
     - 21.1 um
     - 30.5 um
   * - Utilization, SLVT share (own check)
     - 53.9 %, 19.0 %
     - 54.3 %, 15.8 %
   * - Static IR drop
     - 0.88 %
     - 0.79 %
   * - Wire length, signal nets
     - 686,997 um
     - 745,882 um

Rebuilding
~~~~~~~~~~

From a clean checkout of commit ff1aaef, with the tools of the README installed::

    make signoff
    signoff run signoff/pinega_bsu.toml --release --out build/signoff/release

Run 19 took 1 h 28 min from an empty build folder to the views, on 15 cores beside another run, and run
20's ``make signoff`` 27 minutes on that build (the views again, the sign-off run and the own checks), and
the release run 15 minutes. The stages pin their thread counts.

Release 1.2 (not released)
--------------------------

Release 1.2 added the STATUS full-scale flags and ID revision 2, with the same reset mend, as a functional
ECO on release 1.1's final database (doc/plan.rst, Release 1.2 functional ECO). Run 17, a ``make signoff``
from a clean checkout, met every goal but failed two sign-off items, and run 18's ``make signoff`` at
3a42995 ended SIGNOFF PASS for release 1.1 and for the ECO, with every own check passing
(runs/18-release-1.2-port-buffers.rst). Its release runs were not completed, and the flags are deferred, so
release 1.2 was never released. Its patch, scripts and sign-off configuration run at commit 2b9a2e8, where
its views are in eco/views/.

Release 1.1
-----------

Release 1.1 is the routed Pinega-BSU of commit 574ee49, which records run 15's figures in runs/signoff.csv: the
same flat ASAP7 block of 135.54 x 271.08 um with six beam lanes and six 256x128 SRAMs, closed at 1.0 GHz
in the slow corner at the same locked limits, with the RTL, the bench and the cases of release 1.0. What
changed is the physical design after placement: the clock tree (flow/clock_tree.tcl, in place of the
platform's tree builder), the hold repair, the scan chain order and the south pin order, and the
constraints of the shift mode. Its figures come from run 15 (runs/15-balance-point.rst), a ``make signoff``
in a clone where ``signoff`` finds the locked limits, at b658144, followed by ``signoff run
signoff/pinega_bsu.toml --release`` on the same build at 574ee49. ``make signoff`` ended SIGNOFF PASS (29
passed; frozen, antenna, levels, faults and record not applicable), and every own check passed. The
release run ended ``SIGNOFF PASS pinega_bsu: 30 passed``; its record item passed against runs/signoff.csv.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* Clock tree. Each clock gate's registers are cut along the scan chains into groups of at most 24 flops
  within 24 um, and each group gets its own copy of the gate at its centroid; ungated registers get a
  buffer per group. An H-tree of four-way cuts drives the 675 leaf drivers from a trunk off the ``clk``
  pin in the middle of the south edge, clock nets route on M4 to M7, the SRAMs hang on the third tree
  level with a 60 ps lead, and branches below the 60th percentile of the branch means are padded with
  one BUFx4 per 30 ps. doc/plan.rst derives the insertion that the floorplan allows.
* Hold. The tree stage repairs hold with the kit's HB cells. The routed-block ECO reads its constraints
  after the extracted parasitics (the cause of release 1.0's ``in_valid`` hold cell, run 13), takes the
  flow's dont-use list and keeps a setup margin.
* Scan. ``scan_in[k]`` and ``scan_out[k]`` sit side by side on the south edge and each chain runs out from
  its pair and back, so the port links are at most 21.1 um and need no hold margin of their own. The
  south pin order changed with them (doc/integration.rst, Pins).
* Constraints. shift.sdc puts the ``scan_en`` case on the scan flops' SE pins, so that the clocks pass
  the clock gates in shift.
* Checks and reports. check-targets judges the cells, hold buffers, tree cells, mean insertion and scan
  port links; ``make clock-breakdown`` and ``make power-groups`` report the cells by stage and cause, the
  insertion by branch and the power by cause.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless an own check is named)
     - Release 1.0 (run 12)
     - Release 1.1 (run 15)
   * - Hold buffers in the final block (own check)
     - 6,753 (release 1.0 rebuilt, run 13)
     - 1,860
   * - Tree cells (own check)
     - 3,144 (run 13)
     - 811
   * - Final cells, own count
     - 78,321
     - 70,968
   * - Placed cells, cell area
     - 78,363, 11,218 um2
     - 71,010, 10,598 um2
   * - ``clk`` insertion at SS, min / mean / max (own check)
     - 456 / 500 / 539 ps
     - 317 / 344 / 388 ps
   * - Power on the workload
     - 65.8 mW (clock 7.1, SRAMs 41.0)
     - 61.7 mW (clock 4.4, SRAMs 41.0)
   * - Tree cells and hold buffers on the workload (``make power-groups``)
     - 7.0 and 1.3 mW (release 1.0 rebuilt, run 13)
     - 4.2 and 0.2 mW
   * - Longest scan port link (own check)
     - 351 um
     - 21.1 um
   * - Setup slack, SS
     - +16.3 ps
     - +23.0 ps
   * - Hold slack, worst corner (FF)
     - +5.3 ps
     - +8.2 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 35.2 ps
     - 54.1 ps
   * - Port skew, SS (limit 50 ps)
     - 43.2 ps
     - 23.3 ps
   * - Clock skew over the flops, own check (limit 100 ps)
     - 83 ps at SS, 60 ps at FF
     - 71 ps at SS, 57 ps at FF
   * - Static IR drop (limit 2 %)
     - 0.67 % (4.68 mV)
     - 0.88 % (6.2 mV)
   * - Utilization, SLVT share (own check)
     - 55.6 %, 17.4 %
     - 53.9 %, 19.0 %
   * - Wire length, signal nets
     - 738,244 um
     - 686,997 um
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The bench, coverage (100 % of lines, 99.6 % of branches) and mutant figures (100 % killed) are release
1.0's, since the RTL and the bench did not change; run 15's sign-off ran them again with the same result.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 574ee49, with the tools of the README installed::

    make signoff
    signoff run signoff/pinega_bsu.toml --release --out build/signoff/release

Run 15's stages took, on 15 cores: the tree 14 minutes, global routing 11, detailed routing 17 on 8
threads, the ECO 18, the swap stage and finishing 10, the hand-off views 4, the sign-off run 14 and the own
checks about 20. Synthesis to placement were run 14's databases, kept by equal content stamps (about 40
minutes from a clean checkout). The stages pin their thread counts, so a rebuild repeats run 15.

Release 1.1's open items are the README's: the clock-pin slew at TT (54.1 ps against 60), one hold cell on
every ``in_data`` bit, 144 hold buffers on the SRAM inputs of lanes 1 and 2, the scan links across the DFT zone's empty band, the tree buffers legalized off the
SRAMs, the idle counter's top value, the register access wording, and the chip-level checks not run.

Release 1.0
-----------

Release 1.0 is the routed Pinega-BSU of commit 5c8e268: the flat ASAP7 block of 135.54 x 271.08 um with
six beam lanes and six 256x128 SRAMs, closed at 1.0 GHz in the slow corner. Its figures come from run 12,
a ``make signoff`` from a clean checkout in a folder where ``signoff`` finds the locked limits, followed by
``signoff run signoff/pinega_bsu.toml --release`` on the same build. ``make signoff`` ended SIGNOFF PASS.

Commit 027cc2c (run 11) was first put forward as release 1.0. Its release run failed on the clock-pin slew
at TT, so it was never released; release 1.0 is the build of run 12, and its notes below replace those of
run 11.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file (top ``pinega_bsu``, LANES = 6)
     - ``rtl/``, frozen at 4a8dadd
   * - Testbench, reference model and generated cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of the functional and scan shift modes
     - ``constraints/``
   * - Flow: synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing, ECO,
       threshold-voltage swap, finishing
     - ``flow/``
   * - Sign-off configuration, locked limits and the pending list
     - ``signoff/``
   * - Text views for integration (abstract, Liberty at SS, TT and FF, SDC per mode, pin order, scan
       definition)
     - ``views/``, generated by ``make handoff`` from run 12's final database
   * - Integration notes and interface specification
     - ``doc/integration.rst``, ``doc/interface.rst``

GDS, netlists and SPEF are built by ``make handoff`` and are not kept in the repository.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit 5c8e268, with the tools of the README installed::

    git checkout 5c8e268
    make signoff
    signoff run signoff/pinega_bsu.toml --release --out build/signoff/release

Its lock item was judged against the locked limits of its day; the lock has since taken in the bench and
the cases, and release 1.0 was not judged against that lock. ``make signoff`` runs the flow to GDS, the routed-block ECO and the threshold-voltage swap included, builds
the hand-off views, runs the sign-off command (which compares the committed views with the built ones)
and then every own check. Run 12's stages took, on 15 cores: the tree 33 minutes, global routing 11,
detailed routing 48 (30.4 GB), the ECO 57 (31.4 GB), the swap stage 4, finishing 6, the hand-off
views 12, the sign-off run 15 and the own checks 8; synthesis to placement, which run 12 took
over from run 11 with equal content stamps, took 15 minutes there. The flow's stages pin their thread
counts (4, and 8 for detailed routing, the ECO and the swap stage), so a rebuild repeats run 12.

Figures
~~~~~~~

All from run 12, ``make signoff`` at commit cfb5b35 (the release commit 5c8e268 adds only the recorded
figures and the plan's text), by the sign-off command unless an own check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +16.3 ps
   * - Hold slack, worst corner (FF)
     - +5.3 ps
   * - Slew, capacitance, fanout
     - no miss (worst slew 275 ps at SS, limit 320)
   * - Clock-pin slew, TT (limit 60 ps)
     - 35.2 ps
   * - Port skew (limit 50 ps)
     - 43.2 ps at SS
   * - Clock skew over the flops, own check (limit 100 ps)
     - 83 ps at SS, 60 ps at FF
   * - ``clk`` insertion at SS, mean over the flops (own check)
     - 500 ps
   * - Static IR drop (limit 2 %)
     - 0.67 % (4.68 mV)
   * - Power on the bench workload
     - 65.8 mW, of which SRAMs 41.0 mW (estimate) and clock 7.1 mW
   * - Die, utilization
     - 36,742 um2 (goal at most 36,750), 55.6 %
   * - Placed cells, cell area
     - 78,363, 11,218 um2
   * - SLVT share (own check)
     - 17.4 %
   * - DRC, LVS, router violations
     - clean, clean, 0
   * - Scan
     - 16 chains of 707 or 708 flops, shift simulated through every chain
   * - Bench
     - one subcarrier per cycle, beamspace latency 8 cycles, on RTL and gates
   * - Coverage and mutants
     - 100 % of lines, 99.6 % of branches, 100 % of mutants killed

Verdicts
~~~~~~~~

``make signoff`` ended ``SIGNOFF PASS pinega_bsu: 29 passed``, with frozen, antenna, levels, faults and
record not applicable, and every own check passed. The release run on the same build ended ``SIGNOFF PASS
pinega_bsu: 30 passed``; its record item passed against runs/signoff.csv.

Open items
~~~~~~~~~~

* Six lanes end at about 78,000 cells against the 54,000 of the requirements; six is the fewest lanes
  allowed.
* The scan port links run up to 351 um; their hold passes with a 40 ps flow margin.
* The idle counter's top value is not reached by any bench run.
* All figures that rest on the SRAM's typical-only model (its timing, power and the IR drop that follows)
  are estimates.
* Not run: timing of a chip against the views, and a chip router's access to the pins inside the
  abstract's blockage.
