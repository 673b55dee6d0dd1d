Essence-BF integration notes
============================

The station chip carries four Essence-BF blocks chained along the on-die segment of the beamforming ring. Each block takes the filterbank's channels for its eight antennas, adds its beams to the partial beams arriving on its ring input and passes them on. These notes cover what the chip around the block must provide. Port and register behaviour is specified in *Essence-BF interface*.

Pin edges
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``smp_i``, ``smp_q``, ``smp_valid``, ``smp_frame_start``, ``smp_channel``
   * - north
     - ``ring_in_valid``, ``ring_in_channel``, ``ring_in_i``, ``ring_in_q``
   * - east
     - ``ring_out_valid``, ``ring_out_channel``, ``ring_out_i``, ``ring_out_q``
   * - south, west end
     - ``s_axi_*``
   * - south
     - ``clk``, ``axi_clk_out``, ``rst_n``, ``s_axi_aresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The block is 288.252 x 204.390 um (1.41:1) with the long edges north and south (top floorplan report, commit baae8ab). A block's ring output on its east edge faces the next block's ring input on its north edge, so the ring between blocks turns one corner. The filterbank should stand west of the block, since the sample inputs have the tightest budget after the ring output.

Clocks
------

``clk`` is the core clock at 709 ps. The block divides it by two for its AXI4-Lite slave and drives that clock out on ``axi_clk_out``. There is no other clock and no asynchronous crossing.

The AXI4-Lite master must run on ``axi_clk_out``, not on a divider of its own. A master that divides ``clk`` itself can sit on the other phase, and then it misses every AXI4-Lite port. ``axi_clk_out`` is high for a quarter of its period, so only its rising edges may be used.

The AXI4-Lite budgets count from the ``axi_clk_out`` pin, 710 ps in and 710 ps out of the 1,418 ps period:

* The master's outputs, launched at a rising edge of ``axi_clk_out``, must reach our pins within 710 ps and must not change before that edge at our pins.
* Our outputs reach the pins within 708 ps of the edge, which leaves 710 ps for the wire and the master's setup. They never change before the edge at the pin.

The master holds its valid signals low while ``s_axi_aresetn`` is low, as AXI requires.

Ring
----

Lead
~~~~

Each block needs the upstream partial beam of a channel a little before or well before its own samples of that channel. The lead window is stated in *Essence-BF interface*, section Ring buffer: the capture of sample channel c may come from 3 cycles before to 508 cycles after the capture of ring channel c.

A block drives channel c on its ring output in the cycle ending 10 edges after it captured the samples of c. With r register stages on the ring between two blocks, the next block captures ring channel c at t + 10 + r, where t is the first block's sample capture edge. The window then requires the next block's samples of channel c to come 7 + r to 518 + r cycles after the first block's. The chip's sample distribution must delay each block's samples by such a step behind the previous block's. A step of 7 + r plus a few cycles keeps the ring buffer nearly empty.

Both streams must come in pairs, an even channel followed directly by its odd partner. The ring output of a block is in pairs if its sample input is.

Head of the ring
~~~~~~~~~~~~~~~~

The first block of the ring has no upstream partial beam. It runs with ``upstream_enable`` = 0, which is the reset value. Its ring input can be tied to 0. With ``upstream_enable`` = 0 the upstream term is 0 and underrun is never set.

Every other block sets ``upstream_enable`` = 1 once its upstream block is running and its samples keep the lead above.

Steering updates
~~~~~~~~~~~~~~~~

A steering update that spans several antennas must reach all of them at one frame start. We set ``apply_hold`` = 1, write the tracking registers, and clear ``apply_hold``. The writes are applied together at the next frame start, and apply_waiting in the status register shows when that has happened. A single register can be written without the hold, and it is applied at the next frame start.

Status
~~~~~~

Underrun and unpaired are sticky and are cleared by writing 1. Underrun reports a channel that went out without its upstream term, which means that the lead left the window or the upstream stream stalled. Unpaired reports a ring input channel dropped for want of its partner.

Reset sequencing
----------------

* At power-up, hold both ``rst_n`` and ``s_axi_aresetn`` low. ``axi_clk_out`` starts at the latest 5 ``clk`` cycles into the first ``rst_n`` (*Essence-BF interface*, section Clocks).
* Keep ``rst_n`` low for at least 8 ``clk`` cycles, and ``s_axi_aresetn`` low for at least 4 rising edges of ``axi_clk_out`` after it has started.
* Release them in either order. The slave takes no transfer until both resets are over.
* After ``rst_n`` the block drops every channel for a few cycles, the control and status registers and all tracking registers are 0, and the products stay 0 until the first valid frame start. Load the tracking registers and then set ``upstream_enable``.
* ``s_axi_aresetn`` alone resets only the slave. The ring keeps running with its registers as they were, and a transfer already accepted still takes effect, though its response is lost.
* ``rst_n`` alone keeps ``axi_clk_out`` running. A transfer that it overlaps answers SLVERR unless it completed first.

Both resets are synchronized inside the block, so they can be driven from any clock or none.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - notes
   * - functional
     - 0
     - 0
     - 709 ps
     - ``scan_in`` held at 0
   * - shift
     - 1
     - 1
     - 5 ns
     - 16 chains from ``scan_in[j]`` to ``scan_out[j]``
   * - capture
     - 1
     - 0
     - 5 ns
     - one or more clock pulses between shifts

``test_mode`` forces every clock gate on, the ``axi_clk`` divider's gate included, so ``axi_clk_out`` follows ``clk`` in test. Each chain runs through part of the top and one chain in each of two tiles of a column. The layout stage that stitches the chains reports their lengths.
