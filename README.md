# Pinega-BSU

Pinega-BSU is the dual-polarization beam selector of a 32T32R radio unit. Each cycle it takes one SRS
subcarrier of both antenna panels (eight ports per polarization, 16-bit I/Q) from the fronthaul receive
block, turns the ports of each polarization into eight beams with an 8-point DFT, and returns the beams
to the receive block eight cycles later. Six beam lanes add each beam's 2x2 polarization covariance into
32-bit running sums per subband, kept in one SRAM per lane, and a serial selector ranks the beams of every
subband when a window of SRS symbols closes and reports the best two with their co-phasing. The block is
flat on ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C).

<img src="runs/layout.png" width="240" alt="Routed Pinega-BSU: DFT green, lanes yellow, ingress and egress cyan, selector red, control magenta">

The picture is the routed block of run 09: the six SRAMs in two rows at the north-east, with a gap
of 45 M4 pitches between the rows, ingress and egress along the west pins, the bit-sliced DFT and lane
columns beside them, and the selector and control in the south.

## Status

The block is **not signed off**. Run 09, a `make signoff` from a clean checkout (commit 0184748) beside the
locked limits, reached its verdict on the routed GDS: **SIGNOFF FAIL**, with 25 checks passed (the lock
among them). Setup passes with 24.4 ps to spare and port skew now passes (29.2 ps against 50). Hold misses
by 1.8 ps at FF on one scan link, and 31 pins exceed the slew limit, worst 362 ps. The two pending rows of
run 08 for setup and port skew fail only because their checks now pass. Of the own checks, scan shift,
slices, the four-state reset and the outline, utilization, SLVT and chain targets pass; clock skew is 104 ps
at SS against the project's own 100 ps.

The checkout builds more than run 09 did: scan chains stitched as one short loop, leaves balanced inside
the gated branches, slew repaired at global route to 25 % under the limit, and M4 and M6 derated less at
global route. Run 10, which takes all of it, passed global routing with setup +8.6 ps and hold +9.7 ps on
the estimate and routed with 0 router violations. The flow's final report read setup +15.4 ps and hold
-25.1 ps (scan_in[5] to the first flop of its chain), and its sign-off was starting when this landed, so
it has no sign-off verdict yet.

Every failing item stands in signoff/pending with its figure and cause, and the Open items below say what
comes next.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock | 1.0 GHz, SS, 30 ps setup and 8 ps hold uncertainty | setup WNS +24.4 ps, hold -1.8 ps at FF (1 endpoint), sign-off | 09 |
| Configuration clock | 250 MHz, asynchronous | met at every corner, sign-off | 09 |
| Throughput | one subcarrier per cycle | 1.0 (`bench_subcarriers_per_cycle`), sign-off bench on RTL and gates | 09 |
| Beamspace latency | fixed, at most 9 cycles | 8 on every sample | 09 |
| Beam lanes | 6 to 8, set from the cell count | 6 | 01 |
| Placed cells | about 54,000 | 67,263 placed (10,086 um2), 75,249 final (10,865 um2), 11,320 flops | 09 |
| Utilization | 54 % | 54.6 % final (check-targets) | 09 |
| Outline | 2:1, long edge west, die at most 36,750 um2 | die 135.54 x 271.08 um (36,742 um2), core 133.38 x 266.76 um | 09 |
| SLVT share | at most 25 % of cells | 18.1 % of final cells | 09 |
| Routing layers | signals M1 to M7, grid on M8 and M9 | 0 shapes above M7, 0 router violations, DRC clean | 09 |
| Static IR drop | 2 % per rail, SRAMs at 4 mW | 0.74 % (5.21 mV), fed at the bump points | 09 |
| Power | | 64.0 mW on the workload (SRAMs 41.0 mW, clock 5.6 mW) | 09 |
| Clock tree | sign-off's clock slew and port skew; own skew limit 10 % of the period | clock slew 43.3 ps (limit 60), port skew 29.2 ps (limit 50), skew 104 ps SS / 76 ps FF, insertion 515 ps mean at SS | 09 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 707 or 708 flops; shift simulated through all chains of the routed netlist | 09 |
| Slices | every scripted register in its band and order after routing | 6,632 of 6,632 | 09 |
| Coverage and mutants | | 100 % of lines, 99.6 % of branches, 100 % of mutants killed | 09 |
| Sign-off | SIGNOFF PASS | FAIL: slack (hold), clocks (pending row), electrical (slew, pending) | 09 |

## RTL freeze

The RTL is frozen as of commit 4a8dadd, the last commit that changed rtl/ (LANES = 6, set in
the top, rtl/pinega_bsu.sv, from the trial synthesis). The runs of this pass call for no RTL change: every miss
in the sign-off runs lies in the clock tree, the repair or the constraints. Measured at placement in run
07 and run 08 (the same database from the same inputs): 67,142 cells without taps and fill, 10,070 um2 of
standard-cell area, 11,320 flops, 74 clock gates and six 256x128 SRAMs. At 54 % utilization and 2:1 with
the long edge west this gives a die of 135.54 x 271.08 um and a core of 133.38 x 266.76 um, which the
sign-off runs measure as die 36,742 um2 and core 35,580 um2. Later RTL changes need a reason from a report,
a review or a failing test.

## Own checks

`signoff` is the sign-off and measures what it measures; these short scripts cover only what it does not.
Each was seen to refuse a bad input (`make negatives`, on the final databases of runs 07, 08 and 09: all five
refused each time).

| Check | What it holds | Make target |
| --- | --- | --- |
| scripts/scan_shift.sh | a shift simulation (Verilator, cells from Liberty) of the final netlist through all 16 chains of the scan definition | `scan-shift` |
| scripts/reset_x.sh | a four-state run (Icarus) in which no control output is unknown once both resets have acted | `reset-x` |
| scripts/check_targets.tcl | utilization against 54 %, the 2:1 outline with the long edge west, SLVT share at most 25 % of cells, clock skew (own limit: 10 % of the period) and insertion delay, the 16 chains' lengths | `check-targets` |
| scripts/check_slices.tcl | exit criterion 2: every scripted register in its band and order after routing, with the slices rebuilt from the netlist | `check-slices` |
| scripts/check_floorplan.tcl | macros, pins, keep-outs and rows of the globally placed database, in CI | `check-floorplan` |
| scripts/negatives.sh | each check above on a bad input made from the final database | `negatives` |

## Open items

- Run 10 is to be signed off (it routed with 0 violations), and the hold miss of -25.1 ps that the flow's
  final report shows on the scan_in[5] port link is to be looked into. Its clock tree spread over 48 ps
  at SS on global routes in a trial on run 09's placement, against 109 ps in run 09, and its longest scan
  link is 18.1 um, against 207.5 um in run 09.
- Hold at FF missed by 1.8 ps on one scan link in run 09, and 31 pins exceeded the slew limit (worst
  362 ps), mostly on long nets of placement's BUFx2 buffers.
- Clock skew over all flops was 104 ps at SS in run 09 against the project's own 100 ps.
- The routed-block ECO (flow/eco.tcl) is off. Extraction now runs in a session of its own, which cured the
  whole-block reroute of run 08, and the router then kept every existing wire (0 violations at 20 % of its
  first pass), but it held 26.4 GB at 20 % and grew by about 7 GB a tenth, so it cannot run on this
  machine as it stands. Three attempts (runs 07, 08 and 09's block) have not made it usable.
- A hold margin of 14 ps at global route left the incremental global route maze routing around pin-side hot
  spots at the west edge for over 21 minutes (run 10), so the margin stays at 10 ps.
- Six lanes place at about 67,000 cells and end at about 75,000, against the 54,000 of the requirements.
  Six is the fewest lanes allowed.
- The idle counter at its top value (2^20 - 1 cycles without a sample) is the one branch that no bench run
  reaches. A run would need a million idle cycles, which gate-level simulation would repeat eight times.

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
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the design plan, the interface specification, unit notes and the review table |
| runs/ | the run table, a record of each deciding run and the layout picture |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`, platform asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 views are read from the platform at run time and never copied into the repository.

## Use

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: model checks, the generated cases against the generator, signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its check, the floorplan check, `signoff run --early` on the placed database, and the four-state reset simulation |
| `make -f tb/bench.mk bench` | all bench runs in Verilator |
| `make vectors` | regenerates tests/cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow, one stage at a time, each saving its database under build/pinega_bsu |
| `make signoff` | the flow to GDS, the full sign-off run (recording its figures in runs/signoff.csv), then each own check: scan-shift, check-slices, check-targets, reset-x, negatives, handoff; any failure fails it, after all have run |
| `make negatives` | each own check once on a bad input |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, scan definition) |

A stage reruns when the content of its inputs changes. build/ may be a link to a cache folder.
