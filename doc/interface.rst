Pinega-BSU interface
====================

Pinega-BSU sits between the fronthaul receive block and the beam weight controller. Every cycle it may
take one SRS subcarrier of both antenna panels' eight ports per polarization, returns the eight beams of
that subcarrier to the receive block eight cycles later, and folds each beam's 2x2 polarization
covariance into running sums per subband. When a window of SRS symbols closes, it ranks the beams of
every subband and reports the best two on a valid/ready stream. This page gives what is seen at the
ports and registers, fully enough to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Compute clock, 1.0 GHz in functional mode. All streams are on it.
   * - ``rst_n``
     - in
     - Compute-domain reset, active low, asynchronous at the pin.
   * - ``cfg_clk``
     - in
     - Configuration clock, 250 MHz, asynchronous to ``clk``. The register port is on it. It may stop between
       accesses, while ``cfg_req`` and ``cfg_ack`` are low.
   * - ``cfg_rst_n``
     - in
     - Configuration-domain reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. ``scan_out`` is low in functional mode.

Each reset pin passes through two flops of its own domain, on its fall and on its rise alike. A domain is in
reset from the third rising edge of its clock after its reset pin falls until the second rising edge after
the pin rises. The first transfer is accepted at the third rising edge after the pin rises. A reset pin must
stay low across at least two rising edges of every clock that takes it: ``rst_n`` two of ``clk``, and
``cfg_rst_n`` two of ``cfg_clk`` and two of ``clk``. The exact behaviour of each reset alone is given in
`Resets`_.

Sample input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_valid``
     - 1
     - A sample is present in this cycle. There is no ready: the block takes one sample every cycle.
   * - ``in_slot``
     - 1
     - Slot parity of the SRS occasion. It toggles from one occasion to the next.
   * - ``in_symbol``
     - 4
     - SRS symbol index within the slot.
   * - ``in_panel``
     - 1
     - Antenna panel.
   * - ``in_carrier``
     - 2
     - Carrier, 0 to 3.
   * - ``in_subband``
     - 4
     - Subband of 32 PRB, 0 to 8. Values 9 to 15 are passed through but never accumulated.
   * - ``in_data``
     - 512
     - Port p occupies ``in_data[64p +: 64]``.

Inside each 64-bit group the order is H I, H Q, V I, V Q, 16-bit two's complement each, LSB first. So
port p carries ``h_p = H I + j H Q`` in bits ``64p + 0`` to ``64p + 31`` and ``v_p = V I + j V Q`` in bits
``64p + 32`` to ``64p + 63``. The five tags together (slot, symbol, panel, carrier, subband) are the
sample's tag.

Beamspace output
----------------

``bs_valid``, ``bs_slot``, ``bs_symbol``, ``bs_panel``, ``bs_carrier``, ``bs_subband`` and ``bs_data`` repeat
the input stream with its tags, exactly 8 cycles later. Cycle c ends at the rising edge at which the sample
is on the input pins. The sample is on the output pins from the seventh rising edge after that one, and the
receive block takes it at the eighth, so it is on the pins during cycle c + 8. Every cycle figure below
counts this way. ``bs_data[64b +: 64]`` is beam b of both polarizations, in the same order as the input (H I,
H Q, V I, V Q). While ``bs_valid`` is low, data and tags hold the values of the last valid sample, also
across a compute reset. Before the first valid sample after power-up they are unknown.

For each polarization the beams are the unnormalized 8-point DFT over the ports,

.. math::

   X[b] = \sum_{p=0}^{7} x[p] \, W^{pb}, \qquad W = e^{-j 2\pi/8},

computed exactly with ``c = 23170 / 2^15`` standing for ``1/sqrt(2)`` (so ``W^1 = c - jc``), and rounded
once at the end. Each real and imaginary part is the exact value ``S / 2^15`` (S an integer) rounded to the
nearest integer with ties away from zero, then saturated to the range -32768 to 32767.

Example: all ports carry ``h = 1000 + j0``. Then ``X[0] = 8000`` and every other beam is 0. With ``h_1 = 1``
and all other ports 0, beam 1 is ``W^1 = 0.70709 - j0.70709``, which rounds to ``1 - j1``.

Covariance sums
---------------

Each beam lane rounds its beam's two polarizations to 8-bit I/Q. The shift s (0 to 8) is the sample's
panel's setting, taken at the start of the subband. For s = 0 the value is only saturated. For s >= 1 it is
``x / 2^s`` rounded to nearest, ties away from zero, then saturated to -128 to 127. From ``h`` and ``v`` the
lane forms

.. list-table::
   :header-rows: 1

   * - Sum
     - Value added per sample
   * - Rhh
     - ``hI*hI + hQ*hQ``
   * - Rvv
     - ``vI*vI + vQ*vQ``
   * - Re Rhv
     - ``hI*vI + hQ*vQ``
   * - Im Rhv
     - ``hQ*vI - hI*vQ``

so that ``Rhv = h * conj(v)``. Each sum is a signed 32-bit value, and every addition saturates to -2^31 and
2^31 - 1. There is one entry per (window, panel, carrier, subband), so 2 x 2 x 4 x 9 = 144 entries per beam.

Subbands
~~~~~~~~

A valid sample starts a subband when its tag differs from that of the previous valid sample, and the first
valid sample after a close or after a compute reset always starts one, whatever its tag. The start of a
subband ends the subband before it. A start is handled as follows:

1. If the panel, carrier and subband equal those of the subband that is being accumulated, and no close came
   between, only the symbol index changed. The sum simply continues. This is a continuation, and it is not
   counted as a start below.
2. If ``in_subband`` is 9 or more, the subband is not accumulated and STATUS.RANGE is set.
3. If CTRL.ENABLE is 0 when the subband starts, the subband is not accumulated.
4. If fewer than 12 valid samples have arrived since the last accepted start, the subband is not
   accumulated and STATUS.SHORT is set. The first start after a close or a compute reset is exempt,
   whether it is accepted or not. Later starts count from the last accepted start, across a close. Until a
   start has been accepted after a compute reset, no start is SHORT.
5. Otherwise the start is accepted. The sum starts from the entry that the window holds for that address,
   or from zero if the window has not written that address since it was opened.

The rules are taken in this order, and the first that applies decides. So a subband of range 9 that
comes too soon sets RANGE and not SHORT. A continuation keeps the shift and the ENABLE value of the
subband that it continues. A subband that is not accumulated still ends the subband before it. Its samples reach the beamspace
output as usual but add to no sum. An accepted subband writes its sums to its entry when it ends. So the
sums of one address add up over every symbol and every visit within one window. For example, the sequence
A (12 samples), B (12 samples), A (12 samples) leaves 24 samples in entry A and 12 in entry B.

Windows
~~~~~~~

The block writes into one of two windows, 0 after reset, and alternates at every close. A close comes from
any of:

- a valid sample whose ``in_slot`` differs from the previous valid sample's (the close takes effect before
  that sample, which then starts a subband of the new window),
- IDLE cycles in a row without a valid sample, when IDLE is not 0 (the count restarts at every valid
  sample, and the close takes effect in the cycle in which the count reaches IDLE, so writing a value
  below the running count closes at once),
- a write of 1 to CMD.CLOSE.

A close is ignored when no subband has been accepted since the previous close (or since reset). This
keeps an empty window from discarding the reports of the window before it. A close ends the subband that
is being accumulated and writes its sums, so nothing waits for a later sample. Several closes in the same
cycle count as one. When a window opens, all its entries are empty.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rpt_valid``
     - 1
     - A report is on ``rpt_data``.
   * - ``rpt_ready``
     - 1 (in)
     - The weight controller takes the report. A report is transferred at every rising edge of ``clk`` at which
       ``rpt_valid`` and ``rpt_ready`` are both high.
   * - ``rpt_data``
     - 64
     - The report. It is zero after a compute reset and holds its last value while ``rpt_valid`` is low.

Once ``rpt_valid`` is high, it stays high and ``rpt_data`` stays unchanged until the report is transferred.
``rpt_ready`` may change in any cycle and takes effect in the cycle in which it is seen.

Once a closed window's last sums are written, the selector reads every entry that the window wrote, in
increasing order of (panel, carrier, subband), and sends one report for each. It takes at most 200 cycles
per entry, and the stream stalls while ``rpt_ready`` is low.

For each entry, the selector first finds the smallest right shift s (0 to 16) at which every sum of every
beam, shifted right arithmetically (toward minus infinity), lies in -32768 to 32767. With
``a = Rhh >>> s``, ``d = Rvv >>> s``, ``x = Re Rhv >>> s`` and ``y = Im Rhv >>> s`` it computes, per beam,

.. math::

   m = (a + d) + \left\lfloor \sqrt{(a - d)^2 + 4 (x^2 + y^2)} \right\rfloor,

which is twice the larger eigenvalue of the normalized covariance, floored. The beam with the largest m is
first and the beam with the next largest second. Equal values go to the lower beam index. For each of the
two beams the co-phase phi is the weight that the weight controller applies to the V polarization, with
weight 1 on H. It is the one of 1, j, -1, -j that maximizes ``Re(conj(phi) (x + jy))``, that is the largest of
x, y, -x, -y, with ties to the first in that order.

Example: a beam with ``h = j`` and ``v = 1`` in every sample has ``Rhv = j``, so x = 0 and y > 0, and phi = j.
The controller forms ``h + phi v = j + j = 2j``, which adds the two polarizations in phase.

.. list-table:: Report layout
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - subband
   * - 5:4
     - carrier
   * - 6
     - panel
   * - 7
     - window
   * - 12:8
     - normalization shift s
   * - 15:13
     - first beam
   * - 17:16
     - first beam's co-phase (0 = 1, 1 = j, 2 = -1, 3 = -j)
   * - 20:18
     - second beam
   * - 22:21
     - second beam's co-phase
   * - 23
     - 0
   * - 43:24
     - first beam's m
   * - 63:44
     - second beam's m

m is at most 2^18 - 1, so the top bits of each 20-bit field are zero.

Overrun
~~~~~~~

The selector always works on the window that the next close will open for writing. If that close comes
before the selector has finished, the reports that are not yet formed are dropped, STATUS.OVERRUN is set and
DROPS counts them. A report that is already formed (on ``rpt_data`` with ``rpt_valid`` high, or waiting right
behind it) is still delivered. It counts as formed if it is there in the cycle in which the close changes
WINDOW. So the reports of an overrun window are always the first n of its full list,
in order, and DROPS grows by the rest. The selector then starts on the window just closed.

With SRS in every slot there are 500,000 cycles between closes, against at most 14,400 for a full window of 72
entries, so overrun needs a very long stall of ``rpt_ready`` or closes by command.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_req``
     - in
     - Request, four-phase.
   * - ``cfg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``cfg_addr[7:0]``
     - in
     - Register address (one 32-bit register per address).
   * - ``cfg_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_ack``
     - out
     - Acknowledge.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid while ``cfg_ack`` is high.

All ports are on ``cfg_clk``. An access follows the four-phase handshake:

1. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req`` (in the same cycle or
   later). It holds all four until it sees ``cfg_ack`` high.
2. The block performs the access in the compute domain and raises ``cfg_ack`` with ``cfg_rdata``.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The master may raise ``cfg_req`` again from the next cycle on.

``cfg_rdata`` is the register's value before the access, for reads and writes alike. It is zero after a
configuration reset and holds its value while ``cfg_ack`` is low. With ``clk`` at 1.0 GHz, ``cfg_ack`` rises
at the fourth rising edge of ``cfg_clk`` after the one that first samples ``cfg_req`` high. Accesses are performed in order, and a write is in effect for every later
access. A request raised while ``cfg_ack`` is still high breaks the protocol, and its outcome is undefined.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read only
     - 0x42535501
     - Block identifier.
   * - 0x01
     - CTRL
     - read/write
     - 0x00000001
     - [0] ENABLE: accumulate subbands.
   * - 0x02
     - SHIFT
     - read/write
     - 0x00000808
     - [3:0] shift of panel 0, [11:8] shift of panel 1. A value above 8 is stored as 8.
   * - 0x03
     - IDLE
     - read/write
     - 0x00000000
     - [19:0] idle close time in cycles of ``clk``. 0 turns the idle close off.
   * - 0x04
     - CMD
     - write only, reads 0
     - 0
     - [0] CLOSE: writing 1 closes the window.
   * - 0x05
     - STATUS
     - see fields
     - 0
     - [0] SHORT, [1] RANGE, [2] OVERRUN: sticky, write 1 to clear. [8] WINDOW: the window being written.
       [9] BUSY: from a close that takes effect until the selector has formed the last report of that
       window (reports still waiting for ``rpt_ready`` do not count). [10] OPEN: a subband was accepted since the last close.
       [8], [9] and [10] are read only.
   * - 0x06
     - DROPS
     - read, write clears
     - 0
     - [15:0] reports dropped by overrun, saturating at 0xFFFF.

Other addresses read as 0, and writes to them are ignored. Bits not listed read as 0.

ENABLE and the shifts are taken at subband starts, so a change never splits a subband. IDLE is in effect
from the cycle after the write.

A start on the input pins in cycle c sets SHORT or RANGE, and OPEN, in cycle c + 4. A close by an ``in_slot``
change in cycle c changes WINDOW and clears OPEN in cycle c + 3 and sets BUSY in cycle c + 4, and an overrun
that it causes sets OVERRUN and adds to DROPS in cycle c + 5. An idle close counts from the cycle in which
the count reaches IDLE. A read whose ``cfg_req`` rises in that cycle or later sees the change.

Where two events meet
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Events in the same cycle
     - Outcome
   * - A write of 1 to a STATUS bit and the event that sets it
     - The bit is set. The event is never lost.
   * - A write to DROPS and an overrun
     - The counter restarts from the new drops.
   * - CMD.CLOSE, the idle close and an ``in_slot`` change
     - One close.
   * - A close while the selector is busy
     - Overrun, as above.
   * - A seed read and a write of sums to the same memory
     - The read goes first. The write waits in a one-entry buffer, at most a few cycles. This is not visible at
       the ports: the order of entries is kept.
   * - The selector and the lanes on a memory
     - The lanes go first. The selector waits for a free cycle. This is not visible at the ports.
   * - A write to SHIFT or CTRL during a subband
     - Used from the next start on.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every register of the register map returns to its reset value, windows and sums are emptied, and
       samples and reports in flight are lost. ``bs_valid`` and ``rpt_valid`` go low at the third rising edge of
       ``clk`` after ``rst_n`` falls and stay low until samples arrive again. Up to that edge the block works
       as usual, and a report that is transferred before it is a whole report. ``in_valid`` is ignored during the
       reset. A register access that arrives during the reset waits without acknowledge and is served after
       it. An acknowledge already given is kept until the master lowers ``cfg_req``, so no access is served
       twice.
   * - ``cfg_rst_n`` alone
     - The register port returns to idle. ``cfg_ack`` and ``cfg_rdata`` go low together at the third rising
       edge of ``cfg_clk`` after ``cfg_rst_n`` falls, and no access is accepted until the reset ends. An access in flight is either performed completely or not at all. Its register keeps
       either the old or the new value, never another. The master repeats it after the reset. The compute
       domain and its registers are not affected.

A sample in the first cycle after the compute reset ends, and an access raised in the first cycle after
either reset ends, are served normally.

Scan
----

In shift mode (``scan_en`` high) both clocks come from one 200 MHz tester clock, and the flops form sixteen
chains from ``scan_in[k]`` to ``scan_out[k]``. The chains and their order are given in the scan definition
written by the flow.
