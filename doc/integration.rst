Essence-BF integration notes
============================

The station chip carries four Essence-BF blocks chained along the on-die segment of the beamforming ring. Each block takes the filterbank's channels for its eight antennas, adds its beams to the partial beams arriving on its ring input and passes them on. These notes give what the chip around the block must provide and what the hand-off holds. Port and register behaviour is specified in *Essence-BF interface*, and the block's structure and budgets in *Essence-BF plan*.

These notes describe the metal-only design of release 1.7: release 1.5, which is release 1.4 with the status bit ``saturated`` and spare cells, with the control bit ``saturation_mask`` and the AXI4-Lite reset timing made from spare cells in the metal and via layers of its top. Figures taken from the views (pins, abstract, insertion delays, clock arrivals, constraints) come from the hand-off that ``make metal-eco-handoff`` builds from the metal-only top and release 1.5's tile in ``build/metal_eco/handoff``, and its read-back compares every one of them with the views. Its reports stand in the hand-off's ``reports`` folder. Release 1.7 ships the hand-off built on its release run's build with these notes (*Essence-BF release 1.7*). The pins, the abstract and the port budgets are release 1.4's.

Block
-----

The block is the hard macro ``essence_bf``, 285.768 x 204.120 um, with the long edges north and south. A block's ring output on its east edge faces the next block's ring input on its north edge, so the ring between blocks turns one corner. The filterbank should stand west of the block, since the sample inputs have the tightest budget after the ring output.

Pins
~~~~

Every signal pin is a small rectangle that touches the block's edge. The span is the range of pin centres along the edge, from the west end of the south and north edges and from the south end of the west and east edges.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - span (um)
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``smp_frame_start``, ``smp_channel``
     - west
     - M4
     - 55.932 to 148.188
   * - ``ring_in_i``, ``ring_in_q``, ``ring_in_channel``, ``ring_in_valid``
     - north
     - M5, M7
     - 231.996 to 284.220
   * - ``ring_out_i``, ``ring_out_q``, ``ring_out_channel``, ``ring_out_valid``
     - east
     - M4, M6
     - 85.584 to 118.544
   * - ``axi_clk_out``, ``clk``, ``rst_n``
     - south
     - M5
     - 1.020 to 1.404
   * - ``s_axi_*``
     - south
     - M5
     - 1.596 to 23.436
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south
     - M5
     - 23.628 to 30.012

The ring buses alternate their bits between the two layers.

Abstract
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline (um)
     - 285.768 x 204.120
   * - obstructed layers
     - M1, M2, M3, M4, M5, M6, M7, M8, M9

Each obstruction covers the whole outline, so the chip routes no wire across the block on M1 to M9. The abstract also obstructs the threshold-voltage implant layers, which carry no wires.

Power
-----

The supply pins are straps on M9 that run the height of the block, from y = 1.071 to 203.049 um.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
   * - ``VDD``
     - M9
     - 13
     - 1.600
   * - ``VSS``
     - M9
     - 13
     - 1.600

Straps of one net stand 21.6 um apart, and each ``VSS`` strap stands 2.6 um west of a ``VDD`` strap. The chip connects them from above, through V9 to its pad layer, over the whole height of each strap. M9 is fully obstructed, so no chip strap on M9 can cross the block.

The static drop inside the block, from its M9 straps to the cells, is budgeted at 3% of the supply, 1.0% in each tile and 2.0% in the top (*Essence-BF plan*, section Budgets). The chip's own drop up to the straps must come on top of that. Sign-off measures the block's share with every strap held at the supply, at the power of the workload's stream below, with each SRAM taken at its Liberty power plus 3.5 mW. The SRAM power is an estimate (see SRAM model).

.. list-table::
   :header-rows: 1

   * - net
     - top's worst drop
     - where
     - tile's own drop
     - stacked at a tile's pins
   * - ``VDD``
     - 1.56% (10.9 mV)
     - the band's south rows above the south SRAMs
     - 0.66%
     - 1.06% (``u_tile_1``)
   * - ``VSS``
     - 1.46% (10.2 mV)
     - the band's east end, by the ring output
     - 0.66%
     - 1.00% (``u_tile_5`` and ``u_tile_6``)

These figures come from the sign-off runs of the metal-only design in release 1.7 (the README, section Targets and results), and equal release 1.5's. Release 1.4's top dropped 1.45% on ``VSS``, in the mid channel at the east end of column 3; the rest is unchanged.

Power at full rate
~~~~~~~~~~~~~~~~~~

The specification allows a channel on every cycle, and the filterbank may deliver one, so the block is judged at that rate. Sign-off takes its activity over the workload's stream of channels: 1,536 cycles from the edge that loads the first valid ring output to the end of the last, in which a valid sample arrives on 99.3% of the beats (*Essence-BF plan*, section Power). Over that stream the block draws 205.58 mW at the typical corner (about 294 mA from 0.70 V): eight tiles at 15.89 mW each from the tile's own run, six SRAMs at 45.44 mW in all, and the top's own cells at 33.04 mW. Release 1.5's ECO cells added 0.11 mW to release 1.4's 205.46 mW, and the 14 spare cells that make the mask and the AXI4-Lite reset timing draw 0.002 mW. The other spare cells, tied and unclocked, draw under 1 uW. A chip power budget should take this figure. Over the whole workload run a valid channel reaches the sample pins in only 31.9% of the cycles, and a figure taken so holds only for a stream with as many idle beats. The feeder and the ring input hold their data through idle beats, so a stream with more of them draws less.

The project's own estimate puts a valid channel on every sample and ring beat (the full-rate stimulus keeps the register values and payload statistics of the workload, frames of 512 channels, and the ring input 16 cycles ahead). Both levels' final netlists are simulated together, and their activity is read into the power analysis at TT with the sign-off's parasitics, each SRAM counted as the sign-off counts it. Over the stream the same analysis gives 203.74 mW against the sign-off's 205.58 mW (the tiles equal, the top's own cells with the SRAMs 3.3% low), so the method agrees with the sign-off. With every beat valid the block draws 204.28 mW, 0.3% more than the same analysis over the stream, since the stream already carries a valid sample on 99.3% of its beats. The drop grows by as little: stacked at the tiles' pins it stays at 1.06%.

.. list-table::
   :header-rows: 1

   * - part
     - sign-off, over the stream (mW)
     - estimate, every beat valid (mW)
   * - one tile
     - 15.89
     - 15.95
   * - eight tiles
     - 127.10
     - 127.59
   * - top's own cells
     - 33.04
     - 32.04
   * - six SRAMs (estimate)
     - 45.44
     - 44.65
   * - block
     - 205.58
     - 204.28

These figures come from the metal-only top's final layout, release 1.5's tile and their sign-off runs, by ``make metal-eco-power-full-rate``, which writes ``build/metal_eco/reports/power_full_rate.txt``. Only the typical corner was analysed.

Clocks
------

``clk`` is the core clock at 709 ps. The block divides it by two for its AXI4-Lite slave and drives that clock out on ``axi_clk_out``. There is no other clock and no asynchronous crossing.

Insertion delay
~~~~~~~~~~~~~~~

The timing views give the insertion delay of ``clk`` as its clock-tree arcs (early and late), and the forwarded clock as an arc from ``clk`` to ``axi_clk_out``. The table gives them for a rising ``clk`` with 20 ps of transition at the pin, the arc to ``axi_clk_out`` with 4.0 fF on that pin, the load that the constraints put on every output, read between the loads of its table. The last two columns give the clock arrival that the stand-alone constraints take as the reference of the port budgets (below): the register nearest the mean arrival of ``clk`` over the top's own registers, with a BUFx4 driving ``clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion, early (ps)
     - clk insertion, late (ps)
     - clk to axi_clk_out, early (ps)
     - clk to axi_clk_out, late (ps)
     - reference arrival, early (ps)
     - reference arrival, late (ps)
   * - SS
     - 292.3
     - 352.0
     - 340.6
     - 352.7
     - 316.2
     - 363.7
   * - TT
     - 235.9
     - 281.9
     - 254.0
     - 262.2
     - 251.0
     - 287.0
   * - FF
     - 196.3
     - 245.7
     - 207.9
     - 214.2
     - 217.5
     - 247.7

The tiles' own trees hang below the top's tree, and the views count them in. The metal-only design's figures are up to 1.4 ps earlier than release 1.5's (SS insertion 293.0 and 353.3 ps there). The change reroutes one leaf net of the top's tree and some signal wires in the west column, and the extracted tree came out slightly faster; release 1.5's figures were about 1 ps later than release 1.4's (291.9 and 352.0 ps).

AXI4-Lite clock
~~~~~~~~~~~~~~~

The AXI4-Lite master must run on ``axi_clk_out``, not on a divider of its own. A master that divides ``clk`` itself can sit on the other phase, and then it misses every AXI4-Lite port. ``axi_clk_out`` rises at every second rising edge of ``clk`` and is high for a quarter of its 1,418 ps period, so only its rising edges may be used. The first rising edge comes at the latest 5 ``clk`` edges into the first core reset (*Essence-BF interface*, section Clocks).

Port budgets
------------

The block needs its inputs by, and gives its outputs after, the delays below. A ``clk`` budget counts from the reference arrival in the table above, the mean arrival of ``clk`` at the top's registers, so that an input at 285 ps reaches the pin 285 ps after that arrival. An AXI4-Lite budget counts from the rising edge of ``axi_clk_out`` at its pin. Each budget has a minimum of 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - max (ps)
     - min (ps)
   * - ``smp_*``
     - in
     - clk
     - 285
     - 0
   * - ``ring_in_*``
     - in
     - clk
     - 355
     - 0
   * - ``ring_out_*``
     - out
     - clk
     - 320
     - 0
   * - ``s_axi_*`` except ``s_axi_aresetn``
     - in
     - axi_clk_out
     - 710
     - 0
   * - ``s_axi_*``
     - out
     - axi_clk_out
     - 710
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - clk
     - 285
     - 0
   * - ``scan_out``
     - out
     - clk
     - 320
     - 0

With the AXI4-Lite budgets, the master's outputs, launched at a rising edge of ``axi_clk_out``, must reach the block's pins within 710 ps and must not change before that edge at the block's pins. The block's outputs reach the pins within 708 ps of the edge, which leaves 710 ps for the wire and the master's setup. ``rst_n`` and ``s_axi_aresetn`` are asynchronous and have no budget. Their wire is held within one ``clk`` period (709 ps, clock latency left out), and they have no hold check.

The stand-alone constraints of the hand-off write each ``clk`` budget as a plain number from the ``clk`` port, with the late reference arrival added to a maximum and the early one to a minimum (subtracted at outputs), one file per mode and corner. Timed on the block's netlist and parasitics, they give every port exactly the slack of the constraints they were written from.

Timing the block by its views
-----------------------------

The Liberty views were written one corner a session, from the final layout's parasitics, with the constraints above and no port drivers. Read by OpenSTA inside a wrapper, the SS view gives every ``clk`` port the slack of flat timing of both levels' netlists within 2 ps (the check allows 3 ps). Three things differ from the netlist:

* The view relates every arc to ``clk``, the AXI4-Lite slave's registers included, though they take every second ``clk`` edge only. A chip that times the block by its views gives a transfer between ``clk`` and ``axi_clk_out`` two ``clk`` periods (``set_multicycle_path -setup 2`` with ``-hold 1``, ``-end`` into the block and ``-start`` out of it), as ``scripts/black_box_setup.py`` writes it for the check.
* The view loses the clock path that the AXI4-Lite registers share with ``axi_clk_out`` inside the block, a reconvergence credit of up to 41.6 ps at SS, and is that much pessimistic at those ports; the hand-off check finds it within 3 ps of that (42.5 ps at ``s_axi_awready``, setup). The views time each input of a gate on its own, as OpenSTA does. The router that built the block times inputs of a gate that carry one signal as switching together, and so reads hold at ``s_axi_arvalid``, ``s_axi_bready``, ``s_axi_rready`` and ``s_axi_wvalid`` 6 to 10 ps earlier than the views give it (measured on the release 1.0 layout); those ports have over 100 ps of hold slack in flat timing at SS.
* Each input is one lumped capacitance in the view, where flat timing sees the wire's resistance shield part of it. With a BUFx4 driving every input, the view reads up to 20 ps late at ``scan_in[1]`` and up to 8 ps late at ``ring_in_*``, whose wires inside the block are long. This is pessimistic for setup and optimistic for hold, so the chip should keep 20 ps of hold margin at those inputs or time them on the netlist.

The comparison applies the constraints' 5% derates to the view's arcs as to the netlist's cells, and the two agree, so the chip derates the block like any cell. Each arc comes twice, the early one in the group that has an ``sdf_cond``, and a timer takes the smaller for hold and the larger for setup.

Ring
----

Lead
~~~~

Each block needs the upstream partial beam of a channel a little before or well before its own samples of that channel. The lead window is stated in *Essence-BF interface*, section Ring buffer: the capture of sample channel c may come from 3 cycles before to 508 cycles after the capture of ring channel c.

A block drives channel c on its ring output in the cycle ending 10 edges after it captured the samples of c. With r register stages on the ring between two blocks, the next block captures ring channel c at t + 10 + r, where t is the first block's sample capture edge. The window then requires the next block's samples of channel c to come 7 + r to 518 + r cycles after the first block's. The chip's sample distribution must delay each block's samples by such a step behind the previous block's. A step of 7 + r plus a few cycles keeps the ring buffer nearly empty.

Both streams must come in pairs, an even channel followed by its odd partner, with or without idle beats between them. The ring output of a block is in pairs if its sample input is.

The latency from the sample pins to the ring output pins is 10 cycles for every beam and part, in the hand-off's netlists and in the bench's workload run (the hand-off's ``reports/latency.rpt``).

Head of the ring
~~~~~~~~~~~~~~~~

The first block of the ring has no upstream partial beam. It runs with ``upstream_enable`` = 0, which is the reset value, and its ring input can be tied to 0. With ``upstream_enable`` = 0 the upstream term is 0 and underrun is never set.

Every other block sets ``upstream_enable`` = 1 once its upstream block is running and its samples keep the lead above.

Steering updates
~~~~~~~~~~~~~~~~

A steering update that spans several antennas must reach all of them at one frame start. The host sets ``apply_hold`` = 1, writes the tracking registers, and clears ``apply_hold``. The writes are applied together at the next frame start, and apply_waiting in the status register shows when that has happened. A single register can be written without the hold, and it is applied at the next frame start.

Status
~~~~~~

Underrun, unpaired and saturated are sticky and are cleared by writing 1. Underrun reports a channel that went out without its upstream term, which means that the lead left the window or the upstream stream stalled. Unpaired reports a ring input channel dropped for want of its partner. Saturated (bit 3) reports a channel that left on the ring output with a beam's I or Q sum clamped to 24 bits, so that the calibration can set aside the power estimates of that period. It is set 6 core clock edges after the edge that loads the channel into the ring output registers, every event counts, and a clear at the edge where an event arrives leaves it set (*Essence-BF interface*, section Status). Release 1.4 reads 0 in bit 3.

Calibration with test tones
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A calibration that injects tones meant to clip the ring output sets ``saturation_mask`` (control bit 2) for its duration, so that the clipped tones leave ``saturated`` as it was. The mask drops events where they reach the status bit: an event that arrives while the mask register holds 1 is lost, and clearing the mask does not bring it back. A channel's clamp meets the mask 6 core clock edges after the edge that loads the channel into the ring output registers, so the mask acts on channels that leave about 6 edges after it changes (the exact boundary is in *Essence-BF interface*, section Status). The host should set the mask before the first tone reaches the ring output and clear it at least 6 core clock edges after the last tone has left. Setting or clearing the mask never changes ``saturated`` itself. Release 1.5 reads 0 in bit 2 and ignores writes to it.

Reset sequencing
----------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the core, control and status
   * - ``s_axi_aresetn``
     - 4 rising edges of ``axi_clk_out``
     - the AXI4-Lite slave only

* At power-up, hold both resets low. ``axi_clk_out`` starts at the latest 5 ``clk`` edges into the first ``rst_n``, so ``s_axi_aresetn`` must stay low until 4 rising edges of ``axi_clk_out`` have passed.
* Release them in either order. The slave takes no transfer until both resets are over.
* After ``rst_n`` the block drops every channel for a few cycles, the control and status registers and all tracking registers are 0, and the products stay 0 until the first valid frame start. The first sample channel accepted is the one captured 5 edges after the first edge that samples ``rst_n`` high. Load the tracking registers and then set ``upstream_enable``.
* ``s_axi_aresetn`` alone resets only the slave. The ring keeps running with its registers as they were, and a transfer already accepted still takes effect, though its response is lost. The readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from the second rising edge of ``axi_clk_out`` that samples ``s_axi_aresetn`` low, so a response handshake completes at that edge at the latest, and the responses are OKAY from the edge after it.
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

``test_mode`` forces every clock gate on, the ``axi_clk`` divider's gate included, so ``axi_clk_out`` follows ``clk`` in test. Chain j runs through a segment of the top's own flops and then through chain j mod 4 of tile j div 4 and of tile (j div 4)+4. Every chain holds 2,075 to 2,082 flops: 319 to 324 of the top and 878 or 879 in each of its two tiles (the scan chain reports of the released top and tile). A shift therefore takes 2,082 ``clk`` cycles, the length of chain 15. The scan ports take the sample and ring budgets in both modes. ``scan_en`` and ``test_mode`` must be steady before the first ``clk`` edge of a mode, since each mode's timing holds them constant.

SRAM model
----------

The ring buffer's six ``fakeram_256x128`` SRAMs have a typical view only, and the kit has no layout of them: the GDS holds each as a black box with its pins. Every corner times them with a 10% derate either way. Figures that rest on that view are estimates: the internal paths into and out of the SRAMs (stages R7->R8 and R8->R9 of the stage-balance report), the block's power and its IR drop. No arc at the block's ports passes through an SRAM (flat timing of the hand-off), so the port timing of the views does not rest on it. The top's Liberty views carry the same note.

Spare cells
-----------

The tile carries fifteen groups of spare cells and the top its own groups, so that a later fix can be made by changing metal and vias only. Every tile instance at the top holds the same fifteen groups, since the eight instances share one layout.

Groups of the tile
~~~~~~~~~~~~~~~~~~

Each group holds 17 cells of one flavour, named ``spare_<group>_<kind>_<n>``, and two tie nets, ``spare_<group>_tiehi`` and ``spare_<group>_tielo``. The box is the group's extent in the tile's coordinates.

.. list-table::
   :header-rows: 1

   * - group
     - box (um)
     - flavour
   * - ``spare_00``
     - 9.34, 10.53 to 13.18, 13.23
     - RVT
   * - ``spare_01``
     - 7.88, 29.16 to 12.20, 32.67
     - RVT
   * - ``spare_02``
     - 9.61, 45.36 to 12.80, 48.60
     - RVT
   * - ``spare_03``
     - 6.91, 62.64 to 9.83, 65.07
     - LVT
   * - ``spare_04``
     - 9.77, 81.81 to 13.72, 87.21
     - LVT
   * - ``spare_05``
     - 26.14, 8.64 to 28.13, 11.61
     - RVT
   * - ``spare_06``
     - 24.73, 24.57 to 27.65, 27.81
     - RVT
   * - ``spare_07``
     - 26.78, 49.14 to 28.73, 51.03
     - RVT
   * - ``spare_08``
     - 26.46, 63.72 to 30.02, 66.96
     - LVT
   * - ``spare_09``
     - 24.62, 82.89 to 27.16, 84.78
     - SLVT
   * - ``spare_10``
     - 45.85, 9.45 to 48.49, 12.69
     - RVT
   * - ``spare_11``
     - 44.93, 28.62 to 48.22, 31.86
     - RVT
   * - ``spare_12``
     - 40.93, 47.25 to 44.06, 49.68
     - SLVT
   * - ``spare_13``
     - 42.39, 63.18 to 45.41, 65.88
     - LVT
   * - ``spare_14``
     - 41.58, 81.00 to 47.09, 89.91
     - SLVT

Every standard cell of the tile lies within 25 um (Manhattan) of every cell of its nearest group. The cells of a group, with the levels that tie their inputs:

.. list-table::
   :header-rows: 1

   * - instances
     - cell
     - tied to
     - output at rest
   * - ``_sdf_0``, ``_sdf_1``
     - SDFHx1
     - CLK, D, SE and SI on ``_tielo``
     - QN open
   * - ``_inv_0``, ``_inv_1``
     - INVx2
     - ``_tiehi``
     - low
   * - ``_buf_0``
     - BUFx2
     - ``_tielo``
     - low
   * - ``_nand2_0``, ``_nand2_1``
     - NAND2x1
     - ``_tielo``
     - high
   * - ``_nor2_0``, ``_nor2_1``
     - NOR2x1
     - ``_tiehi``
     - low
   * - ``_aoi21_0``, ``_aoi22_0``, ``_oai22_0``
     - AOI21x1, AOI22x1, OAI22x1
     - ``_tiehi``
     - low
   * - ``_oai21_0``
     - OAI21x1
     - ``_tielo``
     - high
   * - ``_ao22_0``
     - AO22x1
     - ``_tiehi``
     - high
   * - ``_xor2_0``
     - XOR2x2
     - ``_tiehi``
     - low
   * - ``_tiehi_0``, ``_tielo_0``
     - TIEHIx1, TIELOx1
     - drive the tie nets
     -

The kit has no 2:1 mux. An AO22x1 and one of the group's inverters make one: the select drives B2 and the inverter, the inverter drives A2, A1 takes the input chosen while the select is low and B1 the one chosen while it is high.

Groups of the top
~~~~~~~~~~~~~~~~~

The top carries 27 groups of the same mix, in the top's coordinates. Every standard cell of the top lies within 50 um (Manhattan) of every cell of its nearest group. The groups along the north and south edges serve the port buffers there.

.. list-table::
   :header-rows: 1

   * - group
     - box (um)
     - flavour
   * - ``spare_00``
     - 1.13, 8.10 to 3.67, 13.77
     - RVT
   * - ``spare_01``
     - 1.13, 36.45 to 4.10, 49.68
     - RVT
   * - ``spare_02``
     - 1.13, 82.35 to 3.94, 84.51
     - RVT
   * - ``spare_03``
     - 5.83, 100.44 to 8.05, 102.60
     - SLVT
   * - ``spare_04``
     - 1.19, 124.47 to 4.00, 127.17
     - RVT
   * - ``spare_05``
     - 57.02, 100.98 to 60.59, 103.95
     - RVT
   * - ``spare_06``
     - 67.23, 101.25 to 69.23, 103.41
     - LVT
   * - ``spare_07``
     - 115.99, 101.25 to 117.94, 103.41
     - RVT
   * - ``spare_08``
     - 149.36, 100.17 to 153.47, 103.68
     - RVT
   * - ``spare_09``
     - 171.40, 101.25 to 173.18, 103.14
     - RVT
   * - ``spare_10``
     - 215.51, 99.63 to 220.64, 103.68
     - RVT
   * - ``spare_11``
     - 224.75, 1.89 to 229.28, 5.40
     - RVT
   * - ``spare_12``
     - 225.77, 39.42 to 229.45, 42.93
     - RVT
   * - ``spare_13``
     - 237.82, 87.21 to 241.54, 90.72
     - RVT
   * - ``spare_14``
     - 237.22, 109.89 to 239.54, 112.05
     - RVT
   * - ``spare_15``
     - 225.13, 127.17 to 228.26, 130.41
     - RVT
   * - ``spare_16``
     - 224.37, 168.48 to 229.72, 173.07
     - RVT
   * - ``spare_17``
     - 224.69, 198.18 to 228.91, 202.23
     - RVT
   * - ``spare_18``
     - 258.88, 94.23 to 260.93, 96.12
     - RVT
   * - ``spare_19``
     - 259.58, 92.61 to 261.68, 95.04
     - RVT
   * - ``spare_20``
     - 258.82, 107.73 to 261.36, 110.16
     - RVT
   * - ``spare_21``
     - 2.48, 184.14 to 4.10, 186.57
     - RVT
   * - ``spare_22``
     - 33.91, 1.08 to 36.72, 1.89
     - RVT
   * - ``spare_23``
     - 52.54, 202.23 to 55.67, 203.04
     - RVT
   * - ``spare_24``
     - 90.50, 1.08 to 93.64, 1.89
     - RVT
   * - ``spare_25``
     - 125.44, 202.23 to 128.63, 203.04
     - RVT
   * - ``spare_26``
     - 154.71, 1.08 to 157.57, 1.89
     - RVT

Spare cells used by the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only change builds the saturation mask from nine cells of the top's group ``spare_01``, which stands in the west column beside the register port's read-data register (2 um away) and about 20 um below the clock leaf ``clknet_leaf_2_clknet_clk_west_1``, which clocks ``upstream_enable``, ``saturated``, ``underrun`` and ``unpaired``. Group ``spare_02`` is nearer that leaf but 37 um from the read-data register, and ``spare_00`` stands in the congested south-west corner. ``apply_hold`` is on the neighbouring leaf ``clknet_leaf_0_clknet_clk_west_2``.

.. list-table::
   :header-rows: 1

   * - cell
     - use
   * - ``spare_01_sdf_0``
     - the mask register, on ``clknet_leaf_2_clknet_clk_west_1``, in scan chain between ``u_feeder.lane_q[38]`` and ``u_feeder.lane_i[39]`` of the same leaf
   * - ``spare_01_inv_0``
     - the mask from the register's QN
   * - ``spare_01_nor2_0``, ``spare_01_ao22_0``
     - load and reset: the write data bit 2 gated by the core reset, and the 2:1 choice between it and the held value on the control register's load enable
   * - ``spare_01_nor2_1``
     - set gate: the status bit's set term is enabled only with the core reset and the mask low
   * - ``spare_01_nand2_0``, ``spare_01_inv_1``, ``spare_01_aoi21_0``, ``spare_01_xor2_0``
     - read-back: the control register's read select and the mask are added to the read-data register's bit 2 (the XOR2 with one input tied high inverts)

The AXI4-Lite reset timing takes five cells of group ``spare_00``, which stands in the south-west corner of the west column, about 8 um north of the slave and its reset synchronizer.

.. list-table::
   :header-rows: 1

   * - cell
     - use
   * - ``spare_00_inv_1``, ``spare_00_nand2_0``, ``spare_00_inv_0``
     - restart of the slave: the reset register's output ORed with the synchronizer's, which drives the 13 gates that the reset register drove
   * - ``spare_00_nor2_0``, ``spare_00_nor2_1``
     - ``s_axi_bvalid`` and ``s_axi_rvalid``: each response register gated by the synchronizer's output, ahead of its output buffer

Left for later changes are ``spare_01_sdf_1``, ``spare_01_buf_0``, ``spare_01_nand2_1``, ``spare_01_oai21_0``, ``spare_01_aoi22_0`` and ``spare_01_oai22_0``, the 12 other cells of ``spare_00`` (both flops among them), each group's tie cells, and every cell of the other 25 groups of the top and of the tile's 15 groups.

Using a spare in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The saturation mask and the AXI4-Lite reset timing were made this way (``make metal-eco``, tables ``flow/eco/saturation_mask.tsv`` and ``flow/eco/axi_reset.tsv``):

1. Choose the nearest group whose flavour suits the path. A gate on a path with little slack should be taken from an LVT or SLVT group where there is one within reach. Check that a tapped net is not on a path with little slack: a long branch slows its driver.
2. List every pin that changes and the net it joins. Inputs that the function leaves unused stay on their tie net: an XOR2 with one input still tied high is an inverter.
3. A flop taken into service has its clock moved from ``_tielo`` to the leaf net that the function asks for, and its D to the logic. To keep full scan it is stitched between two neighbouring flops of one chain on the same leaf, never after a synchronizer's first stage: SE goes to the scan enable net of those flops, the downstream flop's SI moves to the spare's QN, and the spare's SI takes the net that it left. SDFHx1 has only QN, so the chain's inversion count changes by one.
4. In a session on the released DEF, turn every wire that the change does not touch into special wiring, so that the router holds it, destroy the wires of the changed nets, and route them. Splice only the changed nets' wiring into the released DEF and run the released final stage, which adds no fill because every row is already filled.
5. Tie cells stay in place even when a tie net loses its last load, so that the base layers are unchanged.

For sign-off, the ``[frozen]`` table keeps ``base_layers`` and ``logic``, names under ``except`` exactly the registers whose next state changes and the spare flop taken into service (the comparison fails a name that matches no change, and it counts no change at spare gates), and holds in ``layers`` the layers that the change leaves untouched. The chain check leaves out only spare flops whose clock is still tied: a spare flop that has been clocked but not stitched fails it, as does any other flop outside every chain.

A change inside the tile changes the tile's GDS and timing views but not its abstract, as long as no pin moves, and all eight tile instances take it.

Hand-off contents
-----------------

``make handoff`` gathers the views of both levels in ``build/handoff`` and lists them in ``contents.txt``. Only the top's files are needed to place the block. The tile's are there for those who time the block flat.

``contents.txt`` tells one delivery from another. It gives the commit that the hand-off was made from and whether its tree was clean, the build folder and the dates of both final layouts, and then the sha256 of every other file of the folder, in the lines that ``sha256sum -c`` reads. It is written last and read back by ``make check-handoff-contents``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``essence_bf.gds``
     - layout of the top with the tiles' layouts merged, SRAMs as black boxes
   * - ``essence_bf.lef``
     - abstract, pins and obstructions as above
   * - ``essence_bf.{ss,tt,ff}.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF, each with the tile's view of that corner
   * - ``essence_bf.v``, ``essence_bf.spef``
     - final netlist of the top, with the tiles as instances, and its parasitics
   * - ``essence_bf.{func,shift}.{ss,tt,ff}.sdc``
     - stand-alone constraints of each mode at each corner, generated by ``scripts/standalone_sdc.py``
   * - ``bf_tile.*``
     - the same views of the tile
   * - ``reports/latency.rpt``, ``reports/stage_balance.rpt``
     - latency in core cycles for every beam, and the worst setup slack of each stage at SS with its spread
   * - ``reports/handoff_timing.rpt``, ``reports/abstract_*.rpt``, ``reports/integration_doc.rpt``
     - the read-back checks of the views and of these notes
   * - ``contents.txt``
     - commit, state of its tree, build folder, dates of the final layouts, and the sha256 of every other file
