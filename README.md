# Pinega-BSU

Pinega-BSU is the dual-polarization beam selector of a 32T32R radio unit. Each cycle it takes one SRS
subcarrier of both antenna panels (eight ports per polarization, 16-bit I/Q) from the fronthaul receive
block, turns the ports of each polarization into eight beams with an 8-point DFT, and returns the beams
to the receive block eight cycles later. Six beam lanes add each beam's 2x2 polarization covariance into
32-bit running sums per subband, kept in one SRAM per lane, and a serial selector ranks the beams of every
subband when a window of SRS symbols closes and reports the best two with their co-phasing. The block is
flat on ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C).

<img src="runs/layout.png" width="240" alt="Routed Pinega-BSU: DFT green, lanes yellow, ingress and egress cyan, selector red, control magenta">

The picture is the routed block of run 20 (release 1.3): the six SRAMs in two rows at the north-east,
ingress and egress along the west pins, the bit-sliced DFT and lane columns beside them, and the selector
and control in the south.

## Release 1.3

Release 1.3 mends the reset synchronizers. In releases 1.0 and 1.1 each synchronizer cleared both of its
flops as the pin fell, so the synchronized reset changed with no relation to the clock and reached
thousands of data pins and clock-gate enables at different depths of its net: a fall just before a clock
edge could put `bs_valid` over a stale sample, drop `rpt_data` under a pending `rpt_valid`, or tear a
register write. Now each reset pin passes through both flops on its fall as on its rise, with no
asynchronous clear (rtl/bsu_reset_sync.sv), so every synchronized reset changes only just after a rising
edge of its own clock. Each domain enters reset at the third rising edge after its pin falls, and a reset
pin must stay low across two rising edges of every clock that takes it (doc/interface.rst, Clocks and
resets; doc/integration.rst, Release 1.3). Nothing else of the interface changes: ID still reads
0x42535501.

The mend is in the RTL, and release 1.1's flow laid the block out again: a new run, not an ECO. The bench,
the model and the two reset cases (reset_compute and reset_config, regenerated from the model) follow the
new timing, with the five failing cases of the old synchronizer as directed tests at several fall points
between clock edges. `make reset-sync` watches the three synchronized resets in Icarus and fails unless
each changes only at a rising edge of its own clock; given the old synchronizer it fails, and the bench's
two reset runs fail too. The six synchronizer flops stay out of the scan chains.

Release 1.3 is commit ff1aaef, built and judged by run 20 (runs/20-release-1.3.rst) in a clone beside the
locked limits: the flow from run 19's synthesis (run 19 started from an empty build folder) to the views at
79edeaa, then `make signoff` at 622eff3, which ended **SIGNOFF PASS** (29 passed; frozen, antenna, levels,
faults and record not applicable) with every own check passing, and `signoff run signoff/pinega_bsu.toml
--release` on that build at ff1aaef, which adds run 20's figures in runs/signoff.csv and these notes. The
release run ended **SIGNOFF PASS** (30 passed, its record item among them). Its views are in views/. Run 19, the
first layout of the mend, gave three scan chains port links of up to 95 um, and the scan stitch now gives
each chain the near flops nearest its pins (79edeaa).

| Figure | Release 1.1 (run 15) | Target | Release 1.3 (run 20) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, 29 passed | SIGNOFF PASS at the same limits | SIGNOFF PASS, 29 passed; release run 30 passed |
| Reset synchronizers (own check `reset-sync`) | change with the pin | change only at a rising edge of their clock | passed; fails on the old synchronizer |
| Setup at SS, hold at FF (sign-off) | +23.0 ps, +8.2 ps | met | +5.8 ps, +8.7 ps |
| Clock-pin slew at TT (sign-off) | 54.1 ps | at most 60 ps | 59.6 ps |
| Port skew, SS (sign-off) | 23.3 ps | at most 50 ps | 28.2 ps |
| IR drop, worst rail (sign-off) | 0.88 % | at most 2 % | 0.79 % (5.5 mV) |
| Power on the workload, sign-off `power_mw` | 61.7 mW | at most 64.0 mW | 62.1 mW (clock tree cells 4.2, hold buffers 0.2) |
| Cell area, sign-off `cell_area_um2` | 10,598 um2 | at most 10,800 um2 | 10,737 um2 |
| Final cells, own count | 70,968 | at most 73,500 | 72,394 |
| Hold buffers, tree cells (own check) | 1,860, 811 | at most 3,000, 1,800 | 2,094, 818 |
| `clk` insertion at SS, mean; own skew at SS (own check) | 344 ps; 71 ps | at most 350 ps; 100 ps | 335 ps; 74 ps |
| Scan (own checks) | 16 chains of 707 or 708, port links at most 21.1 um | within one flop, shifted, port links at most 60 um | 14 of 707 and 2 of 708, scan-shift passed, port links at most 30.5 um |
| Utilization, SLVT share (own check) | 53.9 %, 19.0 % | 54 %, at most 25 % | 54.3 %, 15.8 % |
| Coverage and mutants (sign-off) | 100 % of lines, 99.6 % of branches, 100 % killed | | the same |

The layout came out different from release 1.1's, and with less margin: setup is 17 ps shorter and the
clock-pin slew at TT is 0.4 ps under its limit. Every figure meets its limit.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock | 1.0 GHz, SS, 30 ps setup and 8 ps hold uncertainty | setup WNS +5.8 ps at SS, hold +8.7 ps at FF, sign-off | 20 |
| Configuration clock | 250 MHz, asynchronous | met at every corner, sign-off | 20 |
| Resets | each reset alone in mid-traffic; no transfer accepted while the logic behind a port is in reset | bench runs reset_compute and reset_config with directed tests at several fall points, on RTL and gates; synchronized resets change only at a clock edge (`reset-sync`) | 20 |
| Throughput | one subcarrier per cycle | 1.0 (`bench_subcarriers_per_cycle`), sign-off bench on RTL and gates | 20 |
| Beamspace latency | fixed, at most 9 cycles | 8 on every sample | 20 |
| Beam lanes | 6 to 8, set from the cell count | 6 | 01 |
| Placed cells | about 54,000 (planned 68,343 at six lanes, doc/plan.rst) | 72,394 final (10,737 um2), 11,320 flops | 20 |
| Utilization | 54 % | 54.3 % final (check-targets) | 20 |
| Outline | 2:1, long edge west, die at most 36,750 um2 | die 135.54 x 271.08 um (36,742 um2), core 133.38 x 266.76 um | 20 |
| SLVT share | at most 25 % of cells | 15.8 % of final cells | 20 |
| Routing layers | signals M1 to M7, grid on M8 and M9 | 0 shapes above M7, routing and DRC clean in sign-off | 20 |
| Static IR drop | 2 % per rail, SRAMs at 4 mW | 0.79 % (5.5 mV), fed at the bump points | 20 |
| Power | | 62.1 mW on the workload (SRAMs 41.0 mW, clock tree and gates 4.4 mW; by cause in runs/20-release-1.3.rst) | 20 |
| Clock tree | sign-off's clock slew and port skew; own skew limit 10 % of the period | clock slew 59.6 ps at TT (limit 60), port skew 28.2 ps (limit 50), own skew 74 ps SS / 57 ps FF, insertion 335 ps mean at SS | 20 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 707 or 708 flops, port links at most 30.5 um; shift simulated through all chains of the routed netlist | 20 |
| Slices | every scripted register in its band and order after routing | 6,632 of 6,632 | 20 |
| Coverage and mutants | | 100 % of lines, 99.6 % of branches, 100 % of mutants killed | 20 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, pin order, scan definition | built, view check passes, committed text views equal the built ones (`rebuilt`) | 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`make signoff`, 29 passed) | 20 |


## Release 1.2 (not released)

Release 1.2 added the STATUS full-scale flags and ID revision 2, with the same reset mend, as a functional
ECO on release 1.1's routed database. Run 18's `make signoff` at 3a42995 ended SIGNOFF PASS for release 1.1
and for the ECO (runs/18-release-1.2-port-buffers.rst), but its release runs were not completed, and the
flags are deferred. Release 1.3 does not have them. The ECO's patch and register list (eco/), its scripts
(flow/functional_eco.mk and flow/functional_eco*.tcl, .py) and its sign-off configuration
(signoff/pinega_bsu_eco.toml) stay in the tree, outside the build and CI. They run at commit 2b9a2e8,
where `make signoff` builds release 1.1 and then the ECO, and its views are in eco/views/ there.

## Release 1.1

Release 1.1 recovers the area and power that release 1.0 spent in its clock tree, its hold repair and its
scan port links, at the same limits. The flow builds its own tree (flow/clock_tree.tcl): each group of up
to 24 flops gets its own copy of its clock gate, an H-tree drives them from the `clk` pin in the middle of
the south edge, and balancing pads only the branches below the 60th percentile of the branch means. Each
scan chain runs out and back from its own pair of pins on the south edge.

Release 1.1 is commit 574ee49, built and judged by run 15 (runs/15-balance-point.rst): a `make signoff`
in a clone where `signoff` finds the locked limits (its lock item passed), at b658144, which ended
**SIGNOFF PASS** (29 passed; frozen, antenna, levels, faults and record not applicable) with every own
check passing, and `signoff run signoff/pinega_bsu.toml --release` on that build at 574ee49, which adds
the figures that the first run recorded in runs/signoff.csv and these notes. The release run ended
**SIGNOFF PASS** (30 passed, its record item among them). Run 17 rebuilt it at 00dded3 from an empty
build folder and reproduced every figure. It stays buildable from its commit: `git checkout 574ee49`, then
`make signoff` and `signoff run signoff/pinega_bsu.toml --release --out build/signoff/release` in a clean
checkout, as doc/release.rst says. Its views are in views/ at that commit.

| Figure | Release 1.0 (run 12) | Target | Release 1.1 (run 15) |
| --- | --- | --- | --- |
| Hold buffers in the final block (own check) | 6,753 (release 1.0 rebuilt, run 13) | at most 3,000 | 1,860 |
| Tree cells: buffers, balancing buffers, dummy loads, leaf and gate copies (own check) | 3,144 (run 13) | at most 1,800 | 811 |
| Final cells, own count (no taps or fill) | 78,321 | at most 73,500 | 70,968 |
| Cell area, sign-off `cell_area_um2` | 11,218 um2 | at most 10,800 um2 | 10,598 um2 |
| `clk` insertion at SS, mean over the flops (own check) | 500 ps | at most 350 ps | 344 ps |
| Power on the workload, sign-off `power_mw` | 65.8 mW (clock 7.1; tree cells 7.0, hold buffers 1.3) | at most 64.0 mW | 61.7 mW (clock 4.4; tree cells 4.2, hold buffers 0.2) |
| Longest scan port link (own check) | 351 um | at most 60 um | 21.1 um |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the same limits | SIGNOFF PASS, 29 passed |
| Own clock skew, SS and FF | 83 and 60 ps | at most 100 ps | 71 and 57 ps |
| Port skew, SS (sign-off) | 43.2 ps | at most 50 ps | 23.3 ps |
| Setup at SS, hold at FF (sign-off) | +16.3 ps, +5.3 ps | met | +23.0 ps, +8.2 ps |
| Clock-pin slew at TT (sign-off) | 35.2 ps | at most 60 ps | 54.1 ps |
| IR drop, worst rail (sign-off) | 0.67 % | at most 2 % | 0.88 % (6.2 mV) |

Run 14, the first attempt, met every target but the insertion (361 ps): it balanced to the 90th
percentile with 677 buffers, where run 15 places 112.

## Release 1.0

Release 1.0 is commit 5c8e268, built and judged by run 12 (runs/12-leaf-buffers-and-vt-swap.rst): a `make
signoff` from a clean checkout beside the locked limits at cfb5b35, SIGNOFF PASS with every own check
passing, and the release run on that build at 5c8e268, SIGNOFF PASS (30 passed). It stays buildable from
its commit: `git checkout 5c8e268`, then `make signoff` and `signoff run signoff/pinega_bsu.toml --release
--out build/signoff/release` in a clean checkout, as doc/release.rst says. Its figures are in the table
above and in doc/release.rst; runs/13-release-1.0-measured.rst breaks down what it added after placement.

## RTL freeze

The RTL was frozen at commit 4a8dadd (LANES = 6, set in the top, rtl/pinega_bsu.sv, from the trial
synthesis). The one change since is the reset synchronizer of release 1.3 (1d5ce45), found by reading the
synchronizers against the interface specification (doc/design_review.rst, release 1.2 row 8). Measured at placement in run
07 and run 08 (the same database from the same inputs): 67,142 cells without taps and fill, 10,070 um2 of
standard-cell area, 11,320 flops, 74 clock gates and six 256x128 SRAMs. At 54 % utilization and 2:1 with
the long edge west this gives a die of 135.54 x 271.08 um and a core of 133.38 x 266.76 um, which the
sign-off runs measure as die 36,742 um2 and core 35,580 um2. Later RTL changes need a reason from a report,
a review or a failing test.

## Own checks

`signoff` is the sign-off and measures what it measures; these short scripts cover only what it does not.
Each was seen to refuse a bad input (`make negatives`, on the final databases of runs 07 to 15 and 20; run
11 added the view check, run 14 the cell and insertion targets, run 15 the two reports' unreadable inputs
and run 20 the old reset synchronizer, and every check refused its bad input).

| Check | What it holds | Make target |
| --- | --- | --- |
| scripts/scan_shift.sh | a shift simulation (Verilator, cells from Liberty) of the final netlist through all 16 chains of the scan definition | `scan-shift` |
| scripts/reset_x.sh | a four-state run (Icarus) in which no control output is unknown once both resets have acted | `reset-x` |
| scripts/reset_sync.sh | an Icarus run of the RTL (tb/reset_sync_tb.sv) in which each reset pin falls and rises at many points between clock edges, in traffic and during register accesses, and each of the three synchronized resets may change only at a rising edge of its own clock (the bench may not reach inside the block) | `reset-sync`; its bad input is the synchronizer of releases 1.0 and 1.1 |
| scripts/check_targets.tcl | utilization against 54 %, the 2:1 outline with the long edge west, SLVT share at most 25 % of cells, clock skew (own limit: 10 % of the period), mean clk insertion at SS at most 350 ps, the 16 chains' lengths and their port links (at most 60 um), and on the routed block at most 73,500 cells, 3,000 hold buffers and 1,800 tree cells | `check-targets` |
| scripts/check_slices.tcl | exit criterion 2: every scripted register in its band and order after routing, with the slices rebuilt from the netlist | `check-slices` |
| scripts/check_floorplan.tcl | macros, pins, keep-outs and rows of the globally placed database, in CI | `check-floorplan` |
| scripts/check_views.py | the LEF, Liberty per corner, netlist and pin order name the same pins with the same directions, and the pins follow the order rule on their edges and layers | `handoff` |
| scripts/negatives.sh | each check above on a bad input made from the final database or the views | `negatives` |
| scripts/clock_breakdown.tcl | cells added by each stage, hold buffers by endpoint class and clk insertion by branch (a report, not a pass or fail) | `clock-breakdown` |
| scripts/sram_lead.py | per lane, how much later than its SRAM the write-back registers are clocked at FF, and the hold buffers on the SRAM inputs, from `make clock-breakdown`'s fast session (a report, not a pass or fail) | `sram-lead` |
| scripts/power_groups.py | sign-off's per-instance power on the workload grouped by cause: SRAMs, registers, clock gates, tree cells, hold buffers, repair buffers, other logic; its sum must equal sign-off's power_mw (a report, not a pass or fail; it refuses a table that it cannot read) | `power-groups` |

## Open items

- The clock-pin slew at TT is 59.6 ps in release 1.3, 0.4 ps under sign-off's 60 ps (54.1 ps in release
  1.1, 35.2 ps in release 1.0): the leaf drivers are clock gate copies of up to 24 flops. Setup has 5.8 ps
  left at SS. No run has tried to win either margin back.
- At six lanes, the fewest allowed, the block places at 68,343 cells (run 13), against the estimate of
  about 54,000 in the requirements; that is the planned size (doc/plan.rst, Lane count).
- Every `in_data` bit still takes at least one hold cell: 626 hold buffers on the inputs in release 1.3, 580
  of them on `in_data` (`make clock-breakdown`, run 20). In run 14 the sample registers' branches were
  clocked ahead of the mean at SS but behind it at FF, since their wires are longer than most; that was
  not analysed again.
- 202 hold buffers sit on the SRAM inputs, 87 in lane 1, 83 in lane 2 and 31 in lane 5, where the
  write-back registers are clocked 9.5, 16.7 and 33.0 ps (mean) after their SRAM at FF (`make sram-lead`,
  run 20). Balancing each lane's write-back branches against its SRAM would remove most of them; not tried.
- Scan chains 0 to 9 cross the DFT zone's empty band between y = 30 and 88 um twice. In run 20 chains 6 to
  8 take their near flops from their neighbours' slots and reach the far part in links of 80 to 105 um.
- Tree buffers whose centre falls on an SRAM are legalized 18 to 22 um away into the channels (seen in run
  15, not measured again).
- The idle counter at its top value (2^20 - 1 cycles without a sample) is the one branch that no bench run
  reaches. A run would need a million idle cycles, which gate-level simulation would repeat eight times.
- A SHIFT write cut by a configuration reset is judged by reading SHIFT back (0x0707 or 0x0808). No directed
  test shows that the lanes then round with the value that SHIFT reads; release 1.2's test did that through
  its full-scale flags.
- A repeated write to CMD, STATUS or DROPS after a configuration reset may act twice. This is noted in the
  integration notes.
- Not run: timing of a chip against the views, and a chip router's access to the pins inside the
  abstract's blockage.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file (top `pinega_bsu`) |
| tb/ | the self-checking top-level bench and the simulation models of the kit's clock gate and SRAM |
| model/ | the bit-exact reference model, its checks and the case generator |
| tests/cases/ | generated bench cases (stimulus, expected beamspace samples and reports) |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | the ORFS design configuration and the block's own hook scripts |
| scripts/ | the project's own checks (floorplan, slices, targets, four-state reset, scan shift, bad inputs), the cell count and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list (and release 1.2's configuration, not used) |
| views/ | the committed text views (LEF, Liberty per corner, SDC per mode, pin order, scan definition), generated by `make handoff` |
| doc/ | the design plan, the interface specification, integration notes, release notes, unit notes and the review table |
| runs/ | the run table, a record of each deciding run and the layout picture |
| eco/ | release 1.2's patch and changed-register list, outside the build and CI (they run at commit 2b9a2e8) |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`, platform asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 views are read from the platform at run time and never copied into the repository.

## Use

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: model checks, the generated cases against the generator, signoff's lock, design, bench, coverage and mutants checks, the reset synchronizer run, the flow through global placement with its check, the floorplan check, `signoff run --early` on the placed database, and the four-state reset simulation |
| `make -f tb/bench.mk bench` | all bench runs in Verilator |
| `make vectors` | regenerates tests/cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow, one stage at a time, each saving its database under build/pinega_bsu |
| `make signoff` | the flow to GDS (routed-block repair and threshold-voltage swap included), the hand-off views, the full sign-off run (recording its figures in runs/signoff.csv), then the power by cause (power-groups) and each own check: scan-shift, check-slices, check-targets, reset-x, reset-sync, negatives; any failure fails it, after all have run |
| `make negatives` | each own check once on a bad input |
| `make handoff` | the hand-off views from the final database (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC per mode, pin order, scan definition) and their check |
| `make views` | `make handoff`, then the text views copied into views/ for a commit |

A stage reruns when the content of its inputs changes. build/ may be a link to a cache folder.
