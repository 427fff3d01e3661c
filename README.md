# Pinega-BSU

Pinega-BSU is the dual-polarization beam selector of a 32T32R radio unit. Each cycle it takes one SRS
subcarrier of both antenna panels (eight ports per polarization, 16-bit I/Q) from the fronthaul receive
block, turns the ports of each polarization into eight beams with an 8-point DFT, and returns the beams
to the receive block eight cycles later. Six beam lanes add each beam's 2x2 polarization covariance into
32-bit running sums per subband, kept in one SRAM per lane, and a serial selector ranks the beams of every
subband when a window of SRS symbols closes and reports the best two with their co-phasing. The block is
flat on ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C).

<img src="runs/layout.png" width="240" alt="Routed Pinega-BSU: DFT green, lanes yellow, ingress and egress cyan, selector red, control magenta">

The picture is the routed block of run 15 (release 1.1): the six SRAMs in two rows at the north-east,
ingress and egress along the west pins, the bit-sliced DFT and lane columns beside them, and the selector
and control in the south.

## Release 1.2 (in progress, not released)

Release 1.2 adds the STATUS full-scale flags CLIP0 and CLIP1, reads 0x42535502 in ID (doc/interface.rst,
Full-scale flags), and mends the reset synchronizers: each reset pin passes through both flops on its fall
as on its rise, so every synchronized reset changes only just after a clock edge, and each domain enters
reset at the third rising edge after its pin falls (doc/interface.rst, Clocks and resets). It is made as a
functional ECO on release 1.1's final database, and release 1.1 stays as it is: `make` still builds and
judges release 1.1 from rtl/, tb/, tests/cases/ and flow/, and its views stay in views/. The release 1.2
change to RTL, bench, model and cases is eco/release-1.2.patch, which `make eco-src` applies to a copy in
build/pinega_bsu_eco/src. `make eco` synthesizes the patched RTL, copies the changed cones into release
1.1's database (the six synchronizer flops are replaced in place), routes only the changed nets with every
other wire held, repairs the ECO's own nets and writes the GDS. `make eco-views` writes release 1.2's views
into eco/views/, and signoff/pinega_bsu_eco.toml judges the result with the same locked limits.
doc/plan.rst (Release 1.2 functional ECO) gives the method, and doc/integration.rst (Release 1.2) what the
chip sees change.

Run 17 (runs/17-release-1.2-reset-mend.rst) is the first `make signoff` of both releases from a clean
checkout beside the locked limits, with an empty build folder, at 00dded3. Release 1.1 rebuilt to run 15's
figures exactly and ended **SIGNOFF PASS** (29 passed), with every own check passing. The ECO met every goal
and passed routing, frozen, equivalence and crossings, and every own check on the ECO block passed, but its
sign-off run failed two items: electrical, because the ECO had swept the input buffers of `rst_n` and
`cfg_rst_n` and wired the pins straight to the new flops, and rebuilt, because eco/views still held run
16's views. The patch stage now keeps the buffers (fae561f).

Run 18 (runs/18-release-1.2-port-buffers.rst) built the ECO again at 3a42995 on run 17's release 1.1 build
and committed its views to eco/views. Its sign-off run of the ECO (without --record) passed 30 items,
electrical, rebuilt, routing, frozen and the goals among them, and failed only record, since
runs/signoff.csv had no release 1.2 rows. The ECO's own checks, each run alone on that block, passed
(check-targets 14 of 14, check-slices, scan-shift, reset-x, reset-sync, the frozen list). Run 18's `make
signoff` then ended **SIGNOFF PASS** for both configurations (release 1.1: 29 passed; release 1.2: 30
passed) and recorded release 1.2's figures in runs/signoff.csv, so signoff/pending is empty, and every own
check of both releases passed in it (exit 0). The release runs (`--release`) were still running when this
was written, so release 1.2 is not released. Release 1.2 is not
signed off and not released.

| Target | Release 1.1 (runs 15 and 17) | Release 1.2 target | Run 17 | Run 18 |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in both configurations | FAIL, 28 passed: electrical (port buffers of the reset pins), rebuilt (views of run 16) | FAIL, 30 passed: record (no release 1.2 rows) |
| cells_added (frozen) | | at most 500 | 337 | 337 |
| cells_moved (frozen) | | 0 | 0 | 0 |
| nets_rerouted (frozen) | | at most 2,000 | 1,026 | 916 |
| power_mw | 61.714 | at most 62.2 | 61.757 | 61.757 |
| cell_area_um2 | 10,598 | at most 10,800 | 10,626 | 10,626 |
| Setup at SS, hold at FF | +23.0 ps, +8.2 ps | met | +15.2 ps, +7.9 ps | +14.9 ps, +8.0 ps |
| Clock-pin slew at TT, port skew | 54.1 ps, 23.3 ps | at most 60 ps, 50 ps | 54.1 ps, 23.8 ps | 54.1 ps, 23.6 ps |
| Scan | 16 chains of 707 or 708 | within one flop, shifted, port links at most 60 um | 4 of 707 and 12 of 708, scan-shift passed | the same, scan-shift passed, 21.1 um |
| Own checks on the ECO block | pass | check-targets, check-slices, scan-shift, reset-x, reset-sync, the frozen list, negatives | all passed (negatives run alone after a stray kill stopped it) | all passed but negatives, not run (each check run alone) |

Run 17's ECO took 1 minute to patch, 118 minutes to route in two passes (the first pass ran out of
rounds), 2 to repair, 5 to route the repair's nets and 1 for the final database and GDS. Run 18 took 2 h 6
min from the patch stage's start to the views, 103 minutes of it in the route's three passes.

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
**SIGNOFF PASS** (30 passed, its record item among them). Its RTL, bench, cases, flow and views are
unchanged in this tree (only comments of flow/config.mk differ), so `make signoff` here builds it too: run 17
did so at 00dded3 from an empty build folder and reproduced every figure in runs/signoff.csv. doc/release.rst
has the before-and-after figures and how to rebuild either release.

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

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock | 1.0 GHz, SS, 30 ps setup and 8 ps hold uncertainty | setup WNS +23.0 ps at SS, hold +8.2 ps at FF, sign-off | 15 |
| Configuration clock | 250 MHz, asynchronous | met at every corner, sign-off | 15 |
| Throughput | one subcarrier per cycle | 1.0 (`bench_subcarriers_per_cycle`), sign-off bench on RTL and gates | 15 |
| Beamspace latency | fixed, at most 9 cycles | 8 on every sample | 15 |
| Beam lanes | 6 to 8, set from the cell count | 6 | 01 |
| Placed cells | about 54,000 (planned 68,343 at six lanes, doc/plan.rst) | 71,010 final (10,598 um2), 11,320 flops | 15 |
| Utilization | 54 % | 53.9 % final (check-targets) | 15 |
| Outline | 2:1, long edge west, die at most 36,750 um2 | die 135.54 x 271.08 um (36,742 um2), core 133.38 x 266.76 um | 15 |
| SLVT share | at most 25 % of cells | 19.0 % of final cells | 15 |
| Routing layers | signals M1 to M7, grid on M8 and M9 | 0 shapes above M7, 0 router violations, DRC clean | 15 |
| Static IR drop | 2 % per rail, SRAMs at 4 mW | 0.88 % (6.2 mV), fed at the bump points | 15 |
| Power | | 61.7 mW on the workload (SRAMs 41.0 mW, clock 4.4 mW; by cause in runs/15-balance-point.rst) | 15 |
| Clock tree | sign-off's clock slew and port skew; own skew limit 10 % of the period | clock slew 54.1 ps at TT (limit 60), port skew 23.3 ps (limit 50), own skew 71 ps SS / 57 ps FF, insertion 344 ps mean at SS | 15 |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 707 or 708 flops, port links at most 21.1 um; shift simulated through all chains of the routed netlist | 15 |
| Slices | every scripted register in its band and order after routing | 6,632 of 6,632 | 15 |
| Coverage and mutants | | 100 % of lines, 99.6 % of branches, 100 % of mutants killed | 15 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, pin order, scan definition | built, view check passes, committed text views equal the built ones (`rebuilt`) | 15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`make signoff`, 29 passed) | 15 |

## Release 1.0

Release 1.0 is commit 5c8e268, built and judged by run 12 (runs/12-leaf-buffers-and-vt-swap.rst): a `make
signoff` from a clean checkout beside the locked limits at cfb5b35, SIGNOFF PASS with every own check
passing, and the release run on that build at 5c8e268, SIGNOFF PASS (30 passed). It stays buildable from
its commit: `git checkout 5c8e268`, then `make signoff` and `signoff run signoff/pinega_bsu.toml --release
--out build/signoff/release` in a clean checkout, as doc/release.rst says. Its figures are in the table
above and in doc/release.rst; runs/13-release-1.0-measured.rst breaks down what it added after placement.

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
Each was seen to refuse a bad input (`make negatives`, on the final databases of runs 07 to 15; run 11
added the view check, run 14 the cell and insertion targets and run 15 the two reports' unreadable
inputs, and every check refused its bad input).

| Check | What it holds | Make target |
| --- | --- | --- |
| scripts/scan_shift.sh | a shift simulation (Verilator, cells from Liberty) of the final netlist through all 16 chains of the scan definition | `scan-shift` |
| scripts/reset_x.sh | a four-state run (Icarus) in which no control output is unknown once both resets have acted | `reset-x` |
| scripts/reset_sync.sh | release 1.2: an Icarus run of the RTL in which each reset pin falls and rises at many points between clock edges, in traffic and during register accesses, and each of the three synchronized resets may change only at a rising edge of its own clock (the bench may not reach inside the block) | `eco-reset-sync`; its bad input is release 1.1's synchronizer, in `eco-negatives` |
| scripts/check_targets.tcl | utilization against 54 %, the 2:1 outline with the long edge west, SLVT share at most 25 % of cells, clock skew (own limit: 10 % of the period), mean clk insertion at SS at most 350 ps, the 16 chains' lengths and their port links (at most 60 um), and on the routed block at most 73,500 cells, 3,000 hold buffers and 1,800 tree cells | `check-targets` |
| scripts/check_slices.tcl | exit criterion 2: every scripted register in its band and order after routing, with the slices rebuilt from the netlist | `check-slices` |
| scripts/check_floorplan.tcl | macros, pins, keep-outs and rows of the globally placed database, in CI | `check-floorplan` |
| scripts/check_views.py | the LEF, Liberty per corner, netlist and pin order name the same pins with the same directions, and the pins follow the order rule on their edges and layers | `handoff` |
| scripts/negatives.sh | each check above on a bad input made from the final database or the views | `negatives` |
| scripts/clock_breakdown.tcl | cells added by each stage, hold buffers by endpoint class and clk insertion by branch (a report, not a pass or fail) | `clock-breakdown` |
| scripts/sram_lead.py | per lane, how much later than its SRAM the write-back registers are clocked at FF, and the hold buffers on the SRAM inputs, from `make clock-breakdown`'s fast session (a report, not a pass or fail) | `sram-lead` |
| scripts/power_groups.py | sign-off's per-instance power on the workload grouped by cause: SRAMs, registers, clock gates, tree cells, hold buffers, repair buffers, other logic; its sum must equal sign-off's power_mw (a report, not a pass or fail; it refuses a table that it cannot read) | `power-groups` |

## Open items

- The clock-pin slew at TT is 54.1 ps in release 1.1, against sign-off's 60 ps (35.2 ps in release 1.0):
  the leaf drivers are clock gate copies of up to 24 flops.
- At six lanes, the fewest allowed, the block places at 68,343 cells (run 13), against the estimate of
  about 54,000 in the requirements; that is the planned size (doc/plan.rst, Lane count).
- Every `in_data` bit still takes one hold cell (633 on the inputs in release 1.1, 576 of them on
  `in_data`). In run 14 the sample registers' branches were clocked ahead of the mean at SS but behind it
  at FF, since their wires are longer than most; that was not analysed again on run 15.
- 144 hold buffers sit on the SRAM inputs, 100 of them in lane 2 and 41 in lane 1, where the write-back
  registers are clocked only 17 to 23 ps (mean) after their SRAM at FF (`make sram-lead`, run 15).
  Balancing each lane's write-back branches against its SRAM would remove most of them; not tried.
- Scan chains 0 to 9 cross the DFT zone's empty band between y = 30 and 88 um twice, in links of about 60
  um (longest link 70.5 um, 39 links over 20 um on a placement of this flow).
- Tree buffers whose centre falls on an SRAM are legalized 18 to 22 um away into the channels.
- The idle counter at its top value (2^20 - 1 cycles without a sample) is the one branch that no bench run
  reaches. A run would need a million idle cycles, which gate-level simulation would repeat eight times.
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
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| views/ | the committed text views (LEF, Liberty per corner, SDC per mode, pin order, scan definition), generated by `make handoff` |
| doc/ | the design plan, the interface specification, integration notes, release notes, unit notes and the review table |
| runs/ | the run table, a record of each deciding run and the layout picture |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`, platform asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 views are read from the platform at run time and never copied into the repository.

## Use

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: model checks, the generated cases against the generator, signoff's lock, design, bench, coverage and mutants checks, the same for release 1.2's patched sources (cases, lock, design and bench, and the reset synchronizer run), the flow through global placement with its check, the floorplan check, `signoff run --early` on the placed database, and the four-state reset simulation |
| `make -f tb/bench.mk bench` | all bench runs in Verilator |
| `make vectors` | regenerates tests/cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow, one stage at a time, each saving its database under build/pinega_bsu |
| `make signoff` | release 1.1: the flow to GDS (routed-block ECO and threshold-voltage swap included), the hand-off views, the full sign-off run (recording its figures in runs/signoff.csv), then the power by cause (power-groups) and each own check: scan-shift, check-slices, check-targets, reset-x, negatives; then release 1.2: the functional ECO on that database, its views, its sign-off run (recorded as well) and its own checks (eco-power-groups, eco-frozen-check, eco-scan-shift, eco-check-slices, eco-check-targets, eco-reset-x, eco-reset-sync, eco-negatives); any failure fails it, after all have run |
| `make eco`, `eco-handoff`, `eco-views` | release 1.2 alone: the ECO stages under build/pinega_bsu_eco (patch, route, repair, route, final), its hand-off views, and its text views copied into eco/views/ |
| `make negatives` | each own check once on a bad input |
| `make handoff` | the hand-off views from the final database (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC per mode, pin order, scan definition) and their check |
| `make views` | `make handoff`, then the text views copied into views/ for a commit |

A stage reruns when the content of its inputs changes. build/ may be a link to a cache folder.
