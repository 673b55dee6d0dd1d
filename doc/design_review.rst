Essence-BF design review
========================

The plan was reviewed against the specification's targets by working concrete cases through it, and each fault found was fixed in the plan. Rows 1 to 17 are the faults found in the first plan. Rows 18 to 22 are the cases worked through the change that passes the lane through the tiles. Rows 23 to 26 are faults that the testbench, the top's first placement and its floorplan found after the first synthesis. Rows 28 to 31 are the case worked through the saturation status change and the findings of the review of release 1.4. Rows 32 to 36 are the cases worked through the saturation mask as a metal-only change on release 1.5's layout, and rows 37 to 40 the findings of the review of release 1.5. Rows 41 to 45 are the findings of the review of release 1.6 that reach the layout and the cases worked through their change. Where a later change altered a first fix, the row gives the fix as it now stands.

"Bench" names a run of the top-level testbench (``bench run test=NAME``). The floorplan target script runs as ``make check-floorplan``, the four-state reset simulation as ``make four-state-reset`` and the scan shift simulation as ``make scan-shift-tile``. Global-route congestion is reported by the top's route stage, and the first synthesis is recorded in runs/first-synthesis.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The sample was registered only in R2 while the weight came out of R3, so R4 multiplied the sample of channel n+1 by the weight of channel n, in every beam.
     - serious
     - A second sample register in R3, beside the weight register. It drives the partial products.
     - bench run test=workload, bench run test=tracking
   * - 2
     - Every tile registered the products of channel n at the same edge, so the chain added the products of channels n+1 and n+2 in columns 2 and 3 to those of channel n in columns 0 and 1.
     - serious
     - The lane passes through the tiles with one register in each, so tile c sees a channel c cycles after tile 0. The chain adds one column per rank, and the latency is 10 cycles for every beam.
     - bench run test=workload, latency report
   * - 3
     - Two stacks of three SRAMs are 3 x 84 = 252 um tall, more than the die, and the west stack's pins faced the tiles.
     - serious
     - Two rows of three side by side, north row R0 and south row MX, with their read pins facing the east band level with the mid channel.
     - floorplan target script
   * - 4
     - A 59 x 96 um tile holds about 4,078 um^2 of cells at 72%, but 37,000 cells with their scan flops, taps, clock tree and repair need 4,450 to 4,950 um^2 (79% to 87%).
     - serious
     - Tile outline from the scan netlist's cell area, grown by the measured 9% for clock tree and repair, plus taps, over 72%. It is now 54.918 x 95.040 um on whole rows and sites.
     - first synthesis, floorplan target script
   * - 5
     - The stage with column 3, the upstream addition and the saturation needed about 550 ps against about 540 ps at SS, and the planned stages ranged from 350 to 550 ps, far beyond the 50 ps balance.
     - serious
     - One column per rank (R6 to R9, about 350 ps each), the upstream addition and saturation alone in R10, and light stages trimmed by area and Vt recovery.
     - stage-balance report
   * - 6
     - Reading the ring buffer when the even channel entered the feeder meant holding three pairs at once (2,304 flops).
     - serious
     - The read is timed from the top's control pipeline at t+7, so one 768-bit pair register captures the pair just before it is used.
     - bench run test=workload, bench run test=ring_stall, first synthesis
   * - 7
     - Each tracking register was applied at its own next frame start, so an update of 16 writes (at least 64 cycles) could straddle a frame start and mix old and new weights across antennas.
     - serious
     - ``apply_hold`` in the control register holds pending writes, clearing it releases them together at the next frame start, and apply_waiting in the status register shows the wait. ``apply_hold`` now travels in the lane (row 19).
     - bench run test=apply_hold, bench run test=tracking
   * - 8
     - No AXI4-Lite clock left the block, so a master with its own divide-by-two could run on the other phase and miss every AXI4-Lite port by about 1 ps before any wire.
     - serious
     - ``axi_clk`` is driven out on ``axi_clk_out``, and the AXI4-Lite budgets count from that pin.
     - every bench run drives the master from ``axi_clk_out``, among them bench run test=axi_errors
   * - 9
     - The synchronous reset never reached the gated tracking registers, whose gates open only on a write or a frame start, so they kept old or unknown values after ``rst_n``.
     - serious
     - Every clock gate's enable includes the reset of its domain, and the minimum reset length counts that edge.
     - four-state reset simulation, bench run test=resets_core
   * - 10
     - Ring buffer addresses carried no mark of being written, so after a reset or an upstream stall old partial beams went out with valid set.
     - serious
     - A written bit per address, set by the write and cleared by ``rst_n`` and by the read. A read of an unwritten address adds 0 and sets underrun. The tag of row 20 completes this.
     - bench run test=resets_core, bench run test=ring_stall
   * - 11
     - After ``rst_n`` in mid-frame, channels arrived valid without a frame start and the phase counted from its reset value, so every weight was wrong until the frame ended.
     - serious
     - Each tile drives zero products until its first valid frame start after ``rst_n``.
     - bench run test=resets_core
   * - 12
     - ``upstream_enable`` was held in the AXI4-Lite slave, so ``s_axi_aresetn`` alone changed what the ring carried.
     - serious
     - Control and status registers are in the core domain behind the register port and are reset by ``rst_n`` only.
     - bench run test=resets_axi
   * - 13
     - A reset of one domain during a transfer between ``axi_clk`` and ``clk`` could still write a shadow register after the transfer had been reported as dropped.
     - minor
     - The interface specification states cycle by cycle which transfers are executed, which answer SLVERR and which lose their response when a reset overlaps them.
     - bench run test=resets_core, bench run test=resets_axi, bench run test=resets_both
   * - 14
     - A lead of exactly the write pipeline put a read and a pair write on one address in one cycle.
     - minor
     - The read takes the port and sees the address before the write, and the write waits one cycle. The lead window (-3 to 508) allows for that wait.
     - bench run test=ring_lead
   * - 15
     - The mid channel's 620 tracks counted M2 under cells. M4 and M6 give about 364 tracks for a bus of 304 to 336 bits.
     - minor
     - Channel of 37 rows (9.99 um) with the chain on M4 and M6. A channel of 32 rows overflowed 1,179 edges in global routing.
     - global-route congestion
   * - 16
     - Strips of 4 um held about 145 tracks against about 147 wires before scan and resets.
     - minor
     - The feeder's column delays, the register bus and the read replies now run in the lane through the tiles, so the strips carry only reset, scan and test wires in 4 rows.
     - global-route congestion, floorplan target script
   * - 17
     - A 59 x 96 um tile is off the row and site grid and leaves partial rows at the channel.
     - minor
     - Tile outlines on whole rows and sites.
     - floorplan target script
   * - 18
     - The first window allowed a lead of 510, at which the pair of channel c+512 overwrote the unread pair of channel c.
     - serious
     - The upper end of the window is derived from the pipeline. The pair of c+512 is written no earlier than 515 cycles after ring channel c, and the read of c comes 7 cycles after its samples, so the lead is at most 508.
     - bench run test=ring_lead (both ends)
   * - 19
     - ``apply_hold`` was read from the control register when each column saw its frame start, so a change between two columns' frame starts applied an update in some antennas only.
     - serious
     - ``apply_hold`` is sampled with the channel at R1 and travels in the lane beside it.
     - bench run test=apply_hold
   * - 20
     - After an upstream stall, pairs written 512 channels earlier still had their written bit set and were added to the wrong channel without underrun.
     - serious
     - A tag bit (channel bit 9) per address. A read hits only if the tag matches the channel.
     - bench run test=ring_stall
   * - 21
     - With strips of about 22 rows the top's placeable area was about twice its cell area, so the top could not reach 66% utilization.
     - serious
     - Lanes through the tiles, strips of 4 rows and the feeder in a west column. Row 26 gives the column's width.
     - floorplan target script, first synthesis
   * - 22
     - Grouping paths by their edge from the feeder mixed functions across columns, since tile c's ranks come c cycles after tile 0's, so the stage-balance figure compared unlike paths.
     - minor
     - Stages are grouped by function, by the rank of the endpoint, from R1->R2 to R9->R10 across all tiles and columns, with the lane paths in R1->R2.
     - stage-balance report
   * - 23
     - The AXI4-Lite slave saw the core reset one register after the top's first core reset register, so a handshake could complete up to two ``clk`` cycles after the register port had entered reset. A transfer was then accepted while the logic behind the port was in reset.
     - serious
     - The slave samples the synchronizer's output, and the core logic enters reset one edge later, so the readies are closed before the register port resets.
     - bench run test=resets_core, bench run test=resets_both
   * - 24
     - The SRAM address, enable and write pins were driven through the port arbitration and an address mux whose select had a fan-out of 94, about 80 um from the band, which missed setup by about 290 ps at placement.
     - serious
     - The pins are driven straight from registers. The port decision is taken a cycle ahead, and a write that has waited one cycle takes the port from the next read.
     - bench run test=ring_stall (dropped reads), placement timing (runs/top-placement.rst)
   * - 25
     - ``s_axi_rdata`` changed after an AXI4-Lite reset dropped a read response.
     - minor
     - The read-data register loads only outside reset.
     - bench run test=resets_axi
   * - 26
     - With a west column of 5 um and strips of two rows, which the row cutter drops, the top could not reach 66% utilization.
     - serious
     - The west column is cut to the wires that run along it (1.998 um at placement, 3.294 um once the routed top overflowed at 2 um), and the strips are 4 rows.
     - floorplan target script (top utilization 65.4% at the final top), runs/top-route.rst
   * - 27
     - The repair on global routes buffered 7,300 nets into and over the tiles against crosstalk, which no limit asks for, and the M5 to M8 via stacks under the channel's M8 pair blocked a third of its M6 tracks, so the mid channel overflowed and the top could not route.
     - serious
     - No crosstalk buffers, four rows of cuts in every M5 to M8 stack, and a mid channel of 36 rows that puts the north tiles' M4 pins on the tracks.
     - top route with no router violation (runs/top-route.rst)
   * - 28
     - The status bit's change request was worked through the released layout: a flag computed from a second set of adders, or read from the output registers' values, either adds about 1,000 cells on the critical output paths or cannot tell a clamped sum from one exactly at 2^23 - 1 or -2^23.
     - serious
     - The flags read the released saturators' clamp decisions through copies of the gates that make them, and the OR, the wire stages and the bit follow on registers (6 edges, 8 allowed).
     - bench run test=saturation (saturated_limits and saturated_edge), both equivalence checks of the ECO top, runs/eco-saturation.rst
   * - 29
     - The timing correlation and the drop trials of release 1.4 ran from scratch scripts outside the repository, so the figures behind the hold margin could not be repeated.
     - minor
     - The comparison is a make target with a fault case, run on the released and the ECO layouts.
     - make timing-correlation, make eco-timing-correlation (runs/timing-correlation.rst)
   * - 30
     - The README listed the SRAM's typical-only view as a pending item, which signoff/pending did not hold.
     - minor
     - It is a listed weakness under its own heading, since no check fails on it.
     - README, section Known weaknesses
   * - 31
     - The top's utilization of 65.6% stood against the plan's 66% without a word on where it lands after the ECO.
     - minor
     - The plan gives it: 66.7% with the change's cells and the spare groups.
     - floorplan target script on the ECO top (make eco-check-floorplan), plan section Utilization with the ECO
   * - 32
     - The event reaches ``saturated`` 6 edges after its channel leaves the ring output. With one mask register at the bit, a clear within 5 edges after a masked channel leaves lets that channel set the bit, so a mask defined at the output edge would need 7 more registers in the west column.
     - serious
     - The mask is defined where the event reaches the bit: an event that arrives while the mask register holds 1 is dropped, and the interface states the channel boundary of a set and a clear in core clock edges.
     - bench run test=saturation (mask_boundary sets and clears the mask at each edge from the output edge to 7 edges after it, mask_drops_event), interface section Status
   * - 33
     - The west column holds ``clk`` leaves and the divided ``axi_clk`` leaves. On an ``axi_clk`` leaf the mask would load on every second edge, which the bench does not see, and the control pipe's leaves run 13.4 ps later at FF on a span with little hold margin, where a metal-only change can add no hold buffer.
     - serious
     - The mask register is a spare flop of group ``spare_01`` clocked from ``clknet_leaf_2_clknet_clk_west_1``, the ``clk`` leaf of ``upstream_enable`` and the status bits (``apply_hold`` is on the neighbouring ``clk`` leaf), and is stitched between two flops of that leaf in their chain.
     - both equivalence checks of the metal-only top, its clock and hold checks in both modes, its scan shift simulation
   * - 34
     - Keeping ``logic`` with only ``spare_*`` excepted fails at the read-data register's bit 2, the status bit and the flop after the spare in its chain; copying release 1.5's exceptions would waive 14 registers; ``layers`` over every signal layer fails, because spare pins are reached on M1 and M2.
     - serious
     - The ``[frozen]`` table keeps ports, pins, pin order, outline, placement, clock tree, base layers and logic, names exactly the three registers with a new next state and the spare flop, and holds the layers that the change leaves untouched (M8, M9, V7, V8).
     - frozen check of ``essence_bf_metal_eco``: cells added, removed, resized and moved all 0
   * - 35
     - A clocked spare flop's D pin is an end that the stage-balance rank table does not place, so the report would fail on it, and the power report would count the used spares as spare power.
     - serious
     - The used spare cells join the rank table by exact name as register-port registers, and the power report counts them as logic.
     - stage-balance report of the metal-only top with every end ranked, its power report with the unused spares' figure
   * - 36
     - Nothing committed recorded release 1.5's top DEF, netlist and GDS, so a rebuild that differed from what shipped would still pass ``base_layers`` against a base that is not the release's.
     - serious
     - ``eco/metal_start.sha256`` holds their hashes, taken from release 1.5's release build, and make checks the rebuilt start against them before the stage.
     - make metal-eco-start, runs/metal-eco-mask.rst
   * - 37
     - CI rehearsals of release 1.5 took 42 and 45 minutes against the aim of 30, because make ran every check one after another, the four function sign-offs alone for 27 minutes, and release 1.6 adds to it.
     - minor
     - CI runs its steps in three lanes side by side, the layouts in the first at 8 threads and the checks in the other two at 3, each step waiting for the steps that build its inputs. ``make signoff`` does the same in two lanes.
     - CI rehearsal of 29 minutes 40 seconds with the metal-only stage (runs/ci-time.rst), the release run's step times (runs/release-1.6.rst)
   * - 38
     - The frozen check counted 1,056 nets rerouted on release 1.5's top, new and released together, with no split.
     - minor
     - A script splits a frozen check's rerouted nets by kind from its own start and final DEF: 80 new, 54 tie nets of the spares, 115 tapped, 6 routed again by the detour pass, 801 moved aside by the router. It runs on the metal-only top too.
     - ``make rerouted-nets-fault``, runs/eco-saturation.rst, runs/metal-eco-mask.rst
   * - 39
     - The equivalence checker's name stood in a build folder of eco/reports.mk, and the simulator's in the header of the committed SAIF test cases.
     - minor
     - The folder is ``build/eco/equiv``, and the SAIF files carry no program name.
     - a search of the repository outside tools/ for the four tools' names finds none
   * - 40
     - The README gave the flow's top setup as up to 2.7 ps better than sign-off, and the release record 3.2 ps, without saying which layout each came from.
     - minor
     - Each figure names its layout: 2.7 ps on the released layout, 3.2 ps on release 1.5's ECO layout.
     - README, section Status; runs/release-1.5.rst
   * - 41
     - During an AXI4-Lite reset ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed 1 after edges α, α+1 and α+2, because the slave cleared them from the register after the synchronizer. A master whose ready was 1 then completed a response handshake inside the reset, against the AXI reset rule.
     - serious
     - The valids at the pins are gated by the synchronizer's output, so they are 0 from α+1, and the slave restarts from that output at α+2, so it counts no handshake while the valids are masked. Made in the metal and via layers with five spare cells of group 00.
     - bench run test=resets_axi (directed tests reset_held_response, reset_ready_alpha1, reset_late_ready), the sign-off of ``essence_bf_metal_eco``
   * - 42
     - A response that reaches the slave at α+1 is loaded there, since nothing in the slave knows of the reset at that edge, while its valid is already masked. ``s_axi_bresp``, or ``s_axi_rresp`` and ``s_axi_rdata``, then change with the valid at 0.
     - minor
     - None in the design: only the synchronizer's first stage knows of the reset at α+1, and it must feed nothing but the second. The interface states the load at α+1 as part of the reset's timing.
     - bench run test=resets_axi (directed test reset_masked_response)
   * - 43
     - Each gated valid is the AND of two registers on ``axi_clk``, so at α+1 it can pulse briefly when its register rises at the same edge as the synchronizer's output.
     - minor
     - None: the pulse settles within the output's timing budget, long before the next ``axi_clk`` edge at which the master samples it, as for any synchronous output.
     - the sign-off's timing of the AXI4-Lite outputs
   * - 44
     - Two hold-audit reasons of the top, ``_*_/B1`` and ``_2*_/A``, matched the B1 and A pins of every unnamed cell, so a hold buffer on any such end passed with a reason that is not true of it.
     - serious
     - Each reason names its ends pin by pin: the feeder's load multiplexers fed from a sample port, and the SRAM write data inputs, as the audit of the final layouts finds them.
     - the hold audit of each final top (make reports, eco-reports, metal-eco-reports)
   * - 45
     - The interface's AXI4-Lite reset section gave the valids 0 from α+3 and a handshake at α+2, the timing of the fault in row 41, and did not give the edge at which the responses become OKAY.
     - minor
     - The section gives the new timing once, with the edge of OKAY (α+2), and the integration notes describe the reset with it.
     - bench run test=resets_axi
