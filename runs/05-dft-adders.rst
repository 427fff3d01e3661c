DFT adders and the ABC script
=============================

Run: ``make place`` on the RTL of commit 4a8dadd (each lane's control pipeline kept apart), 4 threads,
first with the stock synthesis script and then with commit 79ab530.

With the stock script the placed block missed by 83.6 ps (TNS -756 ps) at SS with ideal clocks. The worst
path was a stage-3 butterfly of the DFT, ``u_dft_h.stage5_im`` to ``stage6_im``, which synthesis had left as a
ripple of 19 MAJ cells, about 650 ps. The Kogge-Stone carry map had been applied ahead of ABC::

    4.4.2. Executing Verilog-2005 frontend: .../lcu_kogge_stone.v
    abc -script /opt/orfs/flow/scripts/abc_speed.script -liberty ... -D 1000

So ABC undid it. The speed script holds no ``{D}``, so the period never reaches the mapper, and giving each
``&nf`` a target of 700 ps produced the identical netlist. The script rebuilds the flattened block five times
and maps every cone against one required time, the depth of the slowest cone (a lane's saturating add).
Every shorter cone, the 20 live bits of a butterfly among them, is then rebuilt for area up to that depth.

The fix maps the logic once with choices (``&st; &dch; &nf``, then buffering and sizing), through a small
wrapper around the stock synthesis script that fails if ABC did not run with it. Same pre-ABC netlist,
unplaced, timed at SS without wires:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Area (um2)
     - SLVT
     - MAJ cells
     - Worst stage-3 butterfly
     - Worst lane product
   * - stock speed script
     - 64,565
     - 8,877
     - 16.5 %
     - 4,492
     - 701.6 ps
     - 725.2 ps
   * - one mapping with choices
     - 64,832
     - 9,045
     - 24.0 %
     - 3,280
     - 572.2 ps
     - 602.1 ps
   * - stock area script
     - 91,952
     - 11,207
     - 30.3 %
     - 1,932
     - 488.9 ps
     - 518.4 ps

The area script is faster again but breaks the 25 % SLVT limit and adds 42 % of cells. After placement
with the new script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock script
     - One mapping with choices
   * - setup WNS / TNS (SS, ideal clocks)
     - -83.6 / -756.5 ps
     - +58.9 / 0 ps
   * - worst DFT stage 3
     - -83.6 ps
     - +79.5 ps
   * - worst lane product
     - -19.5 ps
     - +58.9 ps
   * - worst hold (ideal clocks)
     - -12.0 ps
     - -12.2 ps
   * - synthesized cells
     - 64,565
     - 64,860

The SLVT share of 24.0 % leaves one point to the limit at synthesis. The tree, repair and hold buffers are
LVT, so the share falls after placement.
