Run 09: clock tree balanced on global routes, fitted wire parasitics
=====================================================================

A clean-checkout ``make signoff ROUTE_THREADS=6`` of commit 0184748 in a clone beside the project, so that
``signoff`` found the locked limits. It is the first run with the clock tree and parasitics changes below,
and the last with run 08's scan stitching.

Diagnosis
---------

We read every flop's clock arrival along its path through the tree in run 08's routed block (signoff's SPEF,
one corner loaded at a time), in its global-routed block and in its tree database, and grouped the flops by
clock gate and leaf buffer.

* The 604 flops of the long leaves that flow/cts.tcl had split sat one buffer level below the rest of their
  branch: up to 100 ps late at SS. Without them the routed arrivals spread over 72 ps (488 to 560 ps), against
  172 ps with them.
* Branch means balanced within 12 ps on the placement estimate spread over 71 ps once routed. The estimate
  takes every clock wire for M5, and per flop the routed arrival differed from it by 13 ps (one standard
  deviation, range 57 ps). A uniform change of the clock wire's R and C left that spread as it was; the
  global-route estimate of the same tree differed by 7.5 ps (range 34 ps).
* The 74 clock gates sit close to their flops (median 2.8 um from their centroid, 44 um at most, at
  u_egress's data gate). Thirteen gates clock columns 168 to 264 um long (the DFT stages and the egress
  data), and those branches carry the spread inside a branch.
* The setup path u_dft_v.stage5_re[176] to stage6_re[205] lost 55.7 ps from global route to extraction,
  43 ps of it in the data path: the platform's R and C under-read M5 and M7 (M7 capacitance 0.147 against
  0.212 fF/um extracted, coupling included) and the extractor's far-node coupling adds wire delay.

Fix
---

* A split leaf now gets copies of its leaf buffer at the same level, driven from the leaf buffer's own input.
* Branch balancing runs on global routes (global_route after the tree, incremental global routes after each
  round), and so does the repair after the tree.
* flow/set_rc.tcl gives every estimate per-layer R and C fitted to run 08's extraction over 35,790 nets,
  capacitance 2.5 % above the fit and resistance 25 % above it. On run 08's global-routed block the worst
  setup slack then read -0.14 ps against -2.39 ps extracted (+26.4 ps with the platform's values).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Balancing buffers at the tree
     - 411
     - 366
   * - Hold buffers, tree and global route
     - 4,239 and 509
     - 3,441 and 98
   * - Global route: setup, hold (ps)
     - +26.4, +8.8
     - +24.4, +8.9
   * - Detailed route
     - 39 min, 12 threads, 0 violations
     - 72 min, 6 threads, 0 violations, 29 GB
   * - Flop clock arrivals at SS, routed (ps)
     - 488 to 660, mean 530
     - 510 to 620, mean 540
   * - Flop clock arrivals at FF, routed (ps)
     - 286 to 398
     - 304 to 384
   * - Setup WNS at SS, sign-off (ps)
     - -2.4
     - +24.4
   * - Hold WNS at FF, sign-off (ps)
     - -17.6 (12 endpoints)
     - -1.8 (1 endpoint)
   * - Port skew, sign-off (ps)
     - 65.6
     - 29.2
   * - Clock skew, sign-off (ps)
     - 163
     - 102
   * - Slew over 320 ps at SS
     - 18 pins, worst 409 ps
     - 31 pins, worst 362 ps
   * - Final cells, cell area (um2)
     - 75,521, 10,874
     - 75,249, 10,865

Arrivals are the probe's, with the clock port's driving cell; sign-off's figures are its own. Verdict:

::

    SIGNOFF FAIL pinega_bsu (not signed off): 25 passed; failed: slack, clocks; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.001799 ns (at least 0), u_selector.second_metric[14]$_DFFE_PP_/QN to
      u_dft_h.stage2_re[9]$_DFF_P_/SI; 1 of 23507 endpoints miss
    fail pending/setup/func/SS: nothing fails under the pending row pinega_bsu:slack:setup/func/SS
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row pinega_bsu:clocks:port_skew/func/SS/clk
    fail slew/func/SS: 31 pins over; worst _085017_/A 0.3619 ns (at most 0.32)

The lock item was judged, and passed. Of the own checks, scan shift, slices, the four-state reset and the
bad-input run passed and the hand-off views were made; check-targets failed on clock skew (104 ps at SS
and 76 ps at FF, limit 100), and make signoff ended with exit status 2.

What stayed open
----------------

* Slew: the 31 pins are mostly inputs on 65 to 95 um nets driven by placement's BUFx2 buffers, left under
  288 ps by the repair at global route (10 % margin) and read up to 362 ps extracted.
* The leaves below the column-wide gates still spread: at global route u_dft_v's stage-7 leaves lay between
  594 and 639 ps, and remainder groups on buffers of their own at the far ends of their columns up to 675 ps.
* The routed-block ECO, run on this block with extraction moved to a session of its own, kept the existing
  wires (0 violations at 20 % of its first pass, 23 changed cells and 48 nets to route), but its router held
  26.4 GB at 20 % and was stopped by the kernel.
