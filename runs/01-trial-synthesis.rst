Trial synthesis at LANES = 8
============================

Run: ``make synth`` on commit 42e1e3c (full RTL, LANES = 8), slow-corner libraries, empty adder map,
``-noabc``, Vt list LVT RVT SLVT, 4 threads.

The count from ``scripts/count_cells.tcl``::

    cells         76529 (no taps or fill)
    cell area     10398 um2
    flops         12652 (0 scan)
    clock gates   88
    SRAMs         8
    SLVT share    18.8 %

That is 42 % over the 54,000 cells of the plan, before scan, hold buffers at the SRAM inputs (up to about
5,500 at eight SRAMs) and repair. Synthesizing the units alone put a lane at about 6,200 cells against the
plan's 5,000 and each DFT at about 9,900 against 8,000. About 0.6 inverters per flop come from the kit's
QN-only scan flop, which the flop mapping has to use so that every flop keeps a scan twin.

Decision
--------

The number of lanes is set to come nearest 54,000 placed cells. Each lane removed saves about 6,200 cells
plus its SRAM's hold buffers, so LANES = 7 still lands near 70,000 and LANES = 6 near 64,000 before
placement. We set LANES = 6. Beams 4 and 3 lose their lanes, in that order, and the DFTs and the
512-bit beamspace stream stay whole. At six lanes the SRAMs stand two high in the three columns of the
plan.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Source
   * - 8
     - 76,529
     - this run
   * - 6
     - see the first placement at six lanes
     - ``runs/03-placement-lanes6.rst``
