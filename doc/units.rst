Pinega-BSU units
================

This page fixes how the units connect inside ``pinega_bsu``. What is seen at the block's ports is in the
interface specification (interface.rst), and the plan, floorplan and clocking are in the design plan.

Pipeline
--------

A sample on the pins at the rising edge that ends cycle c is held by the stage registers as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds in cycle
     - Unit
     - Content
   * - R1
     - c + 1
     - ``bsu_ingress``
     - input registers of data and tags, next to the pins
   * - R2
     - c + 2
     - ``bsu_dft8``
     - stage-1 butterflies (ports p and p + 4)
   * - R3
     - c + 3
     - ``bsu_dft8``
     - twiddle partial products, carry-save
   * - R4
     - c + 4
     - ``bsu_dft8``
     - twiddle final add
   * - R5
     - c + 5
     - ``bsu_dft8``
     - stage-2 butterflies
   * - R6
     - c + 6
     - ``bsu_dft8``
     - stage-3 butterflies
   * - R7
     - c + 7
     - ``bsu_dft8``
     - rounding and saturation to 16 bits
   * - R8
     - c + 8
     - ``bsu_egress``
     - output registers of data and tags, next to the pins
   * - L1
     - c + 8
     - ``bsu_lane``
     - 8-bit rounding by the panel's shift
   * - L2
     - c + 9
     - ``bsu_lane``
     - eight 8 x 8 products
   * - L3
     - c + 10
     - ``bsu_lane``
     - the four per-sample terms
   * - ACC
     - c + 11
     - ``bsu_lane``
     - running sums (the seed-or-forward loop)

Every stage register loads only when its stage is valid, so a bubble leaves it unchanged. The DFT and lane
stage registers have no reset. Valid bits and control use a synchronous reset.

Resets and scan
---------------

ASAP7's scan flops have no asynchronous reset, so every flop outside the reset synchronizers uses the
synchronized reset as a synchronous reset. ``bsu_reset_sync`` passes the pin through two flops on both
edges, so its output changes only just after a rising edge and reaches every load on a timed path. It
asserts at the second rising edge after the pin falls and releases at the second after it rises, and the
loads act on the next edge. Its two flops stay out of the scan chains. Every clock gate takes ``scan_en`` as its test enable, and its
enable must include the reset so that a synchronous reset acts on gated registers.

Unit ports
----------

Widths are in bits. A complex 16-bit value is 32 bits with I in the low half. An 8-point vector of them is
256 bits with element k at ``[32k +: 32]``.

``bsu_reset_sync``
  ``clk``, ``reset_in_n`` (raw pin), ``reset_out_n``. Two flops without reset, the pin on the first one's data
  input.

``bsu_sync #(WIDTH)``
  ``clk``, ``data_in``, ``data_out``. Two flops without reset per bit.

``bsu_clock_gate``
  ``clk``, ``enable``, ``test_enable``, ``gated_clk``. Instantiates the kit's ``ICGx1_ASAP7_75t_R`` (pins CLK, ENA,
  SE, GCLK). The enable must be stable from the rising edge on, as it comes from a register or logic of the
  same clock.

``bsu_sram``
  ``clk``, ``chip_enable``, ``write_enable``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``. Wraps
  ``fakeram_256x128``. Read data appear in the cycle after a read and are undefined after any other cycle.

``bsu_dft8``
  ``clk``, ``reset_n``, ``scan_en``, ``in_valid``, ``in_sample[255:0]`` (R1, element p is port p), ``out_valid``,
  ``out_beam[255:0]`` (R7, element b is beam b). Latency 6 cycles. One instance per polarization
  (``u_dft_h``, ``u_dft_v``).

``bsu_egress``
  ``clk``, ``reset_n``, ``scan_en``, ``in_valid``, ``in_tag[11:0]`` and ``in_beam_h[255:0]``, ``in_beam_v[255:0]`` (R7),
  and the ``bs_*`` ports. The tag is {slot, symbol[3:0], panel, carrier[1:0], subband[3:0]}, with subband in
  the low bits.

``bsu_lane``
  One per lane (``g_lane[i].u_lane``), with its SRAM inside (``u_sram.u_ram``). Lane i serves beam i at
  LANES = 8, and the beams 0, 1, 2, 3, 5, 6, 7 at 7 and 0, 1, 2, 5, 6, 7 at 6. Ports:

  - ``clk``, ``reset_n``, ``scan_en``
  - at R7, cycle t: ``beam_valid``, ``beam_h[31:0]``, ``beam_v[31:0]``, ``shift[3:0]``, ``accumulate`` (add this
    sample), ``start`` (add it to the seed instead of the sum), ``finish`` (copy the sum to the write-back buffer
    before this slot's addition; may come with ``beam_valid`` low for a close)
  - ``seed_load`` (load the seed register from the SRAM's read data in this cycle), ``seed_clear`` (load zero)
  - ``sram_enable``, ``sram_write``, ``sram_address[7:0]``: the SRAM is written from the write-back buffer
  - ``capture_load`` (load the capture register from the SRAM's read data in this cycle), ``capture_data[127:0]``

  The lane delays ``accumulate``, ``start`` and ``finish`` with the sample, so they act on the sums in cycle
  t + 3. A seed used by a start at R7 in cycle t must be loaded in cycle t + 2 at the latest, which means a
  read in cycle t + 1. The write-back buffer holds the finished sum from cycle t + 4 on. The word layout is
  {Im Rhv, Re Rhv, Rvv, Rhh}, Rhh in the low 32 bits. The sums hold while ``accumulate`` is low and after
  a finish, and the sequencer relies on it: a subband that restarts on the sum's own address before its
  write-back has reached the memory simply continues from the sum.

``bsu_cdc_handshake``
  ``cfg_clk``, ``cfg_rst_n`` (raw pin), ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
  ``cfg_rdata`` (the port), and on ``clk``: ``compute_reset_n`` (the compute domain's synchronized reset),
  ``request_valid`` (one cycle), ``request_write``, ``request_address[7:0]``, ``request_wdata[31:0]``,
  ``request_rdata[31:0]`` (input, taken in the ``request_valid`` cycle). The compute half is reset by
  ``cfg_rst_n`` after two synchronizing flops, used as a synchronous reset. It serves no request while
  ``compute_reset_n`` is low.

``bsu_regs``
  ``clk``, ``reset_n``, the ``request_*`` signals above (``request_rdata`` is the register's value before the
  access, from the address alone), and the settings ``enable``, ``shift_panel0[3:0]``, ``shift_panel1[3:0]``,
  ``idle_time[19:0]``, ``close_command`` (one cycle). Status inputs: ``short_event``, ``range_event``,
  ``overrun_event``, ``drop_event`` with ``drop_count[7:0]`` (one cycle each), and the levels ``window``,
  ``busy`` and ``open``.

``bsu_ingress``
  R1 input registers, tag decode and the start classification, and the tag and control pipeline to R7.
  It hands the sequencer the stage-2 view of each sample (``r2_valid``, ``r2_slot_change``, ``r2_entry``) and
  the stage-3 decision (``r3_accept``, ``r3_seed_start``, ``r3_finish``, ``r3_entry``), and takes ``close_now``
  back in the same cycle. The lanes get ``accumulate``, ``start`` and ``finish`` from one register each, and
  each lane its own copy of the shift, kept apart in synthesis so that no one register drives all lanes.

``bsu_sequencer`` and ``bsu_selector``

  .. list-table::
     :header-rows: 1

     * - Signal
       - Direction
       - Width
       - Meaning
     * - ``select_start``
       - to selector
       - 1
       - one cycle after a close; restarts the selector (an overrun if reports were still to be formed)
     * - ``select_window``
       - to selector
       - 1
       - the window just closed
     * - ``select_entries``
       - to selector
       - 72
       - written entries of that window, bit 9 x {panel, carrier} + subband
     * - ``select_count``
       - to selector
       - 7
       - number of written entries
     * - ``read_request``, ``read_address``
       - to sequencer
       - 1, 8
       - held until granted, address {window, panel, carrier, subband}
     * - ``read_grant``
       - to selector
       - 1
       - same cycle, when the memories are free
     * - ``capture_ready``
       - to selector
       - 1
       - four cycles after the grant, the capture registers hold the word

Memory schedule
---------------

Cycles are counted from a sample at R7 in cycle t. Every lane control passes a command register and then
the lane register, so the common controls fan out to the lanes from registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Decided
     - Command register
     - Lane port
   * - close, start classification, written-bit lookup
     - t - 5
     -
     -
   * - seed read for a start at t
     - t - 1
     - t
     - read in t + 1, data in t + 2
   * - ``seed_load`` or ``seed_clear``
     - t
     - t + 1
     - t + 2
   * - write-back of a finish at t (buffer valid from t + 4)
     - t + 2, or t + 3 after a seed read
     - t + 3 or t + 4
     - t + 4 or t + 5
   * - selector read granted in cycle g
     - g
     - g + 1
     - read in g + 2, ``capture_load`` in g + 3

Each cycle the memories serve, in order of priority, a seed read, a waiting write-back, a write-back due
now, and the selector. Selector reads are held off for 7 cycles after a close, so the closed window's last
write-back always comes first. A write-back waits at most one cycle, because starts that read the memory
are at least 12 samples apart.
