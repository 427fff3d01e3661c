First routed run at six lanes
=============================

Run: ``make finish FLOW_THREADS=8`` on commit 79ab530, started 16:32 in build/pinega_bsu, GDS at 18:10.
Figures from the flow's own reports (``6_finish.rpt`` with parasitics read for each corner), not from a
sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold (ps, FF)
     - Other
   * - placement (ideal clocks)
     - +58.9 / 0
     - -12.2
     - 66,923 cells, 10,049 um2, SLVT 20.0 %
   * - tree and repair
     - +2.0 / 0
     - +9.7
     - 3,637 hold endpoints, 7,645 hold buffers
   * - global route and repair
     - +3.1 / 0
     - +10.0
     - no overflow, 759,477 um, 225 more hold buffers
   * - detailed route
     -
     -
     - 15,361 violations after the first pass, 1,691 and 736 after the next two, 3 at the end
   * - final
     - -18.7 / -62.8
     - -14.7
     - 2 slew violations, utilization 55 %

The three remaining router violations are all M4 spacing at one height, y = 184.896 um, where the upper
row of SRAMs sits directly on the lower row::

    violation type: Metal Spacing
        bbox = (63.3000, 184.8960) - (63.3240, 184.9440) on Layer M4
        bbox = (96.7160, 184.8960) - (96.7400, 184.9440) on Layer M4
        bbox = (117.7400, 184.8960) - (117.7640, 184.9440) on Layer M4

The x positions are the pin edges of the three columns, so the lowest M4 pin of each upper SRAM meets the
top pin shape of the SRAM below it. The rows need a gap of a few M4 pitches. The macro script is the place
to fix it.

The worst hold path after routing runs from ``u_selector.first_metric[15]`` to
``u_ingress.r1_sample_h[2]``, a scan link at the fast corner. The worst slew is on the enable of a DFT clock
gate (``u_dft_v.u_gate_stage6.u_icg/ENA``, 325.7 ps against 320 ps).

Checked on the final database: the slice check (exit criterion 2) placed and found all 6,632 scripted
registers in their bands and order, and the scan shift passed through all 16 chains (181,262 scan_out bits
and 181,024 flop states). Not run: signoff itself, IR drop, DRC and LVS of the GDS, gate-level
simulation, equivalence and power.
