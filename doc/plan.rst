Essence-BF plan
===============

Essence-BF is the frequency-domain beamformer of one ring segment, built as an ASAP7 hard macro at 1.41 GHz (709 ps). Each cycle it takes one channel of eight antennas, weights every antenna for eight beams, sums the antennas per beam, adds the partial beam from the upstream chip and drives the result to the downstream chip. What the ports and registers do is specified in *Essence-BF interface*. This note covers the structure, the pipeline, the floorplan, the clocks and the budgets.

The sizes and outlines below are those measured on the first synthesis and placement. Each figure names its run record and the commit that made it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - synthesized cells
     - flops
     - clock gates
     - placed cells
   * - tile
     - ``bf_tile``
     - ``u_tile_0`` to ``u_tile_7``, tile a serves antenna a
     - 24,019
     - 3,500
     - 48
     - 26,954
   * - top
     - ``essence_bf``
     - one
     - 21,339 own, plus six SRAMs
     - 5,097
     - 1
     - about 25,000

Synthesized figures are from runs/first-synthesis.rst (commit 8a78d42). The tile's placed cells are from runs/tile-signoff.rst (commit baae8ab) and the top's are rounded from its placement at the same commit, whose utilization runs/top-placement.rst records. The first estimate was 37,000 cells a tile and 28,000 at the top.

* Beams per tile is the parameter ``BEAMS`` of ``bf_tile``, default 8, range 5 to 8. It is set once in the RTL and never overridden at an instance. It was to be set to the value that comes nearest to the estimate of 325,000 placed cells for the eight tiles and the top together. With eight beams the block places about 8 x 26,954 + 25,000 = 241,000 cells, and every smaller value moves the total further below the estimate, so ``BEAMS`` stays at 8, the top of its range. No logic is added to reach a size. The top's ring ports are eight beams wide whatever ``BEAMS`` is.
* Three wrappers hold every kit cell and macro: ``clock_gate`` (the ICG with test enable), ``sync_cell`` (two-flop synchronizer) and ``ring_bank`` (one ``fakeram_256x128``). No other module instantiates a kit cell.
* Modes are ``func`` and ``shift``. Clocks are ``clk`` (port), ``axi_clk`` (generated at the top) and ``axi_clk_out`` (generated on its output port).

Structure
---------

Tiles stand in two rows of four. Column c holds tile c in the south row and tile c+4 in the north row.

* The **feeder** (rank R1) registers the sample port in a narrow column on the west side of the die. It drives tile 0 with antennas 0 to 3 and tile 4 with antennas 4 to 7, each as four 8-bit slots of a lane.
* The **lane** enters each tile on its west edge and leaves it, registered, on its east edge to the next tile of the row. The outgoing slots are rotated by one, so slot 0 is always the receiving tile's own antenna. The one-cycle hop through each tile is the column delay: tile c sees a channel c cycles after tile 0. The lane also carries valid, frame start, ``apply_hold`` and the register bus, so a register write and ``apply_hold`` meet the same frame start in every tile.
* The **register port** on ``clk`` executes the AXI4-Lite slave's transfers. It injects register-bus pulses into the feeder's lane registers and holds the control and status registers. Tracking-read replies return westward through the tiles of the row on their read ports.
* Each **tile** computes its antenna's products for every beam (ranks R2 to R5) and drives them on its product edge, which faces the mid channel.
* The **mid channel** between the tile rows holds the column adders. Column c adds tile c's and tile c+4's products to the partial sum arriving from column c-1, one column per rank (R6 to R9). Each stretch of the channel carries one partial sum, 19 to 21 bits for each beam and for I and Q. Valid, frame start and the channel index travel with it.
* The **east band** holds the ring buffer's control, the pair register, the upstream addition, the saturation and the output registers (R10). Six ``ring_bank`` instances form the 256 x 768 ring buffer.

Pipeline
--------

Stage budget
~~~~~~~~~~~~

A full stage has about 540 ps for logic and wire at SS, 0.63 V, 100 C:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 709
   * - clock-to-output of a scan flop (typical load and slew)
     - -95
   * - setup
     - -20
   * - setup uncertainty
     - -21
   * - 5% OCV on the launch clock and data path
     - -33
   * - left for logic and wire
     - about 540

The flop figures come from the kit's SS Liberty at moderate slew and load. Paths through the SRAM carry a 10% derate, because its model is typical-only, and figures that rest on it are estimates.

Ranks
~~~~~

Edges are counted from the edge t at which R1 captures channel n.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 45 15

   * - rank
     - where
     - edge
     - contents
     - logic and wire, planned (ps)
   * - R1
     - west column
     - t
     - feeder, lane registers of tiles 0 and 4
     - input, see port budgets
   * - lane
     - tile c-1
     - t+c
     - lane_out register (counts as R1)
     - 150 (lane hop across the tile)
   * - R2
     - tile c
     - t+c+1
     - phase register (frame-start mux, 32-bit add), sample register, phase defined, active registers
     - 400 to 450
   * - R3
     - tile c
     - t+c+2
     - sine-cosine (fold, table, sign) into the weight register, sample register
     - 400
   * - R4
     - tile c
     - t+c+3
     - real products I*C, Q*S, I*S, Q*C, 18 bits each
     - 450
   * - R5
     - tile c, product edge
     - t+c+4
     - I*C - Q*S and I*S + Q*C, product register
     - 300 plus wire
   * - R6 to R9
     - mid channel, column c
     - t+c+5
     - column c adder: partial sum from the west plus the products of tiles c and c+4
     - 350
   * - R10
     - east band
     - t+9
     - upstream term added, saturation to 24 bits, output register
     - 400, then the output budget

The ring buffer read runs beside the column adders. The control pipeline presents the address of every valid even channel so that the SRAM reads it at edge t+7 (an R8 edge), and the pair register captures the SRAM output at t+8 (R9). R10 adds the term at t+9.

The SRAMs' address, enable and write-enable pins are driven straight from the port registers, loaded at R7 with no logic after them, because the pins sit about 80 um from the band. The port decision is therefore taken a cycle ahead, from control-pipeline rank 6 and from the next state of the ring input's write register. A pair arriving for the edge after is not known that early, so the rule looks only at the past. A read takes the port, and a write that has already waited one cycle takes it from the next read (see *Essence-BF interface*, One port, one address).

The phase accumulate is a single-cycle 32-bit add in a loop on R2. Each beam's accumulator is kept compact and uses a parallel-prefix adder. Each R3 sample register drives the partial products of every beam, through the buffer trees of synthesis and placement. The tile's placement clones the ten sample registers with 32 or more loads by the place of their loads, 14 copies behind leaf repeaters. The loads that limit these paths are a few recoding gates that all beams share, so the copies gain no slack: on the same outline the tile signed off at +12.5 ps with copies and +13.9 ps without. Cloning the recoding gates with the registers for four groups of beams cut the largest recoding net from 185 to 63 loads but signed off at +12.4 ps, since after the clock tree the sample registers are clocked 25 to 34 ps after the product registers (run record *Register cloning*). At the top, the band's ``read_granted`` (1,841 loads) is cloned into 8 copies at the end of placement. The valid and frame-start registers that reach every tracking register sit in the feeder or in the tile to the west, where each drives only the lane port, so there is nothing to clone at their level.

Latency
~~~~~~~

R1 captures channel n at edge t, and R10 drives it out at edge t+9. The latency is therefore 10 cycles for every beam, counted from the cycle in which a channel is on the sample pins to the cycle in which it is on the ring output pins. The limit is 12. The latency report takes the figure from the bench's workload run, for every channel and beam.

Stages and stage balance
~~~~~~~~~~~~~~~~~~~~~~~~

The stage-balance report measures these definitions:

* Every register of the sample path has a rank. R1 is the feeder and every tile's lane_out register. R2 to R5 are the tile registers listed above. R6 to R9 are the column adders of columns 0 to 3, with the control-pipeline registers of the same edge. The SRAM's inputs count as R8 and the pair register as R9. R10 is the output register.
* A path belongs to the stage named by the rank of its endpoint, across all tiles and columns. Stage R1->R2 holds the lane->lane and lane->R2 paths of every tile, the feeder->tile 0 and tile 4 paths, and the R2->R2 loops (phase accumulate, active registers). Stage R5->R6 holds tile 0 and tile 4 products into column 0. Stage R6->R7 holds column 0's sum and the products of tiles 1 and 5 into column 1, and so on up to R9->R10.
* The slack of a stage is the worst setup slack of its paths over all bits, in ``func`` at SS, on the routed layout with extracted parasitics and 5% OCV.
* The balance is the largest minus the smallest of the nine stage slacks, R1->R2 to R9->R10. The limit is 50 ps.
* The input paths (pin->R1) and the output paths (R10->pin) are reported apart and are not in the balance. So are the register bus (shadow writes, read replies), the AXI4-Lite slave, the register port and the ring input registers.

The report maps registers to ranks from the RTL hierarchy and register names, by a table kept beside the script. Stages are balanced by moving logic between ranks and by recovering area and Vt where a stage has slack, never by adding ranks.

Port budgets
------------

Top
~~~

The external delays are the specification's limits. The internal figure is what is left for the buffer and wire between pin and register, after clock-to-output or setup, uncertainty and derate.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - external
     - internal, planned
   * - ``smp_*``
     - west
     - clk
     - input 285 ps
     - about 360 ps from pin to R1 in the west column
   * - ``ring_in_*``
     - north
     - clk
     - input 355 ps
     - about 300 ps, for the run south over the north SRAM row on M5 and M7 to the ring input registers
   * - ``ring_out_*``
     - east
     - clk
     - output 320 ps
     - about 350 ps from the R10 clock to the pin on the east edge
   * - ``s_axi_*``
     - south, west end
     - axi_clk_out
     - input and output 710 ps
     - about 660 ps in and 690 ps out, less and more the clock offset d below

The AXI4-Lite delays count from the ``axi_clk_out`` pin, with a period of 1,418 ps. Let d be the arrival of ``axi_clk_out`` at its pin minus the arrival of ``axi_clk`` at the slave's registers. Setup of the inputs loses d and setup of the outputs gains it. Hold is checked at every port with a minimum external delay of 0 ps, so input hold needs d above about -15 ps and output hold needs d below about 50 ps (clock-to-output plus wire, less the hold uncertainty). ``axi_clk_out`` is driven from the divider's gate through a short buffer chain beside the slave to keep d in that window.

Tile
~~~~

The tile's budgets split the top's stages that cross its boundary. Delays count from the mean clock arrival at the tile's registers, and the clock OCV between two tiles' trees (about 20 ps) is counted in the sending side.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - crossing stage
     - tile SDC
     - inside the tile
   * - ``lane_in_*``
     - west
     - R1->R2 (lane)
     - input 155 ps
     - 533 ps from pin to lane_out and R2, setup included
   * - ``lane_out_*``
     - east
     - R1->R2 (lane)
     - output 538 ps
     - at most 150 ps from clock to pin
   * - ``read_in_*``
     - east
     - register bus
     - input 155 ps
     - as ``lane_in_*``
   * - ``read_out_*``
     - west
     - register bus
     - output 538 ps
     - as ``lane_out_*``
   * - ``prod_i``, ``prod_q``
     - north
     - R5->R6 to R8->R9
     - output 538 ps
     - at most 150 ps from clock to pin
   * - ``rst_n``
     - south
     - reset tree
     - input 400 ps
     - 288 ps to the tile's reset register
   * - ``scan_en``, ``test_mode``
     - south
     - static in each mode
     - input 400 ps
     - shapes their buffer trees only
   * - ``scan_in``
     - south
     - scan chain, both modes
     - input 155 ps
     - as ``lane_in_*``
   * - ``scan_out``
     - south
     - scan chain, both modes
     - output 538 ps
     - as ``lane_out_*``

A lane register-to-register path spans two tiles. After 21 ps of setup uncertainty it has 688 ps. The sending register (the lane register of the tile to the west, or the top's feeder) keeps 150 ps for clock-to-output, the port buffer, the wire to its edge and 20 ps of clock OCV between the two trees, and the 1 um gap takes 5 ps. The input delay is therefore 150 + 5 = 155 ps, and the output delay is 688 - 150 = 538 ps, which covers the gap and the receiving tile's 533 ps. The read reply and the scan links between chain segments are built the same way and take the same figures.

The product register keeps the same 150 ps, which leaves the top 538 ps for the channel wire, the three-operand add and setup. The row's reset register at the top drives ``rst_n`` of the four tiles of its row along the strip, up to 280 um of buffered wire, which comes to about 400 ps with its clock-to-output. ``scan_en`` and ``test_mode`` run along the same strip and take the same 400 ps, though each mode holds them constant.

Floorplan
---------

Both outlines are computed by the floorplan scripts from the synthesized netlists. The first estimate, a 64 x 108 um tile in a die of about 319 x 228 um, was replaced once the first synthesis came out a third smaller.

Tile outline
~~~~~~~~~~~~

The tile's area is the cell area of its scan netlist, grown by the clock tree and repair, plus taps, over 72%:

   A_tile = (A_cells x 1.07 + A_taps) / 0.72 = (3,408.8 x 1.07 + 41.1) / 0.72 = about 5,123 um^2

The growth of 7% was measured from the scan netlist to a routed tile whose hold repair pads only the ends that miss its margin (70.7% in the outline of release 1.2). The outline takes whole sites (0.054 um) and whole rows (0.270 um) in eights, so that the mirrored north tiles keep their M4 pins on the top's tracks with the same 36-row mid channel. Its aspect follows from the die's 1.4:1, which gives a tile width of 0.7 h - 11.59 um for a tile height h. The result is 53.946 x 95.040 um (999 sites x 352 rows, 5,127.0 um^2), and the routed tile reaches 72.7% (tile outline and final reports of the release run). Release 1.2's tile was 54.918 x 95.040 um (5,219.4 um^2), sized for 9% of growth with every hold end padded.

Die
~~~

With the tile pitch p and the gap g between tiles:

   W = 2 m_x + w_west + 4 p - g + w_band + 3 p_sram

   H = 2 m_y + 2 h + h_mid + 2 h_strip

.. list-table::
   :header-rows: 1

   * - term
     - value
     - reason
   * - m_x, m_y
     - 1.026 um, 1.080 um
     - core margin of 19 sites and 4 rows, so the rows stay on the M2 tracks
   * - w_west
     - 3.294 um
     - set by the nets that run along the column (register bus, read replies of both tile rows and AXI4-Lite), not by its 226 um^2 of logic. At 2 um the routed top overflowed there. The floorplan takes at least 3 um and aligns the first tile column to the tracks
   * - p
     - 55.296 um
     - tile width plus at least 1 um, rounded up to a multiple of 0.432 um so the tile's M5 pins stand on the top's tracks
   * - g
     - 1.350 um
     - gap between the tiles of a row, no cells, the lane crosses on M4 and M6
   * - w_band
     - 5.832 um
     - widening of the band, the whole sites that bring the top's utilization to 66% once the cells have grown (below)
   * - p_sram
     - 18.252 um
     - SRAM of 16.74 um (whole sites) behind a pin-access gap of 1.512 um
   * - h_mid
     - 9.720 um
     - 36 rows, which puts the mirrored north row's M4 lane pins on the tracks (the router reaches no M4 pin off them). At 32 rows global routing overflowed 1,179 edges (runs/top-placement.rst)
   * - h_strip
     - 1.080 um
     - 4 rows. The row along the tiles is kept out, and the row cutter drops strips of two rows or fewer

Tile column c stands at x = 4.320 + 55.296 c um. The die is 285.768 x 204.120 um (58,331.0 um^2, 1.40:1), with a core of 283.716 x 201.960 um (5,254 sites x 748 rows) and the long edges north and south (top floorplan report of the release run). Release 1.2's die was 291.546 x 204.120 um (59,510.4 um^2), whose outline had been frozen with a band widening of 8.046 um.

Tiles
~~~~~

The south row is placed R0 and the north row MX, so both rows' product edges face the mid channel and their south edges (reset and scan) face a strip. The lane runs west to east along both rows and crosses the gaps on M4 and M6 at the tiles' west and east edges.

Mid channel
~~~~~~~~~~~

The channel is 36 rows (9.72 um). Its partial sum runs on M4 (48 nm pitch, 202 tracks) and M6 (64 nm pitch, 151 tracks), 353 tracks in all, with M2 between the cells for the rest. The M8 supply pair over the middle of the channel meets the channel's M5 straps through via stacks of four rows of cuts: stacks of twenty rows left an M6 pad 1.6 um high at every M5 strap and took about 50 M6 tracks from the partial sum (runs/top-route.rst). The repairs add no buffers against crosstalk, which no limit asks for: on global routes they had added 7,600 and overflowed the channel. Global routing holds back a tenth of M2 to M5 and M7 for the detailed router's ways into cell pins, and nothing of M6, which reaches no cell pin (runs/top-closure.rst). The widest stretch carries 16 x 21 = 336 bits of partial sum plus 12 bits of control. The rows along the tile edges are kept out, because their rails lie on the tile edge where no via reaches them. The control pipeline runs in a lane of two rows along the bottom of the channel. Each column adder is fenced above it, centred on the product pins of its two tiles. The fences need the whole 55.296 um pitch, so no keep-outs are left between them.

West column and strips
~~~~~~~~~~~~~~~~~~~~~~

The west column, 3.294 um wide, holds the feeder and the lane registers of tiles 0 and 4, the AXI4-Lite slave, the register port, the control and status registers, the synchronizers, the top's reset registers and the clock divider. The AXI4-Lite pins stand at the west end of the south edge beside it.

The north and south strips are 4 rows each. They carry only the row's reset, ``scan_en``, ``test_mode`` and the scan links between chains. The row registers of the core reset stand in the strips near the tiles' reset pins.

East band
~~~~~~~~~

The six SRAMs (16.72 x 84 um, 269 pins on the west edge on M4, blocking M1 to M4) stand in two rows of three side by side, each with a pin-access gap on its west. The north row is placed R0 and the south row MX, so the read-data pins of both rows face the band between them. The band is about 34 um high between the SRAM rows and widens by 5.832 um over the full height west of the SRAMs. It holds the read capture, the pair register, the upstream addition, the saturation and the output registers. The ring input registers, the even and write registers and the written bits sit at its north end. The ring output runs to pins along the east edge within the band. The ring input comes from pins on the north edge above the band and runs south over the north SRAM row.

Top utilization
~~~~~~~~~~~~~~~

Utilization is the area of the placed standard cells, taps included and fill and decap cells left out, over the free core area. The free core area is the box around the rows and macros less every macro with its halo and every hard placement blockage, which at the top leaves the core less the tiles, the SRAMs with their pin gaps, the gaps between tiles, the kept-out edge rows and the keep-outs of the mid channel. The floorplan check (``make check-floorplan``) computes it so on the final DEF of each level. The top's floorplan is sized for:

   U_top = (A_cells x 1.12 + A_taps) / A_free

The floorplan takes A_cells = 3,492.8 um^2 from the scan netlist and A_taps = 94.7 um^2 placed. At 66% they need

   A_free = (3,492.8 x 1.12 + 94.7) / 0.66 = 6,070.6 um^2

The core less the fixed terms of the die gives that area once the band has widened by 5.832 um (108 sites), and the floorplan reports A_free = 6,076.6 um^2, 65.9% once grown. The growth of 12% is the one measured from the scan netlist to the final top when hold is padded only at the ends that miss (the clock tree record, section "Not kept"). The final top comes to 65.9% (README, from the floorplan check on the final DEF of the release run). Release 1.2 reached 66.5% in 6,562.2 um^2 of free area only because its route and tree steps padded about 3,500 hold ends that met hold already (*Area recovery*).

The band's logic fills 75.8% of its fence once grown, above the fence density of 0.65 that the placement aims at. The band routed without violations at that fill.

Layers and power
~~~~~~~~~~~~~~~~

The tile routes M1 to M6 and the top M1 to M7, so the top crosses a tile only north to south on M7. M8 and M9 carry the top's power mesh, which reaches each tile's M6 straps through M7 straps and the SRAMs' M4 pins through M5 straps. The top's own cells hang on M5 straps every 5.4 um. One more pair runs 1.2 um east of the tiles' east edge, over the band's widening, whose cells otherwise drew their current up to 5 um along the rails to the mesh's pair at its east side (*Power at full rate*). The M8 straps run east to west at a 10.8 um pitch, so that three pairs cross the band between the SRAM rows, whose north edge had 5 to 6% of drop with one pair. One more pair, 0.8 um wide, runs half a pitch above the mesh's last pair in the band along the band's north edge, over the band alone, since the band's top rows otherwise hang on 7 um of M5 strap. The SRAM grid starts 0.12 um in from each SRAM's west edge, which puts four pairs of M5 straps over every SRAM. The mesh keeps off the south strip, where vias down to M5 would block the tiles' south pins; three one-track M4 straps of VSS run along the strip and join its VSS stubs, which were otherwise fed only between the tiles (runs/top-power.rst). Every via stack from M5 to M8 has four rows of cuts: twenty rows leave an M6 pad 1.6 um high, which breaks the largest M6 width of 0.64 um and blocks the channel's M6 tracks (runs/top-signoff.rst). The M9 straps, 21.6 um apart, are the supply pins.

The tile's cells hang on M1 and M2 rails, M5 pairs every 5.4 um and M6 pairs every 5.4 um, which are its supply pins. The M5 pairs start 1.2 um from the west edge and stop at least 1 um short of the east edge, where the via stacks under a pair would block the router's way to the east M4 pins, so the last pair stands 3.8 um short. The port buffers along the east edge then have the tile's worst drop, 0.66% at full rate against its 1.0%. A 5.1 um pitch, which brings the last pair 1.4 um from the edge, took the drop to 0.5% but moved the tile's clock tree and outputs enough to cost the top 8 ps of setup and the tiles' clock offset its margin, so it was not kept (*Power at full rate*).

Power
~~~~~

Power is judged at the typical corner on the workload's activity over its stream of channels, which is the specification's throughput of one channel every cycle. The workload run spends most of its 3,412 ns on reset and on loading the tracking registers, so over the whole run a valid channel reaches the sample pins in only 31.9% of the cycles. Both levels' sign-off configurations therefore take the activity from 2,243.631 ns to 3,332.655 ns of the run. The window is derived from the bench's own run of the workload on the RTL, with a probe bound into the block that prints the sample, ring input and ring output valid at every rising clock edge (``tests/stream_probe.sv``):

* valid samples are sampled at edges 3,155 to 4,690 (1,536 beats without a gap), and valid outputs at edges 3,165 to 4,700, 10 cycles later
* the window starts at edge 3,164, which loads the first valid output, so every stage of the pipeline then holds the stream, and ends at edge 4,700, the end of the last valid output
* it is 1,536 cycles long, with a valid output on every beat, a valid sample on 1,526 beats (99.3%) and a valid ring input on 1,510 (98.3%)

``make power-window`` derives the window again and fails when a configuration's window leaves the stream or does not cover it, when the two levels differ, when the pipeline does not fill in 10 cycles, or when fewer than 95% of the window's beats carry a valid sample. Its fault case moves the top's start one cycle early and the tile's end one cycle short, and both must fail. The window is never moved to meet a power or drop figure.

A channel with valid 0 carries no data, so the feeder loads its lane samples, frame start and channel index, and the ring input its input register, only with a valid channel. The lanes, the tiles' multipliers and the column adders then stand still through idle beats. The tracking registers of every beam sit behind clock gates. The band's data registers keep load enables instead of gates: behind a gate and its tree they would be clocked about 40 ps after the band, which already takes the delay line's second stage. The sample registers in the tile and ``read_granted`` at the top are cloned (*Register cloning*). The figures of each power attempt are in *Power recovery*, and those at the stream in *Power at full rate*.

Pictures
~~~~~~~~

The pictures are drawn from the layouts and sign-off runs of release 1.4, the release build of commit 7d0e9df, by the scripts of ``make pictures``. The placed pictures show the cells and macros. The routed ones add the signal and clock wires, on M4 to M7 at the top and on M4 to M6 in the tile.

.. image:: images/essence_bf_placed.png
   :width: 480

.. image:: images/essence_bf_routed.png
   :width: 480

The top after placement (``make picture-top``) and after the final stage (``make picture-routed-top``), north up.

.. image:: images/bf_tile_placed.png
   :width: 240

.. image:: images/bf_tile_routed.png
   :width: 240

The tile after placement (``make picture-tile``) and after the final stage (``make picture-routed-tile``), north up, with the product pins along the north edge.

.. image:: images/essence_bf_vss_drop.png
   :width: 480

The top's VSS drop at the cells' pins in its sign-off run, over the workload's stream, from no drop (blue) to 2% of the supply (red), with the tiles and SRAMs outlined (``make picture-drop``).

Clocking
--------

* ``clk`` enters on the south edge. Every register of both levels is on ``clk``, except the AXI4-Lite slave. Each tile has its own clock tree.
* The top's clock is built by hand from the data flow (runs/top-clock.rst). A spine runs up the west column to the mid channel. The eight tile clock pins hang on an H of their own along the channel, so that all of them are clocked together. The top's registers wait on a delay line that all of them share, aimed at the tile's own insertion delay after the tile pins, and hang from a trunk along the channel with one tap per column, so neighbouring columns share all but their last branch. The band and the SRAMs hang on a hub at the channel's east end, and the west column and the divider's gate have taps of their own. The tree builder fills in only below the taps.
* ``axi_clk`` is a generated clock on the output of the divider's clock gate. A flop toggles every ``clk`` cycle and drives the gate's enable, so ``axi_clk`` rises at every second rising edge of ``clk`` and falls at the following falling edge (edges 1, 2 and 5 of ``clk``). The flop is loaded with 0 only until the first core reset has been seen, and then toggles through later resets, so ``axi_clk`` never stops.
* ``axi_clk_out`` is a generated clock on its output port, a copy of ``axi_clk``. The AXI4-Lite master runs on it, and the AXI4-Lite budgets count from that pin.
* Transfers between ``axi_clk`` and ``clk`` registers are synchronous single-cycle paths and carry no exception.
* In ``shift`` ``clk`` has a 5 ns period and ``test_mode`` forces every clock gate on through its test enable, the divider's gate included, so every scan flop shifts on ``clk``.
* Uncertainty is 21 ps for setup and 8 ps for hold in both modes. Timing is closed at SS 0.63 V 100 C, hold also at FF, with 5% OCV.

Resets
------

``rst_n`` enters a ``sync_cell`` on ``clk`` and ``s_axi_aresetn`` one on ``axi_clk``. Every register behind them resets synchronously, because the kit's scan flop has no asynchronous reset. The core reset runs through the synchronizer, two registers at the top, one register per tile row and one inside the tile. The AXI4-Lite slave samples the synchronizer's output on ``axi_clk`` and closes its readies by the first ``axi_clk`` edge at or after a+2, so the second register keeps the register port out of reset until no handshake can complete any more, whatever the phase of ``axi_clk``. The feeder and the ring input registers take the reset one cycle later than the rest of the top, so that they accept nothing until the tiles are out of reset. Every clock gate's enable includes its domain's reset, so gated registers are reset too.

The minimum lengths cover every pipeline and handshake that a reset must clear:

* ``rst_n``, 8 ``clk`` cycles. The AXI4-Lite slave must see the core reset at an ``axi_clk`` edge (at least 2 cycles) and drop a waiting request, up to 5 edges after the first edge that samples ``rst_n`` low, before the register port leaves reset. The register port must drop its acknowledge, and every gated register needs one edge with its gate open. The delay of the tile's reset tree does not shorten the pulse.
* ``s_axi_aresetn``, 4 ``axi_clk`` cycles. The slave takes its valids low from the synchronizer's output and resets one edge later, but a tracking read accepted just before the reset still runs in the core and finishes up to 10 ``clk`` cycles after acceptance. With 4 cycles the next acceptance comes at least 14 ``clk`` cycles after the last, when the core has finished it.

Scan
----

The tile has 4 chains and the top 16. Top chain j runs through a segment of the top's own flops, then chain j mod 4 of tile j div 4 and the same chain of tile (j div 4)+4. The tile's chains are balanced within 10%, and the top's segments are one sixteenth of its flops each, so the top's chains are balanced within 10% as well. ``scan_en`` and ``test_mode`` are ports at both levels. The scan ports stand in the RTL, tied off until the flow stitches the chains.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
   * - utilization
     - 72%
     - 66% (definition above)
   * - SLVT cells
     - at most 32%
     - at most 32%
   * - static IR drop
     - 1.0%
     - 2.0%
   * - routing layers
     - M1 to M6
     - M1 to M7, power on M8 and M9

The IR-drop limit of 3% is shared between the levels, since their drops add. Each SRAM is taken at 3.5 mW at full rate, 21 mW for the six. LVT and RVT cells are free.

RTL freeze
----------

The RTL was frozen at commit 274bf6f. With that RTL coverage passed the sign-off's bar of 90% for lines and for branches at both levels, for the tile in runs/tile-signoff.rst and for the top in the coverage check run with the testbench, and the mutant check passed at both levels.

After the freeze an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it gives that reason. The changes since the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 93bcb28
     - The feeder loads its lane samples, frame start and channel index, and the ring input its input register, only with a valid channel (the idle-beat hold).
     - The power report of release 1.1 showed the tiles' multipliers, the column adders and the pairing registers toggling on idle beats, which carry no data (*Power recovery*).

Each change reran the model, the testbench, coverage, the mutants and both equivalence proofs, and kept the latency at 10 cycles on every beam.

Release 1.4 is frozen, and its RTL, testbench, model and workload files stay as released, so the release build still makes its databases. The one change since is the sticky status bit ``saturated`` of *Essence-BF change request: saturation status*, and that request is the reason for the patched RTL in eco/. The change is made as an ECO. eco/rtl.patch holds the RTL change, eco/tb.patch and eco/model.patch the testbench's and the model's, and ``make eco-sources`` applies all three with ``patch -p1`` to a copy of rtl/, tb/, model/ and the test cases in the build folder. The ECO's design configurations point at that copy.

Release 1.5 is frozen in the same way, and its three patches stay as released. The control bit ``saturation_mask`` of *Essence-BF change request: saturation mask* is the reason for three more, eco/mask_rtl.patch, eco/mask_tb.patch and eco/mask_model.patch. ``make metal-eco-sources`` applies them after release 1.5's patches to a second copy in the build folder, and the metal-only ECO's design configuration points at that copy.

Saturation status
-----------------

The bit tells the control software that a channel left on the ring with a clamped sum (*Essence-BF interface*, section Status). Its event reaches the bit 6 edges after the output edge E, where the request allows 8.

* Each beam's saturator in the output stage already detects the overflow, since the two top bits of its 25-bit sum then differ. A flag register beside each beam's output registers (``overflow_flag``, eight in all) is loaded at E with the I or Q overflow of that beam, gated by the same ``live`` term (valid and out of reset) that zeros the output registers. It needs no reset of its own.
* At E+1 the eight flags are combined into ``saturation_event``. Taking the OR from registers keeps it off the path from the adders to the output registers.
* The event travels west on the control pipe's wire stages, four registers beside ``underrun_stage`` (``saturated_stage``, E+2 to E+5), because the register port sits in the west column and the output stage in the east band.
* The register port sets ``saturated`` at E+6. An event wins over a clear at the same edge, as for underrun and unpaired.

Underrun takes the same way west in 5 edges, because its event is registered at E itself. Saturation takes one edge more for the OR. The flag follows ``live`` and the event register resets with the output stage, while the wire stages and the bit reset with the register port, so an event in flight at a core reset is cleared before the reset ends.

The ECO design differs from the released one as follows:

* The top gains 14 registers (8 flags, the event, 4 wire stages and the status bit), an OR of eight inputs, the bit's set and clear logic and one more bit in the status read data. The tile's RTL is unchanged.
* The ports, the sample path, the latency, the other registers and bits and their timing stay as released.
* The testbench's reference models the bit with a delay of 6 edges, so every status read checks it, and the saturation run adds directed tests of its edge, its limits, its clear and its resets. The workload clamps 968 sums, so its status after the run is 0x8 where release 1.4 read 0.
* The tile's ECO configuration adds a small bench of its own (``bf_tile_lane_tb``, in eco/tb.patch) that checks the lane and reply outputs at the tile's pins. The top leaves the last column's lane outputs open, so a mutant of their register select survived the top's bench alone.
* The model sets the bit when a clamped channel leaves, as it sets underrun and unpaired without their delay to the status register. ``make eco-sources`` checks that the patched model writes the released workload's stimulus and ring outputs byte for byte.

Saturation mask
---------------

The mask lets the control software run calibration tones that clip the ring output without setting ``saturated`` (*Essence-BF interface*, sections Control and Status). It is bit 2 of the control register and is made in the metal layers of release 1.5's top, from its spare cells.

* ``saturation_mask`` is a register of the register port beside ``upstream_enable`` and ``apply_hold``, loaded from bit 2 of the same control write and cleared by the same reset. The control read data gains it at bit 2.
* The set term of ``saturated`` becomes ``saturation_event && !saturation_mask``, and the clear is unchanged. The mask is sampled where the event reaches the bit, so a masked event is dropped. A channel that leaves at edge O is judged by the mask held before O+6, so with the mask register changing at edge E the old value covers channels leaving up to E-6 and the new one those from E-5. Judging each channel at its output edge would need seven more flops in the west column.
* Nothing else changes, and the tile is untouched.
* The testbench's reference holds the mask with the other control bits, so every control read checks bit 2 and every status read checks bit 3 under the mask. The saturation run adds a named directed test for each case of the request, the mask written at each edge from O to O+7 of a clamped channel among them, and the workload run checks that the mask stayed 0 and the status still ends 0x8.
* The model drops a clamped channel's event when the mask is 1 before its output edge, since it keeps no delay to the status register.

ECO on the layout
-----------------

The change is made on release 1.4's routed databases, which the released scripts still build, so that what was closed stays closed and the change can be read cell by cell. ``make eco-start`` first checks that the rebuilt final DEF, netlist and GDS of both levels are release 1.4's, by the sha256 hashes in eco/start.sha256 that were taken from the release build. The ECO then runs as stages of its own in ``build/eco``: the tile's (``make eco-tile-stage``) and the top's (``make eco-top``), each followed by the released final stage, GDS streaming and, for the tile, the timing views. No released cell moves or is removed.

Top
~~~

* The patched RTL is synthesized as the released top is (``make eco-synth-top``), and that netlist is the ECO's ``files.synth``.
* The new logic reads the clamp decisions that the released saturators already make. ``flow/eco/saturation_patch.py`` finds, for each beam's I and Q, a net of the released netlist that carries the decision wherever the output stage is live, by simulating each output-register cone on biased random register states against the clamp condition computed from the registers. It proposes the taps; the sign-off's two equivalence checks of the ECO netlist against the patched RTL prove them.
* A tap is read from a copy of the gate that drives it, placed beside that gate, so that the released net, which feeds a beam's 24 output registers with about 20 ps to spare, takes no new load. Where the net carries the complement of the decision and the kit has the complementary cell, the copy is that cell.
* The flags, the event, the wire stages, the status bit and the bit's read are written as a small patch module on those taps and on the released registers that they read, and synthesized with the flow's libraries and constraints on the taps' late arrival (``make eco-patch-top``): 49 cells, 14 of them flops. Each flop takes its scan twin, the clock leaf and scan enable of the released register beside which it is placed (a flag beside its beam's output registers, the event beside ``underrun_event``, each wire stage beside the underrun stage of its rank, the bit beside ``underrun``), and joins that register's scan chain right after it. Resets and the live condition are tapped where their repeater trees pass nearest to each new register.
* The ECO stage places the new cells in free sites, routes only the nets that the change touches, and routes again the released nets that the router pushed far round the new cells. A repair round then fixes slew and load on the new nets and setup and hold on the ends that missed them, with the released ECO's margins (10 ps for setup, 8 ps for hold); a released cell may only change its threshold flavour there, so that it keeps its place. Every change is listed in ``eco/eco_cells.rpt``.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made in the metal layers alone. A group is a small cluster of unused gates and scan flops with its own tie cells, placed in free sites of the routed layout without moving any cell. ``flow/eco/spares.tcl`` places the groups at either level, each level giving its own spacing, bound and places to avoid. The tile's ECO stage (``make eco-tile-stage``) and the top's ECO stage call it.

Mix of a group
^^^^^^^^^^^^^^

We sized a group for the fixes that a metal-only change typically needs: a missing inversion, a gating or select term, a compare bit, a buffer for a long wire or a hold repair, and a register for a sticky flag or an extra pipeline stage. Every group holds the same 17 cells in one threshold flavour.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied
     - output
   * - ``sdf``
     - SDFHx1
     - 2
     - low (CLK, D, SE, SI)
     - QN open, never loaded
   * - ``inv``
     - INVx2
     - 2
     - high
     - low
   * - ``buf``
     - BUFx2
     - 1
     - low
     - low
   * - ``nand2``
     - NAND2x1
     - 2
     - low
     - high
   * - ``nor2``
     - NOR2x1
     - 2
     - high
     - low
   * - ``aoi21``, ``aoi22``, ``oai22``
     - AOI21x1, AOI22x1, OAI22x1
     - 1 each
     - high
     - low
   * - ``oai21``
     - OAI21x1
     - 1
     - low
     - high
   * - ``ao22``
     - AO22x1
     - 1
     - high
     - high
   * - ``xor2``
     - XOR2x2
     - 1
     - high
     - low
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     - none
     - the group's two tie nets

* The kit has no 2:1 mux. AO22x1 with one of the group's inverters on the select stands in for it: A1 and A2 take the first input and the inverted select, B1 and B2 the second input and the select.
* The flop is the scan flop of the chains, so that a flop taken into service can also be stitched into a chain.
* The thin cells (``xp`` sizes) stay out, as they do in synthesis, because their crowded pins are hard for a later change to reach. XOR2x2 is used because it is smaller than XOR2x1 in this kit (0.160 against 0.175 um2).
* Each gate's inputs sit at its least-leaking input state in the kit's typical Liberty. That state is the same in all three flavours but for XOR2x2 in SLVT, where both inputs low leak 0.5% less than both high. The flop's clock and scan enable are held low instead, so that it never loads.
* The TIEHI net has 23 loads and the TIELO net 16, well inside the tie cells' 46 fF limit.
* Outputs are left open. Every spare instance and both tie nets are dont_touch, and the cells are placed FIRM (FIXED in the DEF). No spare is on the clock tree.

The top's flow leaves spare flops free of dont_touch until the clock tree is built, because a dont_touch flop stops the tree builder. Here the tree is already built and nothing after the spares builds it again, so the flops are dont_touch like the rest. The final stage's ``global_connect`` and filler placement run on them without complaint.

Spacing and count
^^^^^^^^^^^^^^^^^

The core is cut into bins of the level's pitch, and every bin whose logic holds at least 200 cells gets one group near the centre of that logic. Within the search distance of that centre (2 um by default), the group goes where the rows have the most free sites in a 6 x 6 um window, since free sites mean fewer pins and wires to pass. Its cells take the nearest legal sites, tie cells first, within 8 um of its centre, or up to 24 um where the rows are full. Groups are then added for the cells that still lie beyond the bound, until every standard cell's centre lies within the bound of every cell of its nearest group, as a Manhattan distance. The script stops with an error if it cannot reach the bound.

.. list-table::
   :header-rows: 1

   * - level
     - pitch (um)
     - groups
     - bound (um)
     - farthest cell (um)
     - kept free
   * - tile
     - 18 x 19 (3 x 5 bins)
     - 15
     - 25
     - 24.52
     - the released global route's tightest place and 2 um around it
   * - top
     - 30 x 30
     - 27 (21 in bins, 6 for the edge strips)
     - 50
     - 49.60
     - three boxes in the band and the mid channel's east end

At the tile, the bound is set by the corners of the die. We tried three spacings:

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - groups
     - area (um2)
     - farthest cell (um)
   * - 27 x 24
     - 8
     - 17.379
     - 29.70
   * - 18 x 24
     - 12
     - 26.069
     - 28.19
   * - 18 x 19
     - 15
     - 32.586
     - 24.52

We took fifteen groups, the fewest that keep every cell within 25 um of a whole group. By the kit's wire values, 25 um of signal wire is 0.81 kohm and 4.3 fF, or 1.7 ps of wire delay. The tile's route has no overflow, and its tightest place, (6.8, 85.5) to (9.1, 87.8) um at 82% of what detailed routing can fill, is kept free of spares with a 2 um margin.

The top's logic lies in the channel between the two rows of tiles, the west column, the band between the SRAM rows, and one-row strips along the north and south edges. The strips lie about 100 um from the channel, so they need groups of their own at any smaller bound. The top's settings stand in its ECO stage. Three boxes stay free of spares there: the saturators of the band, the last column's adder where it meets them, and the mid channel's east end, where the released global route is fullest. A first placement put two groups among the saturators, and the router's detours round them cost the ring output registers 170 ps (runs/eco-saturation.rst).

Flavour
^^^^^^^

A group takes the flavour that covers the most cell area within 3 um of its centre. A spare that is taken into a fix joins the paths around it, which synthesis and repair made LVT or SLVT where they needed the speed, and a metal-only change cannot change a cell's flavour later. Where RVT dominates, as in the tile's south half and almost all of the top, the group stays RVT. The cost is leakage: a group leaks 2.3 nW in RVT, 22 nW in LVT and 220 nW in SLVT at the typical corner with its inputs tied, by the kit's Liberty. At the tile, eight groups are RVT, four LVT and three SLVT, about 0.8 uW together, and sign-off's leakage rose from 89.7 to 90.2 uW.

Area and utilization
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - level
     - spare cells
     - area (um2)
     - share of cell area
     - utilization before
     - utilization after
   * - tile
     - 255
     - 32.586
     - 0.88%
     - 72.70%
     - 73.33%
   * - top
     - 459
     - 58.655
     - 1.50%
     - 65.76%
     - 66.72%

Utilization is cells and taps over the core at the tile, and over the core less the macros and their halos (6,076.6 um2) at the top, as each level's summary gives it. The tile's band of 72 +/- 2% left about 65 um2, and the spares take half of it, so that a later change with new cells still fits in the band.

The figures are the ECO stages' reports (``spares.rpt``) of the trial build of the ECO on a clean rebuild of a137014 at 8 threads, whose start equals release 1.4 byte for byte (runs/eco-saturation.rst); the release run's own figures are in runs/release-1.5.rst. At the top, utilization before the spares counts the change's cells already.

Frozen
~~~~~~

Each ECO configuration names its start and what must not change.

* Tile: ports, pins, pin order, outline, placement, clock tree and logic are kept. The spare cells are listed as exceptions, since they are new cells whose outputs load nothing.
* Top: ports, pins, pin order, outline, placement and clock tree are kept, with the change's 14 registers as exceptions of the clock tree, of which they are new sinks. Logic and netlist cannot be kept: bit 3 of the read-data register gets a new input, and so does the scan input of each register that a new flop now precedes in its chain.

Utilization with the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's top came to 65.6% against the 66% of its floorplan, 0.3 points below the 65.9% that the 12% growth predicts, because its last repairs changed only the cells of failing paths. The change's cells add 0.1 point (about 8 um^2 with the tap copies), and the spare groups 1.0 point (58.7 um^2), so the ECO top comes to 66.7%. The tile goes from 72.7% to 73.3%, inside its band of 72 +/- 2%, with its spares alone.

Metal-only change on the layout
-------------------------------

The saturation mask and the AXI4-Lite reset timing are made on release 1.5's routed top in the metal and via layers alone, in one stage: every cell keeps its master and its place, fill included, the new register and gates are spare cells, and only the nets that the change connects are routed again. The tile does not change. ``make metal-eco-start`` first checks the rebuilt final DEF, netlist and GDS of release 1.5's top against the hashes in eco/metal_start.sha256, taken from release 1.5's release build.

* The change is a table of pins and the nets they join (``flow/eco/saturation_mask.tsv``), written from the released gates of ``upstream_enable``: the mask's next state is the same 2:1 choice on the control register's load enable, its reset the same core reset, its read-back an OR term on bit 2 of the read-data register, and the status bit's set term gains the mask through the enable that already carries the core reset.
* All nine cells come from group ``spare_01`` beside the register port. The mask register hangs on ``clknet_leaf_2_clknet_clk_west_1``, the ``clk`` leaf of ``upstream_enable``, ``saturated``, ``underrun`` and ``unpaired``, and joins the scan chain between two flops of that leaf.
* The AXI4-Lite reset's table (``flow/eco/axi_reset.tsv``) follows after the mask's. The slave's 13 gates that read the reset register's output read its OR with the synchronizer's output instead (inverter, NAND2 and an INVx2 to drive them), and each response valid's output buffer takes a NOR2 of the response register and the synchronizer's output. The five cells come from group ``spare_00``, 8 um north of the slave.
* The router holds only special wiring, so the stage (``make metal-eco-top``) reads the released DEF in a session of its own, turns every wire that the change does not touch into special wiring, and routes the changed nets alone on M2 to M5. Their wiring is spliced into the released DEF, and the released final stage reads the result.
* Setup at SS and hold at FF must keep release 1.5's margins (10 ps for setup, 8 ps for hold) with no cell added. A tapped net's new branch loads its driver, so the taps avoid drivers on paths with little slack.

The metal-only configuration keeps ports, pins, pin order, outline, placement, clock tree, base layers and logic, with the status bit, bit 2 of the read-data register, the register after the mask register in its scan chain, the mask register, every register of the AXI4-Lite slave and its ready and valid outputs as exceptions. Its netlist cannot be kept, because released pins move to the change's nets. Its ``layers`` hold what the change leaves untouched: the supply layers M8 and M9 and the vias V7 and V8. The changed nets lose their released wires as a whole, which reached up to M7.

Change from the first plan
--------------------------

The first plan fed the tiles from the north and south strips. The feeder's column delays, the register bus and the chained read data ran along the strips, which were sized from their wires at about 22 rows each. Two faults followed:

* With strips that wide, the top's placeable area was about twice its cell area, so the top could not reach 66%.
* ``apply_hold`` was taken from the control register when a column saw its frame start. A change of ``apply_hold`` between the frame starts of two columns applied a steering update in some antennas and not in others.

The lane now passes through the tiles. The column delay is the lane register in each tile, ``apply_hold`` travels in the lane beside the samples, and the strips shrink to a few rows (4 in the floorplan, since the row cutter drops strips of two rows). The feeder, the AXI4-Lite slave, the register port and the synchronizers move to the west column. The lane and the read reply add about 150 flops to each tile.
