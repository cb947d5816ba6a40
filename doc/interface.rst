Corydon-NLE interface
=====================

This document specifies what you see at the ports and registers of
``corydon_nle``. All signals are active high except the resets. Everything in
this document is given at four lanes (LANES = 4, E = 64 entries a lane,
P = 128 cycles a period).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - south
     - core clock, 889 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - 1
     - in
     - 
     - south
     - configuration clock, 5.0 ns
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - south
     - configuration reset, active low
   * - ``ing_valid``
     - 1
     - in
     - ``clk``
     - west
     - ingress beat valid
   * - ``ing_last``
     - 1
     - in
     - ``clk``
     - west
     - last beat of a burst
   * - ``ing_data``
     - 160
     - in
     - ``clk``
     - west
     - four decisions in [31:0], four errors in [159:32]
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - east
     - result beat valid
   * - ``res_ready``
     - 1
     - in
     - ``clk``
     - east
     - result beat accepted when high with ``res_valid``
   * - ``res_data``
     - 64
     - out
     - ``clk``
     - east
     - result beat
   * - ``done``
     - 1
     - out
     - ``clk``
     - east
     - one-cycle pulse at the end of each burst
   * - ``reg_req``
     - 1
     - in
     - ``cfg_clk``
     - south
     - register request, held until ``reg_ack``
   * - ``reg_we``
     - 1
     - in
     - ``cfg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - 16
     - in
     - ``cfg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - south
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``cfg_clk``
     - south
     - one-cycle acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - both
     - south
     - scan chain outputs, tied low in the RTL

Ingress
-------

A beat is taken in each ``clk`` cycle in which ``ing_valid`` is high. The
ingress has no ready signal. Symbol s of a beat (0 oldest) has its decision in
``ing_data[8s+7:8s]`` and its error in ``ing_data[32s+63:32s+32]``.

.. list-table::
   :header-rows: 1

   * - Bits of a decision byte
     - Component
   * - [1:0]
     - XI
   * - [3:2]
     - XQ
   * - [5:4]
     - YI
   * - [7:6]
     - YQ

Each decision component is {sign, magnitude}: sign 1 is negative, magnitude 1
means 3. Each error word holds XI, XQ, YI and YQ as 8-bit two's complement, in
that order from bit 0.

Capture is armed while ``CTRL.ENABLE`` is 1 and the engine is idle
(``STATUS.BUSY`` is 0). An armed ingress writes every
beat into the buffers. The burst ends with the beat that has ``ing_last`` set,
or with the 256th beat. The burst has N = 4·B symbols for B beats. Beats that
arrive while capture is not armed, including every beat after a burst has
ended and until the engine is idle again, are dropped and counted in
``DROPPED``. Arming takes effect two ``clk`` cycles after ``ENABLE`` is
written or the engine becomes idle.

Result link
-----------

At the end of each burst a record of three 64-bit beats is offered on
``res_valid``/``res_data``. A beat is transferred in a cycle with both
``res_valid`` and ``res_ready`` high. ``res_valid`` and ``res_data`` do not
change while ``res_valid`` is high and ``res_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - beat index, 0 to 2
   * - [61:54]
     - sequence number of the burst, from 0 after ``rst_n``, modulo 256
   * - [53:0]
     - payload

.. list-table::
   :header-rows: 1

   * - Beat
     - Payload
   * - 0
     - [10:0] symbol count N, [16] estimate saturated in this burst,
       [17] accumulator saturated in this burst, [18] ``STATUS.WINDOW_CONFLICT``,
       [19] a record was lost before this one (``STATUS.RESULT_OVERRUN``)
   * - 1
     - [39:0] estimate power
   * - 2
     - [39:0] residual power

Unused payload bits are 0. A record whose beat 0 has been transferred is
always completed, except by ``rst_n``.

``done`` is high for one cycle when the burst's record enters the result
buffer. By then every accumulator of the burst has been written back, and
``LAST_BURST``, the power registers and the saturation flags hold the burst's
values.

Register port
-------------

The requester sets ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata``, and holds all four until ``reg_ack`` is high for one cycle.
``reg_rdata`` is valid in that cycle and holds its value until the next
acknowledge. The requester can raise ``reg_req`` for the next access in the
cycle after ``reg_ack``. An access takes about 10 ``cfg_clk`` cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An unmapped address reads 0 and ignores writes,
and is acknowledged like any other.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E4C0104
     - [31:16] 0x4E4C, [15:8] version 1, [7:0] LANES
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE, [1] ACCUMULATE
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ARMED, [1] BUSY, [2] WINDOW_CONFLICT (W1C), [3] RESULT_OVERRUN
       (W1C), [4] estimate saturated in the last burst, [5] accumulator
       saturated in the last burst
   * - 0x0003
     - ``DROPPED``
     - RO, write clears
     - 0
     - [15:0] dropped beats, saturating at 65,535
   * - 0x0004
     - ``LAST_BURST``
     - RO
     - 0
     - [10:0] symbol count, [23:16] sequence number of the last burst
   * - 0x0005
     - ``EST_POWER_LO``
     - RO
     - 0
     - estimate power [31:0]
   * - 0x0006
     - ``EST_POWER_HI``
     - RO
     - 0
     - estimate power [39:32] in [7:0]
   * - 0x0007
     - ``RES_POWER_LO``
     - RO
     - 0
     - residual power [31:0]
   * - 0x0008
     - ``RES_POWER_HI``
     - RO
     - 0
     - residual power [39:32] in [7:0]
   * - 0x1000 + 2t + p
     - ``COEF``
     - RW window
     - none
     - [9:0] C_re, [25:16] C_im; reads give each sign-extended to 16 bits
   * - 0x2000 + 4t + 2p + c
     - ``ACC``
     - RW window
     - none
     - [21:0] A_re (c = 0) or A_im (c = 1); reads sign-extend to 32 bits
   * - 0x3000 + t
     - ``SCHED``
     - RW window
     - none
     - [6:0] m, [14:8] n, each 7-bit two's complement; other bits read 0

In the windows t is the term (0 to 255) and p the polarization (0 for X, 1 for
Y). ``ENABLE`` arms the ingress whenever the engine is idle, so bursts are
taken one after another for as long as it is set. ``ACCUMULATE`` is sampled
when the engine starts. ``BUSY`` is 1 from the end of capture until ``done``.
``ARMED`` is 1 while the ingress would capture a beat.

The window memories are not reset and power up with random contents.
Firmware must write every ``COEF`` and ``SCHED`` word before the first burst.
The first burst with ``ACCUMULATE`` at 0 overwrites every ``ACC`` word.

Memory layout
~~~~~~~~~~~~~

Term t is entry i = t mod 64 of lane l = t div 64. The lane's accumulator
macro holds at address 64·p + i the word {A_im, A_re, C_im, C_re} with fields
of 22, 22, 10 and 10 bits from the top. Schedule macro s holds in word i the
pairs of lanes 2s (bits [13:0]) and 2s+1 (bits [27:14]), each as {n, m}.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Window access while the engine runs (``BUSY`` = 1)
     - Acknowledged without effect. A read returns 0.
       ``STATUS.WINDOW_CONFLICT`` is set.
   * - Window access in flight when capture ends
     - The access completes first, then the engine starts.
   * - Window access during capture
     - Served normally. Capture uses only the buffers.
   * - Register access to ``CTRL`` while the engine runs
     - Takes effect at once. ``ACCUMULATE`` applies from the next burst.
       Clearing ``ENABLE`` stops the next arming, not the running burst.
   * - Burst arriving while the engine runs
     - Every beat is dropped and counted in ``DROPPED``.
   * - A beat with ``ing_last`` after 256 beats
     - The burst already ended at beat 256. The beat is dropped and counted.
   * - Result link not ready when the next burst ends, beat 0 not yet
       transferred
     - The waiting record is replaced by the new one, which carries the
       overrun bit. ``STATUS.RESULT_OVERRUN`` is set.
   * - Result link not ready when the next burst ends, beat 0 transferred
     - The engine holds the new record, and does not re-arm, until the
       current record completes. Beats arriving meanwhile are dropped.
   * - Write to ``DROPPED`` in the cycle a beat is dropped
     - The count is cleared, and that beat is not counted.
   * - Write of 1 to a W1C bit in the cycle it is set again
     - The bit stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the core: the engine stops, capture is disarmed, ``CTRL``,
       ``STATUS``, ``DROPPED``, the last-burst registers and the sequence
       number go to 0, ``res_valid`` and ``done`` go low and a record in
       flight is abandoned. The history file, buffers and window memories
       keep their contents. The register port's configuration side sees the
       core inactive and accepts no request until the core is out of reset.
   * - ``cfg_rst_n``
     - Clears the configuration side of the register port only:
       ``reg_ack`` goes low and a request in flight is abandoned. The core
       keeps running and serves no further request until the configuration
       side is out of reset.

Each reset must be held low for at least four ``cfg_clk`` periods (20 ns),
with both clocks running. That covers its own two-flop synchronizer, the
other side's synchronizer of its active flag and one edge through every clock
gate. The resets can be applied alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - Port
     - Transfer in flight when a reset is asserted
   * - Ingress
     - ``rst_n``: the burst being captured is abandoned; beats from 3
       ``clk`` cycles after ``rst_n`` falls are ignored until ``ENABLE`` is
       written again.
   * - Result link
     - ``rst_n``: ``res_valid`` falls within 3 ``clk`` cycles and the record
       is lost. The next record starts at beat 0 with sequence number 0.
   * - Register port
     - ``cfg_rst_n``: the access is abandoned without ``reg_ack``. If the core
       has already performed it, its effect stays.
       ``rst_n``: the configuration side returns to idle without ``reg_ack``
       and, since the requester still holds ``reg_req``, takes the access
       again once the core is out of reset. A write can so take effect
       twice, with the same result. An acknowledge that has already passed
       the synchronizer completes with valid read data.

After either reset ends, the port behind it accepts a transfer from the first
cycle in which it is out of reset: the ingress once ``ENABLE`` is written,
the register port about 5 ``cfg_clk`` cycles after the later reset ends.
