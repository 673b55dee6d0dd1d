Essence-BF interface
====================

Essence-BF takes one frequency channel per cycle from the filterbank, with eight antennas of 8-bit signed I and Q. Each antenna is weighted for eight beams, the eight antennas are summed per beam, and the upstream chip's partial beam is added. The 24-bit result goes to the downstream chip on the ring. The upstream partial beams wait in a ring buffer until the matching sample channel arrives. A 32-bit AXI4-Lite port loads the tracking registers that steer the beams.

The top is ``essence_bf``. It holds eight copies of the tile ``bf_tile``, one per antenna, in two rows of four columns (tile c and tile c+4 form column c).

Conventions
-----------

Edges are rising edges of ``clk`` unless an ``axi_clk`` edge is named. An input is *captured at edge t* when it is on the pins in the cycle that ends at edge t. An output *leaves at edge t* when the register that drives it changes at edge t, so it is on the pins in the cycle from edge t to edge t+1. Every ``axi_clk`` rising edge is also a ``clk`` rising edge.

Numbers are two's complement. Phases are fractions of a turn, 2^32 to the turn, and all phase arithmetic is modulo 2^32.

Ports of the top
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``smp_i``, ``smp_q``
     - in
     - 64, 64
     - clk
     - west
     - samples, antenna a in bits 8a+7..8a, signed
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - the sample pins carry a channel this cycle
   * - ``smp_frame_start``
     - in
     - 1
     - clk
     - west
     - this channel is the first of a frame (used only with ``smp_valid``)
   * - ``smp_channel``
     - in
     - 10
     - clk
     - west
     - channel index n, 0 to 1023
   * - ``ring_in_valid``
     - in
     - 1
     - clk
     - north
     - the ring input carries a channel this cycle
   * - ``ring_in_channel``
     - in
     - 10
     - clk
     - north
     - channel index m of the upstream partial beam
   * - ``ring_in_i``, ``ring_in_q``
     - in
     - 192, 192
     - clk
     - north
     - upstream partial beams, beam b in bits 24b+23..24b, signed
   * - ``ring_out_valid``
     - out
     - 1
     - clk
     - east
     - the ring output carries a channel this cycle
   * - ``ring_out_channel``
     - out
     - 10
     - clk
     - east
     - channel index, copied from ``smp_channel``
   * - ``ring_out_i``, ``ring_out_q``
     - out
     - 192, 192
     - clk
     - east
     - partial beams for the downstream chip, beam b in bits 24b+23..24b, signed
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 12, 3
     - axi_clk_out
     - south
     - write address (byte address), protection (ignored)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk_out
     - south
     - write address handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi_clk_out
     - south
     - write data, byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk_out
     - south
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk_out
     - south
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi_clk_out
     - south
     - write response handshake
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 12, 3
     - axi_clk_out
     - south
     - read address (byte address), protection (ignored)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk_out
     - south
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi_clk_out
     - south
     - read data, read response OKAY (00) or SLVERR (10)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk_out
     - south
     - read data handshake
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 709 ps
   * - ``axi_clk_out``
     - out
     - 1
     -
     - south
     - the AXI4-Lite clock, ``clk`` divided by two, for the master
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - south
     - AXI4-Lite reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - forces every clock gate on, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - south
     - scan chains, ``scan_out`` is 0 in the RTL

The AXI4-Lite pins stand at the west end of the south edge. In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Clocks
------

``clk`` has a period of 709 ps (1.41 GHz). Every register is on ``clk`` except the AXI4-Lite slave, which runs on ``axi_clk``. ``axi_clk`` is made by a clock gate on ``clk`` whose enable toggles every cycle. It rises at every second rising edge of ``clk`` and falls at the next falling edge, so it is high for a quarter of its 1,418 ps period. Only its rising edges are used.

``axi_clk_out`` is ``axi_clk`` driven out of the block. The AXI4-Lite master must run on ``axi_clk_out``, and the AXI4-Lite port timing counts from that pin. The divider's flop is loaded with 0 until the first core reset has been seen, and toggles for good from then on, through later resets of either domain included. When the divider and the reset synchronizer start clear (the synchronizer reading ``rst_n`` high), the first rising edge of ``axi_clk_out`` is the ``clk`` edge a+4, with a the first edge that samples the first ``rst_n`` low (see Resets). In every case it rises by a+5 and at every second edge after that. From an arbitrary power-up state the divider may already run before the reset and then keeps its own phase. Which ``clk`` edges are ``axi_clk`` edges is therefore seen only at ``axi_clk_out``, and the master takes the phase from that pin.

Transfers between ``axi_clk`` and ``clk`` registers are synchronous. There is no other clock.

Sample path
-----------

Overview
~~~~~~~~

A channel is captured from the sample pins at every edge at which ``smp_valid`` is 1. Channels can come at every edge, with no gap, and in any order of channel index. A cycle with ``smp_valid`` at 0 carries nothing, and its other sample pins are ignored.

The channel captured at edge t leaves on the ring output at edge t+9, for every beam. The latency is 10 cycles, counted from the cycle in which a channel is on the sample pins to the cycle in which it is on the ring output pins. The block takes one channel every cycle without stalling, which is 64 complex weights and 64 complex multiply-accumulates per cycle.

For every beam b of the ring output, with n the channel index:

* ``ring_out_valid`` = 1 and ``ring_out_channel`` = n.
* ``ring_out_i`` beam b = sat24(U_i(b) + sum over antennas a of P_i(a, b)), and ``ring_out_q`` alike with P_q and U_q.

P(a, b) is the product of antenna a for beam b (below), U(b) is the upstream term of the ring buffer (below), and sat24 limits to the range -2^23 to 2^23-1. The eight products alone never exceed 21 bits, so only the upstream term can saturate a result. A channel with a saturated result sets the status bit ``saturated`` (see Status).

When ``ring_out_valid`` is 0, ``ring_out_channel``, ``ring_out_i`` and ``ring_out_q`` are 0.

Tracking registers
~~~~~~~~~~~~~~~~~~

Every antenna a and beam b has four 32-bit tracking registers: start phase, start-phase rate, slope and slope rate. Each has a shadow copy, which the AXI4-Lite port writes and reads, a pending bit, and an active copy, which the weights use. There is also a 32-bit phase register and a flag, phase defined.

All tracking-register events are timed at the edge at which the sample pins are captured (the feeder edge). A register write *enters at edge t* when it is placed beside the channel captured at edge t (see the AXI4-Lite section). Tile c applies both c+1 edges later, so every antenna sees a write and a frame start in the same order as they entered.

The rules below are per antenna and beam. Right-hand sides use the values before the edge.

Write
   The bytes of the shadow register with their strobe set are replaced. If any strobe bit is set, the pending bit is set. A write with strobe 0000 changes nothing.

Valid frame start, ``apply_hold`` = 0
   ::

      start'       = pend_start       ? shadow_start       : start + start_rate
      start_rate'  = pend_start_rate  ? shadow_start_rate  : start_rate
      slope'       = pend_slope       ? shadow_slope       : slope + slope_rate
      slope_rate'  = pend_slope_rate  ? shadow_slope_rate  : slope_rate
      phase'       = start'

   Every pending bit clears. Note that a pending rate alone still advances start or slope by the old rate at this frame start.

Valid frame start, ``apply_hold`` = 1
   ``start' = start + start_rate`` and ``slope' = slope + slope_rate``. The rates and the pending bits are unchanged. ``phase' = start'``.

Valid channel without frame start
   ``phase' = phase + slope``. The active registers are unchanged.

Cycle with ``smp_valid`` = 0
   Nothing changes. ``smp_frame_start`` is ignored.

Write entering in a frame-start cycle
   The frame start uses the values before the edge. The write then lands in the shadow and sets its pending bit, which stays set, so the write is applied at the next valid frame start with ``apply_hold`` = 0.

``apply_hold`` is bit 1 of the control register. A channel carries the value that the control register holds before its capture edge, and every tile uses that value, so a change of ``apply_hold`` never splits one frame start between antennas.

The weight of a channel is taken from the phase register after that channel's update. The frame-start channel uses ``start'``, and the k-th valid channel after it uses ``start' + k*slope'``.

Phase defined is cleared by ``rst_n`` and set at the first valid frame start after it, held or not. Until then every product of that antenna is 0, so the ring output carries only the upstream term. The frame-start channel that sets the flag already has its real weight.

Sine-cosine and multiplier
~~~~~~~~~~~~~~~~~~~~~~~~~~

With p = phase[31:22], the weight of a channel is

* C = round(511 * cos(2*pi*p/1024))
* S = round(-511 * sin(2*pi*p/1024))

each 10 bits signed, rounded to nearest with halves away from zero. The hardware builds them from the table T[j] = round(511 * cos(2*pi*j/1024)) for j = 0 to 256 (T[0] = 511, T[256] = 0), with q = p[9:8] and i = p[7:0]:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[i]
     - T[256-i]
   * - 1
     - -T[256-i]
     - T[i]
   * - 2
     - -T[i]
     - -T[256-i]
   * - 3
     - T[256-i]
     - -T[i]

C = cos and S = -sin. This gives the same values as the formulas above.

The product of antenna a for beam b, with I and Q the antenna's samples, is exact:

* P_i = I*C - Q*S
* P_q = I*S + Q*C

Each fits 18 bits signed. Beams at or above the tile parameter ``BEAMS`` (8 by default) have zero products, so their ring output carries only the upstream term.

Ring buffer
-----------

Normal operation
~~~~~~~~~~~~~~~~

The ring buffer holds the upstream partial beams until the sample channel with the same index arrives. It has 256 addresses, and each holds one pair of channels: an even channel m and its odd partner m+1. Channel m is stored at address m[8:1] with tag m[9]. Every address has a written bit and a tag bit. All written bits are cleared by ``rst_n``.

The upstream stream must come in pairs, an even channel followed by its odd partner, as in the sample stream. A ring channel captured at edge u (with ``ring_in_valid`` = 1) is handled as follows:

* Even m is held in the even register. An even channel already held there is dropped and the sticky status bit unpaired is set.
* Odd m whose even partner (same m[9:1]) is held forms a pair with it. The pair is written at edge u+2, or at u+3 if a read has the port at u+2 (see One port, one address). The write sets the written bit of address m[8:1] and stores the tag m[9]. The even register is then empty.
* Odd m without its partner in the even register is dropped and unpaired is set. A different even channel held at that time stays held.

The unpaired event is registered at edge u+1 and sets the status bit at edge u+6. A stream that is not in pairs loses channels this way. For example, an odd channel before its even partner is dropped and the even channel then waits for an odd partner that does not come.

Every valid even sample channel n reads address n[8:1] at edge t+7, where t is its capture edge. The read clears the written bit of that address. It hits if, before edge t+7, the written bit is set and the tag equals n[9]. The read loads the pair register, which holds the last pair read.

* Even n uses its own half of the pair if the read hit. Otherwise its upstream term is 0 and the sticky status bit underrun is set.
* Odd n uses the pair register if the last valid even sample channel before it read address n[8:1] with tag n[9] and hit. Otherwise its upstream term is 0 and underrun is set. That even channel can be any number of cycles earlier.

The underrun event of a channel is registered at its output edge t+9 and sets the status bit at edge t+14. The upstream term U(b) is the beam-b field of ring channel n as received on ``ring_in_i`` and ``ring_in_q``.

``upstream_enable`` (bit 0 of the control register) gates the term. While it is 0, U is 0 for every channel and underrun is never set, but writes and reads of the ring buffer still run, so the buffer stays consistent when it is set again. The bit reaches the ring output through four registers, so a channel leaving at edge t+9 uses the value that the control register holds before edge t+5. The head of the ring runs with ``upstream_enable`` = 0.

Lead window
~~~~~~~~~~~

For continuous streams in pairs, let the lead L be the capture edge of sample channel c minus the capture edge of ring channel c. Every channel gets its upstream term when

   -3 <= L <= 508

A positive lead means that the ring input is ahead of the samples. The window follows from the edges of an even channel c, captured on the ring input at u and on the sample pins at t = u+L:

* The even channel is held at u+1, its odd partner is captured at u+1, the pair register of the write is loaded at u+2, and the SRAM write comes at u+3. With L even, the reads fall on the same edges as the writes, so every write waits one cycle and lands at u+4.
* The read of c comes at t+7, the pair register loads at t+8, and the output register adds the term at t+9.
* The read must come after the write. At L = -3 (odd) the write at u+3 precedes the read at u+4. At L = -2 (even) the write at u+4 precedes the read at u+5.
* The read must come no later than the first attempt of the write of channel c+512 to the same address, at u+515, because a read and a write at the same edge are resolved for the read. At L = 508 the read comes exactly at u+515.

One beyond each end every channel misses. At L = -4 every read comes before its pair is written, and at L = 509 every read comes after the pair of channel c+512 has replaced it. Each channel then gets a zero upstream term and sets underrun. The tag (channel bit 9) tells a pair from the one 512 channels away only when the channel index runs over 0 to 1023. With indices over 0 to 511 alone, a stream outside the window can add a pair of the wrong frame without setting underrun.

For streams with gaps the rule is per pair. The read of even channel n at edge t+7 hits if the pair's write edge (above) is earlier than t+7 and no other write or read of that address comes between them.

One port, one address
~~~~~~~~~~~~~~~~~~~~~

The SRAM port does one access per cycle.

* A read and a pair write at the same edge: the read takes the port and the write waits one cycle. This holds whatever the addresses. On one address, the read sees the address as it was before the write, and the write then sets the written bit again.
* A write that lands before the read edge of its address is seen by that read.
* A write waits at most one cycle. A write that has already waited one cycle takes the port at the next edge even if a read comes then, and that read is dropped. It does not clear the written bit, and it counts as a read that missed, for the even channel and for an odd channel after it (upstream term 0, underrun set).
* With sample streams in pairs, reads come at most every second cycle, so a waiting write never meets a second read and no read is dropped. Only even sample channels in consecutive cycles drop reads.
* Pairs complete at most every second cycle, so a pair is always written by the edge at which the next pair is ready, and no pair is lost in the wait.

Registers
---------

Address map
~~~~~~~~~~~

Addresses are byte addresses of ``s_axi_awaddr`` and ``s_axi_araddr``. Bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - address
     - register
     - notes
   * - 0x000 to 0x3FF
     - tracking
     - {antenna[2:0], beam[2:0], register[1:0], 2'b00}: 0 start phase, 1 start-phase rate, 2 slope, 3 slope rate
   * - 0x800
     - control
     - read and write
   * - 0x804
     - status
     - read, write 1 to clear
   * - all others
     - none
     - SLVERR, a write changes nothing, read data 0

The tracking address of antenna a, beam b and register r is 0x80*a + 0x10*b + 4*r. A tracking read returns the shadow copy. A tracking write or read with beam at or above ``BEAMS`` answers OKAY, writes nothing and reads 0 (this cannot happen with ``BEAMS`` = 8).

Tracking registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - access
     - reset
     - meaning
   * - start phase
     - 31:0
     - RW
     - 0
     - phase of the first channel of a frame
   * - start-phase rate
     - 31:0
     - RW
     - 0
     - added to the start phase at every frame start
   * - slope
     - 31:0
     - RW
     - 0
     - added to the phase at every later channel of the frame
   * - slope rate
     - 31:0
     - RW
     - 0
     - added to the slope at every frame start

The active copies, the pending bits and the phase register also reset to 0. They cannot be read.

Control, 0x800
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``upstream_enable``
     - RW
     - 0
     - add the upstream term from the ring buffer
   * - 1
     - ``apply_hold``
     - RW
     - 0
     - frame starts advance the active registers but leave pending writes waiting
   * - 2
     - ``saturation_mask``
     - RW
     - 0
     - saturation events do not set status bit 3 (see Status)
   * - 31:3
     -
     - RO
     - 0
     - read as 0

Status, 0x804
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - underrun
     - W1C
     - 0
     - a channel got a zero upstream term because its pair was missing
   * - 1
     - apply_waiting
     - RO
     - 0
     - a tracking write waits for a frame start
   * - 2
     - unpaired
     - W1C
     - 0
     - a ring input channel was dropped for want of its partner
   * - 3
     - saturated
     - W1C
     - 0
     - a valid channel left the ring output with a beam's I or Q sum clamped
   * - 31:4
     -
     - RO
     - 0
     - read as 0

Apply_waiting is set one edge after a tracking write with a nonzero strobe enters. It is cleared one edge after the capture edge of a valid frame start with ``apply_hold`` = 0, unless such a write enters at that capture edge.

While ``saturation_mask`` is 0, saturated is set by every valid channel that leaves on the ring output with at least one clamped sum. A sum is clamped when the value before sat24, upstream term included where ``upstream_enable`` adds it, lies above 2^23-1 or below -2^23. One beam's I or Q is enough. A sum of exactly 2^23-1 or -2^23 does not set the bit. The event of the channel captured at edge t is taken at its output edge t+9 and sets the bit at edge t+15, 6 edges after the output edge. A status read executed at edge t+15 returns the value before it, and the bit is set all the same. A beat with ``ring_out_valid`` = 0 never sets the bit, whatever the output stage holds on it. That includes idle beats after a clamped channel, on which the sums and the upstream term of that channel are still held. Every event counts, on either phase of ``axi_clk`` and on consecutive edges alike.

``saturation_mask`` acts where the event reaches the bit. An event that arrives while the mask register holds 1 does not set the bit, and it is dropped, not held, so clearing the mask later never sets the bit for it. The channel that leaves at edge O is therefore judged by the mask held before edge O+6. With the mask register changing at edge E, a channel that leaves at edge E-6 or earlier is judged by the old value, and one that leaves at E-5 or later by the new one. After a set at E the last channel whose clamp still sets the bit leaves at E-6, and after a clear at E the first channel whose clamp sets it again leaves at E-5. Setting or clearing the mask never changes the bit itself. A set bit stays set whatever the mask until it is cleared as below, and a clear at the edge at which a masked event arrives takes effect.

A sticky bit is cleared by writing 1 to it, and bits written 0 are left as they are. If an event reaches the bit at the same edge as the clear, it stays set. Note that underrun and unpaired reach the status register 5 edges after the event (see Ring buffer), and saturated 6 edges after the output edge, so an event shortly before a clear can set the bit again after it.

Control and status live in the core domain. They are reset by ``rst_n`` only. The channels that a core reset drops never leave, so they set no status bit (see Core reset).

Byte strobes
~~~~~~~~~~~~

Only bytes with their ``s_axi_wstrb`` bit set are written. The control and status fields are all in byte 0, so a write with ``s_axi_wstrb[0]`` = 0 leaves them unchanged. Every write answers OKAY whatever its strobes, except at an unmapped address.

AXI4-Lite slave
---------------

Transfers
~~~~~~~~~

The slave handles one transfer at a time. While it is idle and neither domain is in reset, it decides at each ``axi_clk`` edge:

* If ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1, it takes the write. ``s_axi_awready`` and ``s_axi_wready`` are then 1 together for one cycle, and the write is accepted at the next ``axi_clk`` edge.
* Otherwise, if ``s_axi_arvalid`` is 1, it takes the read. ``s_axi_arready`` is then 1 for one cycle, and the read is accepted at the next ``axi_clk`` edge.

So a write and a read presented in the same cycle are served write first, and a read of the written register returns the new value. A write address without its data, or data without an address, is not taken, and a read presented beside it is. The ready signals are 0 at all other times.

The core latches a transfer accepted at ``axi_clk`` edge A at the ``clk`` edge A+1 and executes it at A+2:

* A tracking write or read enters beside the channel captured at edge A+2. Tile c writes the shadow, or puts it on its reply, at A+3+c.
* A control or status write takes effect at edge A+2. A channel captured at A+3 or later carries the new ``apply_hold``, a channel leaving at A+7 or later uses the new ``upstream_enable``, and a channel leaving at A-3 or later is judged by the new ``saturation_mask`` (see Status).
* A control or status read returns the value held before edge A+2.

The response is held until its handshake. Its valid rises at edge A+4 for a write, for a read of control or status and for an unmapped address. A tracking read of column c (antenna mod 4) reaches the core at A+4+2c, and ``s_axi_rvalid`` rises at A+6+2c. The slave takes its next transfer only after the response handshake.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - tracking, control or status address
     - OKAY
     - as above
   * - unmapped address
     - SLVERR
     - write ignored, ``s_axi_rdata`` = 0
   * - ``rst_n`` overlaps the transfer (see Resets)
     - SLVERR
     - no write takes effect, ``s_axi_rdata`` = 0

While its valid is 0, each of ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` keeps the value of the last response loaded, which can be one that the AXI4-Lite reset dropped (see AXI4-Lite reset). That reset sets both responses to OKAY at edge α+2 and leaves ``s_axi_rdata`` as it is, so ``s_axi_rdata`` is unknown only until the first read response. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

Resets
------

Both resets are asynchronous at the pins and active low. Each enters a two-flop synchronizer on its own clock. Every register behind it then resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - tiles, feeder, register port, reduction, ring buffer written bits, even and pair registers, control, status
   * - ``s_axi_aresetn``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite slave only

Core reset
~~~~~~~~~~

Let a be the first edge that samples ``rst_n`` low and R the first edge that samples it high again (R >= a+8).

.. list-table::
   :header-rows: 1

   * - edges
     - held in reset
   * - a+4 to R+3
     - register port, control, status and the control pipeline beside the column adders
   * - a+5 to R+4
     - feeder, ring input, ring buffer state (written bits, held even channel, pair hit) and ring output registers, so channels captured at these edges are ignored
   * - a+6 to R+5
     - tiles

What is seen at the pins:

* Channels captured at a-5 or earlier leave normally. Channels captured from a-4 to R+4 never leave. ``ring_out_valid`` is 0 from the output edge a+5 on.
* The first sample channel and the first ring channel accepted are those captured at R+5. The sample one leaves at R+14.
* After the reset every tracking register, active copy and pending bit is 0, phase defined is clear, control and status are 0, and every address of the ring buffer is unwritten. Products stay 0 until the first valid frame start.
* ``axi_clk`` keeps running.

The AXI4-Lite slave sees the core reset through a register on ``axi_clk`` that samples the synchronizer's output. Let x be the first ``axi_clk`` edge at or after a+2. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 from x on, so no address handshake completes after x until the reset is over. The register port enters reset at a+4, after the last edge at which a handshake can complete, so no transfer is accepted while the logic behind the port is in reset. At x+2 a transfer that still waits for the core answers SLVERR with read data 0, and the slave returns to idle. After the reset the slave, when idle, decides again from the first ``axi_clk`` edge at or after R+4.

A transfer accepted at edge A, with ``rst_n`` alone, answers normally if the slave sees the core's acknowledge at x or earlier:

.. list-table::
   :header-rows: 1

   * - transfer
     - accepted at
     - outcome
   * - any write, a read of control, status or an unmapped address
     - A <= x-4
     - executed at A+2, normal response at A+4, the registers are then cleared by the reset
   * - any write, a read of control, status or an unmapped address
     - x-2 or x
     - SLVERR (read data 0) at x+2. A write accepted at x-2 is executed at x and then cleared by the reset. One accepted at x reaches the register port in reset and is dropped.
   * - tracking read of column c
     - A <= x-6-2c
     - normal response with the data at A+6+2c
   * - tracking read of column c
     - x-4-2c to x
     - SLVERR (read data 0) at x+2
   * - response already valid
     - any
     - held until its handshake, unchanged

AXI4-Lite reset
~~~~~~~~~~~~~~~

Let α be the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low and Ω the first that samples it high again, counted in ``axi_clk`` cycles (Ω >= α+4). The slave is held in reset at the ``axi_clk`` edges α+2 to Ω+2. As AXI requires, the master holds its valid signals at 0 while ``s_axi_aresetn`` is low, and the slave holds ``s_axi_bvalid`` and ``s_axi_rvalid`` at 0.

* From edge α+1 the ready signals, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0. A response handshake therefore completes at α+1 at the latest, and none completes after it until the reset is over, whatever ``s_axi_bready`` and ``s_axi_rready`` do.
* A response that the slave takes from the core at α+1 is loaded with its valid at 0, so ``s_axi_bresp``, or ``s_axi_rresp`` and ``s_axi_rdata``, take its values at α+1. Otherwise they keep the last response's values.
* From edge α+2 ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY, and ``s_axi_rdata`` keeps its value.
* A transfer accepted before the reset is still executed by the core, because the core sees the request at the first ``clk`` edge after acceptance. Its response is lost unless its handshake completed at α+1 or earlier.
* Tracking, control and status registers are unchanged. The ring output is unaffected.
* The slave can raise a ready at edge Ω+3 at the earliest, and accept at Ω+4.

At power-up ``axi_clk`` runs by ``clk`` edge a+5 of the first ``rst_n`` (see Clocks), and ``s_axi_aresetn`` must stay low until 4 of its edges have passed.

Both resets
~~~~~~~~~~~

Each reset does its own part as above, and the slave takes no transfer while either is in effect. A transfer in flight follows the core reset's table until α+1, the last edge at which its response handshake can complete, and from then on its response is lost. Every register ends at its reset value either way. After both resets every output port except ``s_axi_rdata`` has a known value. The ready and valid outputs are 0, the responses are OKAY, the ring output is 0, ``scan_out`` is 0 and ``axi_clk_out`` runs.

Tile ports
----------

The tile serves one antenna for all beams. Samples, control and the register bus enter on its west edge and leave registered on its east edge for the next tile of the row. Every port is on ``clk``. Edges are those of the tile's own outline, before the north row is mirrored.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top, active low, registered once more inside the tile
   * - ``lane_in_i``, ``lane_in_q``
     - in
     - 32, 32
     - west
     - four slots of 8-bit signed samples, slot 0 (bits 7:0) is this tile's antenna
   * - ``lane_in_valid``
     - in
     - 1
     - west
     - channel valid
   * - ``lane_in_frame_start``
     - in
     - 1
     - west
     - frame start
   * - ``lane_in_apply_hold``
     - in
     - 1
     - west
     - apply hold for this channel's frame start
   * - ``lane_in_reg_write``, ``lane_in_reg_read``
     - in
     - 1, 1
     - west
     - register bus strobes, one-cycle pulses
   * - ``lane_in_reg_select``
     - in
     - 4
     - west
     - one-hot column select, bit 0 selects this tile
   * - ``lane_in_reg_address``
     - in
     - 5
     - west
     - {beam[2:0], register[1:0]}
   * - ``lane_in_reg_write_data``
     - in
     - 32
     - west
     - write data
   * - ``lane_in_reg_write_strobe``
     - in
     - 4
     - west
     - byte strobes
   * - ``lane_out_*``
     - out
     - as in
     - east
     - registered copy of every ``lane_in_*`` field, with slots and select rotated: out slot k = in slot (k+1) mod 4, out select bit k = in select bit (k+1) mod 4
   * - ``read_in_valid``, ``read_in_data``
     - in
     - 1, 32
     - east
     - read reply from the tile to the east, 0 at the last column
   * - ``read_out_valid``, ``read_out_data``
     - out
     - 1, 32
     - west
     - registered, this tile's reply if it answers a read, else ``read_in_*``
   * - ``prod_i``, ``prod_q``
     - out
     - 144, 144
     - north
     - products, beam b in bits 18b+17..18b, signed, registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - scan chains, ``scan_out`` is 0 in the RTL
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - forces the tile's clock gates on

Timing at the tile's pins, with s the edge at which the tile registers a lane value:

* ``lane_out_*`` changes at s.
* The tracking rules above apply at s, with ``lane_in_valid``, ``lane_in_frame_start`` and ``lane_in_apply_hold`` in place of the sample pins and the control register.
* A write (``lane_in_reg_write`` with select bit 0) lands in the shadow at s. A read (``lane_in_reg_read`` with select bit 0) puts the shadow value on ``read_out_data`` with ``read_out_valid`` = 1 at s. A read and a write of the same register at the same edge return the value before the write. At any other edge ``read_out_*`` copies ``read_in_*``. Only one read is outstanding at a time. A read of a beam at or above ``BEAMS`` answers with data 0, and a write there changes nothing.
* The products of the channel registered at s change at s+3. They are not specified for a channel with ``lane_in_valid`` = 0.

The top drives tile 0 (antennas 0 to 3 in slots 0 to 3) and tile 4 (antennas 4 to 7) from the feeder, so tile c sees a channel c edges after tile 0, and tile c+4 c edges after tile 4. Column c's products of the channel captured at edge t change at t+c+4.

The tile registers its ``rst_n`` once, so its logic is reset at the edge after each edge that samples the pin low. One such edge is enough. It clears the shadow, active and pending registers, the phase register, phase defined, ``lane_out_valid``, ``lane_out_frame_start``, ``lane_out_apply_hold``, ``lane_out_reg_write``, ``lane_out_reg_read`` and ``read_out_valid``. Every clock gate's enable includes the reset, so gated registers clear too. Other lane fields and the sample and weight registers are not reset. The products of channels registered before a reset edge are not specified.

Scan and test
-------------

In shift mode ``test_mode`` is 1 and ``scan_en`` is 1, and ``clk`` runs at 5 ns. ``test_mode`` forces every clock gate on, the ``axi_clk`` gate included, so every scan flop shifts on ``clk``. The top has 16 chains, the tile 4. Top chain j runs through a segment of the top's own flops, then chain j mod 4 of tile j div 4 and the same chain of tile (j div 4)+4. The chains are stitched by the flow, so in the RTL ``scan_out`` is 0.

While ``scan_en`` is 1 the sticky status bits (underrun, unpaired and saturated) have no defined value. After scan the next ``rst_n`` defines them again.

Changes from release 1.6
------------------------

In release 1.6 the slave is held in reset from edge α+3, its readies are 0 from α+2 and its response valids from α+3, so a response handshake can complete at α+2, and the responses become OKAY at α+3. Everything else is as in release 1.6.

Changes from release 1.5
------------------------

This interface describes the design with the change of *Essence-BF change request: saturation mask* and the AXI4-Lite reset timing above, both made in the metal and via layers on the release 1.5 layout. Besides the AXI4-Lite reset timing, it differs from release 1.5 in control bit 2 alone. In release 1.5 that bit reads 0 and writing it has no effect, the read-as-0 field of the control register is bits 31:2, and every clamped channel sets ``saturated``. Everything else, the event delay of ``saturated`` included, is as in release 1.5.

Changes from release 1.4
------------------------

Release 1.5 carries the change of *Essence-BF change request: saturation status*, made as an ECO on the release 1.4 layout. It differs from release 1.4 in status bit 3 alone. In release 1.4 that bit reads 0 and nothing sets it, and the read-as-0 field of the status register is bits 31:3. The ports, the ring output's data, channel and valid, the latency, the other registers and bits and their timing, and the behaviour in reset and in scan are those of release 1.4.
