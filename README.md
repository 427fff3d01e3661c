# Pinega-BSU

Pinega-BSU is the dual-polarization beam selector of a 32T32R radio unit. Each cycle it takes one SRS
subcarrier of both antenna panels (eight ports per polarization, 16-bit I/Q) from the fronthaul receive
block, turns the ports of each polarization into eight beams with an 8-point DFT, and returns the beams
to the receive block eight cycles later. Six beam lanes add each beam's 2x2 polarization covariance into
32-bit running sums per subband, kept in one SRAM per lane, and a serial selector ranks the beams of every
subband when a window of SRS symbols closes and reports the best two with their co-phasing. The block is
flat on ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C).

<img src="runs/layout.png" width="240" alt="Placed Pinega-BSU: DFT green, lanes yellow, ingress and egress cyan, selector red, control magenta">

The picture is the routed block (run 06 in runs/): the six SRAMs two high at the north edge, the
bit-sliced DFT and lane columns along the west edge, and the selector in the south strip.

## Status

The block is **not signed off**. RTL, bench, constraints and the flow through placement are complete at
full size. The first run to GDS (run 06) misses setup by 18.7 ps and hold by 14.7 ps and leaves three
router violations, and the full sign-off run has not been made. What is open is
listed in signoff/pending and under Open items below.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Compute clock | 1.0 GHz, SS, 30 ps setup and 8 ps hold uncertainty | setup WNS +58.9 ps, TNS 0 after placement (ideal clocks) | 05 |
| Configuration clock | 250 MHz, asynchronous | met in the placed run | 03 |
| Throughput | one subcarrier per cycle | 1.0 (`bench_subcarriers_per_cycle`) | bench, workload |
| Beamspace latency | fixed, at most 9 cycles | 8 on every sample | bench, workload |
| Beam lanes | 6 to 8, set from the cell count | 6 | 01 |
| Placed cells | about 54,000 | 66,943 (9,917 um2), 11,273 flops | 03 |
| Utilization | 54 % | 52.3 % placed, 55.2 % after the tree | 03 |
| Outline | 2:1, long edge west | die 135.54 x 271.08 um, core 133.38 x 266.76 um | 03 |
| SLVT share | at most 25 % of cells | 13.7 % | 03 |
| Routing layers | signals M1 to M7, grid on M8 and M9 | routed, 3 router violations (M4 spacing between SRAM rows) | 06 |
| Routed timing | setup and hold met | WNS -18.7 ps, TNS -62.8 ps, hold -14.7 ps (flow's report) | 06 |
| Static IR drop | 2 % per rail | not yet run | |
| Scan | 16 balanced chains, 200 MHz shift | 16 chains of 707 or 708 flops; shift simulated through all chains of the routed netlist | 06 |
| Slices | every scripted register in its band and order after routing | 6,632 of 6,632 | 06 |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants pass; early run passes | CI |

## Open items

- The full sign-off run has not been made. Run 06 is the first routed run, and every miss that the sign-off
  run finds goes into signoff/pending with its figure.
- The two SRAM rows abut, which leaves three M4 spacing violations, and routed timing misses by 18.7 ps
  (setup) and 14.7 ps (hold).
- Static IR drop, DRC and LVS of the GDS, gate-level simulation, equivalence and power have not been run.
- Six lanes place at about 67,000 cells and reach about 78,000 after the tree and hold repair, against the
  54,000 of the requirements. Six is the fewest lanes allowed.
- The input registers sit up to 43 ps from the mean clock arrival after the tree (run 04), which sign-off's
  port-skew rule may not accept.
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
| scripts/ | the project's own checks (floorplan, slices, four-state reset, scan shift, cell count) |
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
| `make signoff` | the flow to GDS and the full sign-off run |

A stage reruns when the content of its inputs changes. build/ may be a link to a cache folder.
