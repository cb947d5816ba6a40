Corydon-NLE interface
=====================

This document specifies what you see at the ports and registers of
``corydon_nle``, including the outcome wherever two requests meet on one
address or resource. All signals are active high except the resets.
Everything is given at four lanes (LANES = 4, E = 64 entries a lane,
P = 128 cycles a period). Cycle counts on ``clk`` are exact. Cycle counts on
``cfg_clk`` include the synchronizers between the two clocks, so they are
given as ranges. They were measured in RTL simulation with ``clk`` at 889 ps
and ``cfg_clk`` at 5.0 ns, at 25 phases spread over a ``cfg_clk`` period.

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
     - core reset
   * - ``cfg_clk``
     - 1
     - in
     -
     - south
     - configuration clock, 5.0 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - south
     - configuration reset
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
     - one-cycle pulse when a burst's record is ready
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
     - scan chain outputs, tied low in the RTL until the flow stitches the
       chains

Ingress
-------

The slicer presents one beat in each ``clk`` cycle in which ``ing_valid`` is
high. The ingress has no ready signal. Symbol s of a beat (0 oldest) has its
decision in ``ing_data[8s+7:8s]`` and its error in
``ing_data[32s+63:32s+32]``.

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

Each decision component is {sign, magnitude}, where sign 1 is negative and
magnitude 1 means 3. Each error word holds XI, XQ, YI and YQ as 8-bit two's
complement, in that order from bit 0.

Capture is armed (``STATUS.ARMED`` = 1) while ``CTRL.ENABLE`` is 1 and the
engine is idle. A beat is captured when it is presented in a cycle in which
capture is armed. The first beat captured is beat 0 of a burst. The burst ends
with the beat that has ``ing_last`` set, or with the beat whose index from 0
equals ``BURST.LENGTH``, whichever comes first, and has N = 4·B symbols for
B beats. A burst therefore has at most ``LENGTH`` + 1 beats, and the reset
value 255 gives the 256 beats of releases 1.0 and 1.1, which have no
``BURST`` register and always end at the 256th beat.

Beat 0 is compared with ``BURST`` itself. The ingress copies ``LENGTH`` when
it takes beat 0 and compares every later beat of the burst with that copy,
so one value of ``LENGTH`` holds for the whole burst (release 1.2). Capture closes with that beat, so the next beat
is dropped even when it follows in the next cycle. The engine then runs, and
capture is armed again in the cycle after ``done``. Every beat that is
presented while capture is not armed is dropped and counted in ``DROPPED``.
``ing_last`` is ignored in a cycle in which ``ing_valid`` is low.

Result link
-----------

When a burst is complete, a record of three 64-bit beats is offered on
``res_valid`` and ``res_data``. A beat is transferred in a cycle in which both
``res_valid`` and ``res_ready`` are high. While a beat waits, ``res_valid`` and
``res_data`` hold, except that a waiting beat 0 is replaced when the next
record is ready (see `Result link and the next burst`_). While ``res_valid``
is low, ``res_data`` is 0 after ``rst_n`` and otherwise holds the last beat
sent.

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
     - [10:0] symbol count N, [16] an estimate was clamped in this burst,
       [17] an accumulator was clamped in this burst, [18] copy of
       ``STATUS.WINDOW_CONFLICT``, [19] copy of ``STATUS.RESULT_OVERRUN``
   * - 1
     - [39:0] estimate power
   * - 2
     - [39:0] residual power

Unused payload bits are 0. Bits 18 and 19 copy the status flags as they stand
in the cycle before ``done``, also for a held record. Bit 19 includes the
overrun that the record itself causes. Both flags are sticky, so later records
carry them too until you clear them in ``STATUS``. A record whose beat 0 has been transferred is always
completed, except by ``rst_n``.

``done`` is high for one cycle when the burst's record enters the result
buffer, which is the cycle in which its beat 0 is first offered. By then every
accumulator of the burst has been written back, and ``LAST_BURST``, the power
registers and ``STATUS[5:4]`` hold the burst's values. The latency from the
first beat of a burst to ``done``, counted from the cycle in which beat 0 is
presented to the cycle in which ``done`` is high, is B + (N + 1)·P + 72 cycles
when the link is free, which is 131,528 cycles for a full burst of 1,024
symbols. With gaps between beats, ``done`` follows the cycle of the last beat
by (N + 1)·P + 73 cycles.

Register port
-------------

You set ``reg_req`` together with ``reg_we``, ``reg_addr`` and ``reg_wdata``,
and hold all four until ``reg_ack`` is high for one cycle. ``reg_rdata`` is
valid in that cycle and holds its value until the next acknowledge. A write
is acknowledged with ``reg_rdata`` at 0. ``reg_req`` that is still high in the
cycle after ``reg_ack`` is a new request, so you either drop it or present the
next access in that cycle.

The table gives the ``cfg_clk`` edge at which ``reg_ack`` rises, counting the
edge that first samples ``reg_req`` as the first.

.. list-table::
   :header-rows: 1

   * - Access
     - ``reg_ack`` rises at edge
   * - register read or write
     - 4th or 5th
   * - ``COEF`` or ``ACC`` write
     - 4th or 5th
   * - ``COEF`` or ``ACC`` read, ``SCHED`` read or write, served
     - 5th
   * - ``COEF``, ``ACC`` or ``SCHED`` access refused while ``BUSY``
     - 4th or 5th
   * - accesses in a row, each raised in the cycle after the previous
       ``reg_ack``
     - one access every 6 to 7 cycles

A request raised two or more cycles after the previous ``reg_ack`` is timed
as a single access.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An unmapped address reads 0 and ignores
writes, and is acknowledged like any other. Bits of ``reg_wdata`` that no
field uses are ignored and read 0.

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
     - 0x4E4C0204
     - [31:16] 0x4E4C, [15:8] version, [7:0] LANES. The version is 2 in
       release 1.2 and 1 in releases 1.0 and 1.1 (0x4E4C0104)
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
       (W1C), [4] an estimate was clamped in the last burst, [5] an
       accumulator was clamped in the last burst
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
   * - 0x0009
     - ``BURST``
     - RW
     - 0x000000FF
     - [7:0] LENGTH, the index of the last beat of a burst that has no
       ``ing_last`` before it. Other bits read 0. Release 1.2 only; in
       releases 1.0 and 1.1 the address is unmapped
   * - 0x1000 + 2t + p
     - ``COEF``
     - RW window
     - none
     - [9:0] C_re, [25:16] C_im, each read back sign-extended to 16 bits
   * - 0x2000 + 4t + 2p + c
     - ``ACC``
     - RW window
     - none
     - [21:0] A_re (c = 0) or A_im (c = 1), read back sign-extended to 32 bits
   * - 0x3000 + t
     - ``SCHED``
     - RW window
     - none
     - [6:0] m, [14:8] n, each 7-bit two's complement. Other bits read 0

In the windows t is the term (0 to 255) and p the polarization (0 for X, 1 for
Y). ``ENABLE`` arms the ingress whenever the engine is idle, so bursts are
taken one after another for as long as it is set. ``ACCUMULATE`` is sampled
when the engine starts. A ``BURST`` write changes the register at once, and
the outcome for bursts in flight is given in the tables below. ``BUSY`` is 1 from the third cycle after the last beat
of a burst up to the cycle before ``done``, and that includes any wait for the
result link. ``ARMED`` is 1 while a beat presented at the pins would be
captured.

The window memories are not reset and power up with random contents. You
must write every ``COEF`` and ``SCHED`` word before the first burst. The first
burst with ``ACCUMULATE`` at 0 overwrites every ``ACC`` word. A ``COEF`` write
changes both halves of the coefficient and an ``ACC`` write changes one
component, and neither disturbs the rest of the macro word.

Memory layout
~~~~~~~~~~~~~

Term t is entry i = t mod 64 of lane l = t div 64. The lane's accumulator
macro holds at address 64·p + i the word {A_im, A_re, C_im, C_re}, with
fields of 22, 22, 10 and 10 bits from the top. Schedule macro s holds in word
i the pairs of lanes 2s (bits [13:0]) and 2s+1 (bits [27:14]), each as
{n, m}. A ``SCHED`` write reads the word and writes it back with the other
lane's pair unchanged, because the macro has no write mask.

Where requests meet
-------------------

The engine and the memory windows share the ports of the accumulator and
schedule macros. The capture and the engine share the one port of each burst
buffer, but capture runs only while the engine is idle, so the two never
meet. The register port crosses into the core, where accesses are served one
at a time. The tables below give the outcome of each meeting. Where the
outcome depends on the order of two asynchronous events, both outcomes are
listed and either one is correct.

Register access while the engine runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access is served while ``BUSY`` is 1. Only the windows refuse.

.. list-table::
   :header-rows: 1

   * - Address
     - Read while ``BUSY``
     - Write while ``BUSY``
   * - ``ID``, unmapped
     - the fixed value, or 0
     - ignored, no flag
   * - ``BURST``
     - the current value
     - takes effect in the register at once and applies from the next
       burst
   * - ``CTRL``
     - the current value
     - takes effect at once. ``ACCUMULATE`` applies from the next burst.
       Clearing ``ENABLE`` stops the re-arm after ``done``, not the running
       burst
   * - ``STATUS``
     - ``ARMED`` 0, ``BUSY`` 1, flags as they stand, [5:4] of the previous
       burst
     - W1C bits clear at once
   * - ``DROPPED``
     - the count, which grows with every beat of a burst that arrives now
     - clears the count
   * - ``LAST_BURST``, power registers
     - the previous burst's values, until the cycle of ``done``
     - ignored
   * - ``COEF``, ``ACC``, ``SCHED``
     - acknowledged with 0, ``WINDOW_CONFLICT`` set
     - acknowledged without effect, ``WINDOW_CONFLICT`` set

Memory windows and the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window access is judged in the core cycle in which the core takes it from
the register port. It is served if the engine is idle in that cycle and
refused if ``BUSY`` is 1.

.. list-table::
   :header-rows: 1

   * - Window access taken by the core
     - Outcome
   * - while the engine is idle, also during capture
     - served
   * - before ``BUSY`` rises, still in progress when capture ends
     - completed first, then the engine starts. A ``CTRL`` or other register
       access in progress delays the engine start in the same way, by at
       most 5 cycles
   * - after ``BUSY`` has risen
     - refused as in the table above
   * - raised by you near the end of capture
     - served or refused, never in part. ``WINDOW_CONFLICT`` and the value
       read back tell you which
   * - ``ACC`` read after ``done``
     - the burst's final value

Result link and the next burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture and the engine run whatever ``res_ready`` does. The state of the link
matters only when the next record is ready. The link is judged in the cycle
before ``done`` would pulse.

.. list-table::
   :header-rows: 1

   * - Link when the next record is ready
     - Outcome
   * - idle
     - the record is offered at once and ``done`` pulses
   * - beat 0 of the previous record waiting, ``res_ready`` low in that cycle
     - the new record replaces it. The new beat 0 carries bit 19 set,
       ``STATUS.RESULT_OVERRUN`` is set and ``done`` pulses. The lost record's
       sequence number does not appear on the link, and ``LAST_BURST`` and the
       power registers hold the new burst
   * - beat 0, 1 or 2 transferred in that cycle, or beat 1 or 2 waiting
     - the engine holds the new record and stays ``BUSY`` until the last beat
       of the previous record is transferred. The new record then follows
       with ``done`` in the second cycle after the last beat of the previous
       record is transferred. Beats that arrive meanwhile are dropped and
       counted

Arming and bursts in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ENABLE`` written to 1 while the engine is idle
     - capture is armed by the cycle in which ``reg_ack`` of that write is
       high
   * - ``ENABLE`` set while beats of a burst are already arriving
     - the first beat presented while armed becomes beat 0 of a burst of its
       own, which ends at ``ing_last`` or at beat ``LENGTH``. The earlier beats
       are dropped and counted
   * - ``ENABLE`` set while the engine is busy
     - capture is armed in the cycle after ``done``
   * - ``ENABLE`` cleared during capture
     - the partial burst is abandoned without a record or ``done``. Later
       beats are dropped and counted, and the next burst starts at beat 0
       once ``ENABLE`` is set again
   * - ``ENABLE`` cleared after the beat that ends a burst, also before
       ``BUSY`` rises, or while the engine runs
     - the burst completes and sends its record, and capture is not armed
       again
   * - a burst that arrives while the engine runs
     - every beat is dropped and counted
   * - the beat after the one that ends a burst
     - dropped and counted, also when it follows in the next cycle
   * - a beat with ``ing_last`` after 256 beats
     - the burst already ended at beat 256, so the beat is dropped and
       counted

Burst length and capture (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core performs a ``BURST`` write at one ``clk`` edge, and the register
holds the new value from that edge. The capture registers at the pins take
beat 0 at an edge too. Beat 0 is judged with the register's value after
that edge, and the copy for the later beats is loaded at the next edge. A
write that the core performs at the edge that takes beat 0, or earlier,
therefore applies to the whole burst, and a write performed at any later
edge applies from the next burst. Because ``reg_req`` is asynchronous to
``clk``, a write raised near beat 0 can fall on either side, and both
outcomes are correct. A burst never mixes two values.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``LENGTH`` = L, no ``ing_last``
     - the burst ends with beat L and has L + 1 beats (1 to 256)
   * - ``ing_last`` on beat L
     - the burst ends with beat L, as without ``ing_last``
   * - ``ing_last`` on a beat before beat L
     - the burst ends with that beat
   * - ``LENGTH`` = 255
     - the burst ends with beat 255 or at ``ing_last``, exactly as in
       release 1.0
   * - ``BURST`` written while idle, before any beat, with no further
       register access
     - the next burst ends by the new value. Nothing but the write is
       needed
   * - ``BURST`` written during capture, after beat 0
     - the running burst keeps the value it took at beat 0. The new value
       applies from the next burst
   * - ``BURST`` write performed at the edge that takes beat 0 at the pins,
       or at the next edge
     - the first applies to this burst and the second from the next
       burst. Either way every beat of the burst is judged by one value
   * - ``BURST`` written while ``BUSY``, or in the cycle of ``done``
     - applies from the next burst, whose beat 0 can come no earlier than
       the cycle after ``done``
   * - ``LENGTH`` changed between bursts that follow each other
     - each burst ends by the value that the register holds when its beat 0
       is taken, also when the previous burst ended one cycle earlier
   * - read of ``BURST`` during capture
     - the register, not the copy of the running burst

Register requests in a row
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - next request raised in the cycle after ``reg_ack``
     - taken once the previous acknowledge has cleared through the
       synchronizers, then served after the previous one. Accesses never
       overlap and are performed in the order you raise them
   * - read after a write to the same address
     - returns the written value
   * - write to ``DROPPED`` while beats are dropped
     - the count is cleared in the cycle after the core performs the write.
       A beat dropped in that cycle is not counted, and later ones are
   * - read of ``DROPPED`` and a later write to clear it
     - beats dropped between the two are lost from the count
   * - write of 1 to ``RESULT_OVERRUN`` in the cycle a replaced record sets it
     - the bit stays set
   * - write of 1 to ``WINDOW_CONFLICT``
     - clears it. Only a window access sets it, so a clear and a set never
       meet
   * - reads of ``LAST_BURST`` and the power registers that straddle a
       ``done``
     - can mix two bursts. Read ``LAST_BURST`` before and after the power
       registers, and read again if its sequence number changed
   * - ``CTRL`` write taken by the core before ``BUSY`` rises
     - applies to the burst just captured, because the engine start waits for
       the access to finish. A write taken later applies from the next burst

Resets
------

Each reset is asynchronous and passes a two-flop synchronizer in its own
domain. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_n``
     - ``cfg_rst_n``
   * - ``CTRL``, ``STATUS``, ``DROPPED``, ``LAST_BURST``, power registers,
       sequence number
     - cleared
     - kept
   * - ``BURST`` and the ingress copy of ``LENGTH`` (release 1.2)
     - set to 255
     - kept
   * - capture, engine, result buffer, ``res_valid``, ``done``, ``res_data``
     - stopped and cleared, ``res_data`` to 0
     - not affected
   * - window memories, burst buffers, history file
     - kept. A burst that was running leaves its ``ACC`` words partly
       updated. A burst whose record is held or sent has written back every
       ``ACC`` word
     - kept
   * - core side of the register crossing
     - cleared
     - not affected
   * - configuration side of the register crossing, ``reg_ack``
     - not reset, but a request in flight is dropped and taken again
     - cleared
   * - ``reg_rdata``
     - kept
     - kept

.. list-table::
   :header-rows: 1

   * - Interface
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Ingress
     - a burst in capture is abandoned. Beats presented during the reset are
       neither captured nor counted. After it, ``ENABLE`` is 0, so beats are
       dropped and counted until you set it, and ``LENGTH`` is 255. Beats
       are taken from the cycle after the second ``clk`` edge that samples
       ``rst_n`` high
     - not affected. A burst in capture ends by the value it took at beat 0,
       and ``BURST`` keeps its value
   * - Result link
     - ``res_valid`` and ``done`` are low from the third ``clk`` edge after
       ``rst_n`` falls, and a record in flight is lost. The next record
       starts at beat 0 with sequence number 0
     - not affected
   * - Register port, access in flight
     - if its acknowledge has already reached the configuration side, it
       completes with valid read data. Otherwise the configuration side
       drops the request without ``reg_ack`` and, because you still hold
       ``reg_req``, takes it again once the core is out of reset. You get
       exactly one ``reg_ack``. A write can be performed twice, with the result
       of the later performance
     - abandoned without ``reg_ack``. If the core has already started it, it
       is performed and its effect stays. A request that is high when
       ``cfg_rst_n`` ends is a new access
   * - Register port, new request
     - waits without ``reg_ack`` until the core is out of reset
     - not taken during the reset
   * - Engine
     - stopped
     - runs on, and its record and ``done`` are sent as usual

Each reset must be held low for at least 20 ns (four ``cfg_clk`` periods),
with both clocks running. That covers its own synchronizer, the other side's
synchronizer of its active flag, the clearing of a request on the
configuration side and its return through the core's synchronizer, and one
edge through every clock gate. A shorter ``rst_n`` can pass unseen by the
configuration side and leave an access in flight unanswered. The resets can
be applied alone or together, in any order. At power-up you assert both
together. A request flip-flop that powers up at 1 is never served, because the
core serves a request only after it has seen the request low.

After a reset of 20 ns, a register read that you raise in the first
``cfg_clk`` cycle after the later reset ends is acknowledged at the 5th to
7th edge. The ingress captures once you have set ``ENABLE``.

Coverage by the testbench
-------------------------

Each case above is derived from the RTL. The table names the run of
``tb/corydon_nle_tb.sv`` (selected by ``+test=NAME``) that checks it.

.. list-table::
   :header-rows: 1

   * - Case
     - Bench test
   * - window access while the engine runs, burst arriving then
     - ``conflicts``
   * - ``CTRL`` written while the engine runs
     - ``conflicts``
   * - window access during capture
     - ``conflicts``
   * - window write against the end of capture, both outcomes
     - ``conflicts``
   * - ``DROPPED`` cleared while beats are dropped
     - ``conflicts``, to within 3 beats
   * - ``RESULT_OVERRUN`` cleared before and after a replaced record
     - ``conflicts``. The same-cycle case is not checked
   * - link stalled at each beat, record replaced, record held
     - ``link``
   * - ``rst_n`` in each ``cfg_clk`` cycle of a read and a write
     - ``handshake``
   * - ``cfg_rst_n`` alone and with ``rst_n`` in each cycle of an access
     - ``handshake``
   * - each reset alone during capture, run and record, access in the first
       cycle after
     - ``resets``
   * - both resets at minimum length from a random state, request raised
       inside the reset
     - ``resets``
   * - back-to-back register accesses
     - ``handshake``
   * - latency B + (N + 1)·P + 72 cycles
     - every run with a burst, to within 16 cycles
   * - ``symbol_cycles`` of 128
     - ``workload``
   * - bursts of 1, 2, 3, 64, 255 and 256 beats by ``LENGTH``, ``ing_last``
       on and before the limit beat, ``LENGTH`` 0, 15 and 0 in successive
       bursts, 255 against release 1.0, back-to-back bursts of different
       lengths (release 1.2)
     - ``burst_length``
   * - ``BURST`` written while idle with no later register access, and in
       each phase (idle, capture, near beat 0, ``BUSY``, the cycle of
       ``done``) (release 1.2)
     - ``burst_writes``
   * - each reset alone and both together in mid-burst with ``LENGTH`` set,
       ``BURST`` accessed in the first cycle after each reset (release 1.2)
     - ``burst_resets``
   * - ``ENABLE`` set or cleared while beats arrive
     - not checked
   * - register port access time in ``cfg_clk`` cycles
     - not checked (the bench waits up to 200 cycles)
