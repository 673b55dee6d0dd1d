Top clock structure
===================

The top's clock was the tree builder's stock result, about 330 ps deep, whose branches to neighbouring column adders part close to the root. On the worst setup paths (``u_column_N.sum_*`` to ``u_column_N+1.sum_*``, east along the mid channel) the launching leaf was 47 ps later than the capturing one under OCV at sign-off. It was replaced with a structure built by hand from the data flow, and the tree builder was left only the last levels below each tap. Every figure below was taken on the same scanned placement, so only the clock and what followed it differ.

Structure
---------

* A root buffer at the ``clk`` pin drives a spine up the west column to the channel's west end.
* The eight tile clock pins hang on an H of their own along the channel: centre, two halves, and one buffer per pin that drives across its tile on M7. All eight are clocked within 1 ps at the tree step, as lane, read replies and scan links run between tiles both ways.
* The top's registers wait on a delay line at the channel's west end, shared by all of them, since they must be clocked the tile's own insertion delay (135 ps at SS for a sharp edge, from the tile's view) after the tile pins.
* From the line, a channel trunk (centre, two halves) carries one tap per column under that column's tiles, so that columns 0 and 1, and 2 and 3, share all but their last branch. The west column has two taps, the divider's clock gate one, and the band eight taps on a hub at the channel's east end, fed along the channel. Each SRAM has its own buffer at the band's west edge, level with its pin.
* The tree builder fills in below the taps only (``clock_tree_synthesis -clk_nets``). Timed on the new tree, each branch then takes its feed from the line stage that clocks its latest tap on time, and each tap gets buffers ahead of it up to the target. The SRAMs are aimed 20 ps after the registers, for hold at their inputs.

Results
-------

Clock arrivals from the flow's clock report (mean over the group, and largest minus least arrival), in ps. Late is the SS corner's late arrival and early the FF corner's early one, both with placement estimates at the tree step and with the final extraction at the final step. The baseline is the build of commit 40ad506, and the new structure is the build of commit 33f4d6a.

.. list-table::
   :header-rows: 1

   * - group
     - tree step, before
     - tree step, after
     - final, before
     - final, after
   * - column 0 registers, late (skew) / early
     - 349.2 (6.7) / 210.8
     - 338.1 (5.6) / 192.5
     - 323.3 (7.7) / 193.6
     - 352.4 (7.1) / 198.7
   * - column 1 registers
     - 348.7 (8.8) / 209.6
     - 342.2 (2.3) / 195.2
     - 325.6 (5.8) / 194.5
     - 358.1 (3.4) / 202.3
   * - column 2 registers
     - 346.5 (4.5) / 208.2
     - 339.0 (2.1) / 194.1
     - 323.5 (6.9) / 193.0
     - 354.6 (3.5) / 200.9
   * - column 3 registers
     - 347.2 (4.7) / 208.5
     - 338.8 (1.6) / 193.9
     - 326.6 (8.5) / 194.3
     - 354.5 (2.8) / 200.9
   * - control pipeline
     - 347.2 (8.4) / 208.5
     - 339.6 (5.3) / 194.3
     - 325.5 (8.1) / 194.0
     - 355.2 (7.3) / 201.2
   * - band registers
     - 348.3 (14.8) / 208.9
     - 339.3 (16.1) / 201.2
     - 325.7 (18.5) / 193.6
     - 352.8 (17.6) / 209.4
   * - west column registers
     - 349.2 (9.4) / 211.0
     - 347.1 (5.9) / 191.2
     - 323.7 (8.1) / 193.9
     - 347.2 (13.0) / 187.8
   * - all clk registers
     - 348.2 (15.4) / 209.1
     - 339.9 (18.3) / 198.5
     - 325.3 (19.0) / 193.7
     - 353.0 (17.6) / 205.6
   * - AXI side (axi_clk registers)
     - 350.5 (2.1) / 204.4
     - 359.7 (1.5) / 193.1
     - 326.2 (2.8) / 188.0
     - 361.1 (1.6) / 190.6
   * - axi_clk_out port buffer
     - 352.6 / 204.7
     - 363.2 / 194.4
     - 327.8 / 188.1
     - 363.7 / 191.4
   * - tile clock pins
     - 212.0 (3.8) / 129.4
     - 207.0 (1.0) / 136.6
     - 189.3 (4.1) / 114.0
     - 199.6 (4.2) / 126.5
   * - SRAM clock pins
     - 376.7 (47.0) / 234.8
     - 359.9 (13.3) / 220.6
     - 340.1 (25.9) / 206.6
     - 363.0 (19.2) / 219.3
   * - registers less tile pins, late / early
     - 136.2 / 79.7
     - 132.9 / 62.0
     - 136.0 / 79.7
     - 153.4 / 79.1

Timing from the flow's stage summaries (functional constraints, setup at SS, hold at FF), and the column paths from a per-class listing of the worst path to each endpoint:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - worst column to column (endpoints failing)
     - hold WNS (ps)
     - clock buffers
     - hold buffers at the tree step
   * - tree step, before
     - -76.5
     - -647
     - -25.7 (9)
     - +7.7
     - 159
     - 2,920
   * - tree step, after
     - -86.5
     - -759
     - -13.3 (8)
     - +8.2
     - 274
     - 2,116
   * - route, before
     - -118.8
     - -721
     - 
     - -3.9
     - 160
     - 
   * - route, after
     - -32.3
     - -937
     - 
     - +9.7
     - 275
     - 
   * - final, before
     - -25.1
     - -613
     - -25.1 (65)
     - +8.0
     - 160
     - 
   * - final, after
     - -10.1
     - -32
     - -3.7 (13)
     - +8.9
     - 275
     - 

At the final step the worst column path (``u_column_2.sum_i[150]`` to ``u_column_3.sum_i[165]``) has its launching clock 354.6 ps late against a capturing clock of 309.1 ps early, with 31.6 ps of common-path credit, so launch runs 13.9 ps ahead of capture. On the old worst path (``u_column_0.sum_q[95]`` to ``u_column_1.sum_q[110]``) it was 322.3 against 279.5 with 19.6 ps of credit, 23.2 ps. Sign-off's slack check (``--only slack``) on the new final layout::

    OPEN  slack        35 of 36 items passed, 124 s
            fail setup/func/SS: -0.019429 ns (at least 0), scan_in[4] to u_control_pipe.channel_rank[4][9]$_DFF_P_/SI; 1 of 12197 endpoints miss
    figures: period_ns=0.709 setup_slack_ns=-0.019429 hold_slack_ns=0.001517

No column adder endpoint misses there any more (28 did before).

Cause and fix
-------------

The stock tree parted the column adders' branches at 110 to 150 ps and then ran about 200 ps of separate buffers and detours to each, so OCV on the separate parts and the leaves' own spread came to about 47 ps on the column paths. The new trunk keeps the branches of neighbouring columns together until their own tap, which raised the common-path credit on the worst column path from 19.6 to 31.6 ps, and balanced each column to within 2 to 7 ps. The column paths gained about 20 ps at the final step, and the tree step needed 800 fewer hold buffers.

Insertion did not fall. The top's registers must be clocked the tile's own 135 ps after the tile pins, and the farthest tile pin is about 400 um of wire from ``clk`` (up the west column, along the channel and across the tile), which a buffered path does not cover in much less than 200 ps at SS. The floor for the top's registers is therefore about 335 ps at the tree step, about what the stock tree reached. After routing the register side came out slower than the estimate that balanced it: the registers are 153 ps after the tile pins at the final step against the 135 aimed at, and 353 ps deep against 325 before. The balancing reads placement estimates on M5, and the long trunk wires are priced differently once routed.

Open and unchecked
------------------

* The one sign-off miss is a scan input into the control pipeline, -19.4 ps at SS. Its input delay counts from the mean arrival, which sign-off takes at a band register, and the band's branch parts from the columns' at the second line stage, so the path pays OCV on about 250 ps of clock. Feeding the band from a later stage, with its taps trimmed in the band, would share more.
* Hold at FF at sign-off fell from 7.7 to 1.5 ps, on the ring input ports into the band's north registers, which now sit later than the mean at FF.
* The registers land 18 ps further after the tile pins than aimed at after routing. Tile to top setup gains by it and top to tile hold loses, with 8.9 ps of hold left at the final step.
* The structure adds 115 clock buffers, 35 of them to delay the SRAMs, which their hub reaches 70 to 90 ps early.
* Sign-off's clock checks (port skew, clock slew) and the rest of sign-off were not run. In the flow's report the west column is 22 ps before the band at FF early.
* The tile's insertion delay (135 ps) is a setting read off the tile's view, and goes stale when the tile changes.
* The floorplan, placement and scan stages were not run again: their scripts were not changed in behaviour, and make was told to keep their results (``-o``).

Tile insertion from the tile's view
-----------------------------------

The delay line aimed the top's registers at the mean tile pin plus a fixed 135 ps. The tree step now reads that insertion from the tile's SS view (``TILE_LIB``) each run: the late rising ``max_clock_tree_path`` table of the ``clk`` pin, interpolated at a sharp edge of 10 ps (``tile_clock_edge_ps``). The step stops with an error if the view has no such table, if its template is not indexed by the input transition, if its times are not in ps, or if the edge lies outside the table. Each of these was seen to stop on a doctored copy of the view.

The current views give:

.. list-table::
   :header-rows: 1

   * - view
     - 0 ps edge
     - 10 ps edge
     - 20 ps edge
   * - tile, SS
     - 133.0
     - 135.2
     - 137.0
   * - tile, FF
     - 87.1
     - 88.5
     - 89.6

Commit 520f9fc was run from the scan stage onwards with 4 threads. The tree step logged::

    clock: tile pins at 208.3 ps, tile insertion 135.2 ps, registers aimed at 343.5 ps, line stages of 13.8 ps

against 343.3 ps before. Every branch's lateness moved by 0.2 to 0.3 ps, and every branch kept its line stage and its number of buffers ahead of the tap, so the tree step's DEF, clock report and summary are identical to those of the release build (3d764d8). The scan stage was also identical with 4 threads and with 8.

Note that the tile pins see a much slower edge than 10 ps: the placement estimate gives 103 ps at ``u_tile_7/clk``, where the view's table reads about 145 ps. The aim does not follow that, and it is not what decides where the registers land. After routing the trunk is slower than its estimate, and flat timing of the release build clocks the top's registers 14.3 ps (SS) and 3.3 ps (FF) after the tiles' registers on average.

The clock at placement
----------------------

The placement (func setup WNS +39.4 ps with ideal clocks) reads about 100 ps better than the tree step (-60.4 ps). Part of the drop comes at scan stitching, whose chains from the tiles to the ``scan_out`` ports are new paths that are still timed with ideal clocks (-18.7 ps there). The rest is the clock. The tree step's database was timed twice in one session, with propagated and with ideal clocks, and the worst path to each endpoint compared by class:

.. list-table::
   :header-rows: 1

   * - class (start to end)
     - ends
     - clock cost, median (ps)
     - range (ps)
     - worst slack, propagated (ps)
   * - tile to scan output port
     - 16
     - 48.0
     - 47.3 to 48.4
     - -60.0
   * - top register to tile
     - 16
     - 44.2
     - 43.3 to 45.3
     - +34.3
   * - port to top register
     - 160
     - 40.4
     - 35.3 to 43.8
     - +21.9
   * - top register to top register (not column to column)
     - 388
     - 28.1
     - 2.3 to 37.3
     - +15.3
   * - tile to column adder
     - 249
     - 25.0
     - 6.4 to 46.4
     - +20.0
   * - column adder to column adder
     - 407
     - 14.1
     - 2.5 to 23.2
     - +22.8

With ideal clocks the timer already takes the tile's clock tree delay off its clock pin (``clock network delay (ideal) -133.0`` at ``u_tile_7/clk``), so the tiles' registers and the top's sit on the same edge, as the delay line plans. What the ideal clock leaves out is the derate on the clock paths that the tiles and the top's registers do not share: only the root and the spine (about 67 ps at SS) are common, and the 5% early and late derates on the remaining 270 ps or so, less the common-path credit, come to 35 to 45 ps. The slow edge at the tile pins adds about 12 ps on paths that start at a tile (103 ps at ``u_tile_7/clk`` with placement estimates, where the view's clock tree delay is 145 ps against 133 ps for a sharp edge). The worst path at the tree step, ``u_tile_7/scan_out[3]`` to ``scan_out[15]``, shows both: the tile pin at 207.5 ps late, the tile's arc 258.0 ps, and the port's reference register captured at 296.1 ps early with 9.1 ps of credit.

Commit 8ab6fb7 gave the tiles' clock pins this cost as ideal latency at placement and scan stitching (``set_clock_latency -max 45`` and ``-min -40``), and kept the constraints' uncertainty. It was run from the floorplan with 4 threads. The baseline is the release build of 3d764d8, which commit 520f9fc reproduced exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - baseline WNS / TNS (ps)
     - latency at placement, WNS / TNS (ps)
     - baseline cells / buffers
     - latency at placement, cells / buffers
   * - placement
     - +39.4 / 0 (ideal)
     - +36.3 / 0 (with the latency)
     - 24,273 / 2,099
     - 24,152 / 2,077
   * - scan stitching
     - -18.7 / -38 (ideal)
     - -58.8 / -298 (with the latency)
     - 25,123 / 1,889
     - 24,626 / 1,920
   * - tree step
     - -60.4 / -253
     - -63.1 / -490
     - 27,362 / 4,106
     - 27,167 / 4,184
   * - route
     - -68.7 / -107
     - -99.5 / -3,132
     - 29,638 / 6,381
     - 29,116 / 6,132
   * - first routed repair
     - -10.6 / -32
     - -233.9 / -27,837
     - 29,704 / 6,447
     - 31,239 / 8,121
   * - final
     - +9.3 / 0, hold +16.2
     - not reached
     - 29,706 / 6,449
     - 

The repair at placement and scan stitching could not mend the scan exits any better for seeing them fail: they are long wires across the die behind held port buffers, and they missed by the same amount at the tree step. The tree step came out 2.7 ps worse with twice the TNS, routing 31 ps worse, and the first routed repair diverged, so the run was stopped there and the change was taken back (994e191). Placement stays on ideal clocks.

Hold buffers at the top
-----------------------

The release build (3d764d8) has 4,554 hold buffers, 15% of the top's cells. Their chains were traced forward to the first pin that is not another hold buffer, and the worst hold path to each such pin was read at FF on the final database with the final extraction, in one session with both corners:

.. list-table::
   :header-rows: 1

   * - chain end (start of its worst path)
     - ends
     - hold slack, least / median (ps)
     - delay of the hold buffers, median (ps)
   * - column adder input (a tile output)
     - 777
     - 46.7 / 70.6
     - 22.7
   * - ring input register (a ``ring_in_*`` port)
     - 375
     - 16.4 / 26.3
     - 34.2
   * - feeder register (a ``smp_*`` port)
     - 141
     - 28.7 / 29.9
     - 32.6

The column adder inputs carry 1,223 buffers, and at the median would meet hold without them by about 48 ps. A typical one::

    u_tile_3/clk (bf_tile)                  124.0   tile pin, early
    u_tile_3/prod_i[72] (bf_tile)           247.7   the tile's arc, its own clock tree included
    hold42665/Y (BUFx2_ASAP7_75t_R)         282.5   after a full adder, an inverter and the hold buffer
    u_column_3.sum_i[84]$_DFF_P_/CLK        225.7   column register, late
    clock uncertainty, reconvergence, hold  +8.0, -5.8, +8.0
    slack                                    46.7

The capture clock runs 101.7 ps after the tile pin, 95.9 ps after the common-path credit. The tile's view gives 66 to 72 ps of clock tree at FF, so the column registers are clocked about 25 ps after the tile's registers in hold terms. Of that, about 3 ps is the top registers' mean offset from the tiles' registers at FF (flat timing, below), and the rest is the late and early derates on the branches below the spine. It costs hold margin but leaves every column input far above it.

The buffers were not put there for that margin. Only one of them exists at the tree step. The route stage added 2,071 hold buffers on global routes, and its log shows that only 105 ends missed the 8 ps margin before it. Replaying the stage on the tree step's database gave the same count, and showed that the tile to column adder paths had two ends below 8 ps (least 4.8 ps) before that repair and 18.0 ps after it. Without the option that pads only the ends that miss, the repair also keeps slack in hand at ends that meet the margin, and on global routes it has room to spare, so it padded most column inputs. The global routes also make the clock look worse than it is: on the same column path the capture clock was estimated at 260.6 ps and the tile pin at 137.5 ps (slack 15.0 ps without a buffer), against 225.7 and 124.0 ps extracted.

Commit 48d6121 pads only the ends that miss in the route stage's hold repair, as the routed ECO already does. It was run from the route stage with 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - release (3d764d8)
     - 48d6121
   * - route stage, setup WNS / TNS at SS (ps)
     - -68.7 / -107
     - -107.4 / -132
   * - route stage, hold WNS at FF (ps)
     - +10.7
     - -2.1
   * - hold buffers added by the route stage / first ECO round
     - 2,248 / 42
     - 276 / 285
   * - final, setup WNS / TNS at SS (ps)
     - +9.3 / 0
     - +9.9 / 0
   * - final, hold WNS at FF (ps)
     - +16.2
     - +16.1
   * - final cells / buffers
     - 29,706 / 6,449
     - 27,986 / 4,729
   * - final cell area (um2)
     - 4,196.8
     - 4,047.2
   * - hold buffers at the final step
     - 4,554
     - 2,838
   * - hold chain ends: column adder / ring input / feeder
     - 794 / 434 / 156
     - 22 / 381 / 153
   * - global route after repair, places over capacity (tracks)
     - 99 (138)
     - 84 (113)
   * - router violations at the final step
     - 0
     - 0

The route stage ends further from closure, and the two ECO rounds take it back (the first round ends at -28.9 ps with 3 slew or load violations, the second at +10.0 ps with none). The flow check (``make check-flow-top``) passes setup, hold, electrical and router violations, and the global route stays open as before.

Flat timing of both levels (``make flat-timing``) passes in every mode and corner on both builds:

.. list-table::
   :header-rows: 1

   * - item
     - release (3d764d8)
     - 48d6121
   * - func_ss setup
     - +3.0
     - +4.2
   * - func_ss hold
     - +17.5
     - +16.9
   * - func_ff hold
     - +5.3
     - +1.6
   * - func_ff hold across a tile edge
     - +34.2
     - +22.6
   * - shift_ff hold
     - +5.3
     - +1.6

The worst flat hold is a ring input in both (``u_ring_input.input_data[260]`` at +1.6 ps). The flow's route stage used to leave extra slack there, and the ECO now pads the ring inputs to 16 ps against the top's own reference register and no further. In flat timing the mean clock arrival takes in the tiles' 28,000 registers, which are clocked 6.2 ps (FF) and 16.6 ps (SS) before the top's 5,115 registers (3.3 and 14.3 ps on the release build), so the flat reference is earlier and the ring inputs' early edge comes sooner. The ECO's 16 ps of hold is therefore still needed. With 8 ps, the same offset would leave the ring inputs about 6 ps short in flat timing (not run).

The tree step's hold repair was left with the same habit. Commit f681c53 pads only the ends that miss there too (through ``repair_hold_missed`` in ``tools/``), and was run from the floorplan with 4 threads. The floorplan, placement and scan stages gave the same summaries as before. The tree step still found 818 ends under 8 ps and added 1,934 hold buffers instead of 2,099.

.. list-table::
   :header-rows: 1

   * - figure
     - release (3d764d8)
     - route stage only (48d6121)
     - tree step and route stage (f681c53)
   * - tree step, setup WNS / TNS at SS (ps)
     - -60.4 / -253
     - -60.4 / -253
     - -60.4 / -344
   * - tree step, hold WNS at FF (ps)
     - +7.3
     - +7.3
     - +7.0
   * - route stage, setup WNS / TNS at SS (ps)
     - -68.7 / -107
     - -107.4 / -132
     - -46.0 / -677
   * - final, setup WNS at SS / hold WNS at FF (ps)
     - +9.3 / +16.2
     - +9.9 / +16.1
     - +6.8 / +15.5
   * - final cells / buffers
     - 29,706 / 6,449
     - 27,986 / 4,729
     - 27,886 / 4,629
   * - final cell area (um2)
     - 4,196.8
     - 4,047.2
     - 4,030.4
   * - hold buffers at the final step
     - 4,554
     - 2,838
     - 2,721
   * - hold chain ends: column adder / ring input / feeder
     - 794 / 434 / 156
     - 22 / 381 / 153
     - 14 / 383 / 154
   * - flat timing, func_ss setup / func_ff hold (ps)
     - +3.0 / +5.3
     - +4.2 / +1.6
     - +6.6 / +4.1
   * - global route after repair, places over capacity (tracks)
     - 99 (138)
     - 84 (113)
     - 73 (100)
   * - top's own power (mW)
     - 23.47
     - 23.05
     - 22.94
   * - of which hold buffers (mW)
     - 1.19
     - 0.79
     - 0.76

The top's own power is the sum over the top's cells in the sign-off power check's instance table (``signoff run signoff/essence_bf.toml --only power``, same workload), without the tiles and SRAMs. The release figure is from the power check of the release's whole sign-off run, where ``power_mw`` less ``macro_power_mw`` also gives 23.47 mW. A power-only run does not add the tiles' own sign-off power, so its ``power_mw`` (67.8 mW for f681c53) is not comparable with the release's 151.0 mW.

Every figure above is from the flow's own stage reports, the project's flat timing and check_flow, and one power-only check per layout. The final setup moved by -3.1 ps between the two flow changes while flat timing gained 2.4 ps, so the flow's figure and flat timing do not agree to within a few picoseconds here.

Sign-off's slack and electrical checks on the layout of f681c53 (``signoff run signoff/essence_bf.toml --only slack,electrical``) pass::

    PASS  electrical   13 of 13 items passed, 97 s
    PASS  slack        36 of 36 items passed, 98 s
    figures: period_ns=0.709 setup_slack_ns=0.003231 hold_slack_ns=0.010241

The worst setup path is ``scan_in[5]`` to ``u_column_3.sum_i[63]$_DFF_P_/SI`` at SS (+3.2 ps), against +10.1 ps for the release, and the worst hold is ``ring_in_i[106]`` at FF (+10.2 ps, +10.3 for the release). The rest of sign-off was not run on either new layout.

What is left
^^^^^^^^^^^^

The 2,721 hold buffers that remain were traced as before (f681c53, final database, FF). Without their buffers, most ends of the first two classes below would miss hold outright, and the shift paths would fall below the flow's margins:

* 926 buffers in chains that end on ring input and feeder registers (537 ends: 465 fed from their ports, the rest scan shift ends). The input budgets start at the register nearest the mean clock arrival with a minimum of 0 ps, and the capturing register's late edge trails that reference's early edge by about 25 ps at FF (OCV on the branches below the line, and the band's spread). The ECO's 16 ps come on top, for flat timing.
* 603 buffers on ends inside the ring buffer, most of them the SRAMs' write data inputs at 45 to 80 ps each, although the SRAMs are clocked 20 ps after the registers. The SRAM has only a typical view, with 10% derates either way.
* Scan shift paths from flop to flop, about 15 ps on each of some 180 ends (counted on 48d6121).
* 1,159 buffers in chains that end on a repair buffer (``rebuffer*``, ``load_slew*``), which were not traced further.

A proposal for the ports, not run: a tap for the ring input registers that shares more of the band's branch with the reference register.

SRAMs ahead of the registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAMs were aimed 20 ps after the registers, for hold at their inputs. That is the wrong way round for their inputs: the SRAM's view holds each input 50 ps after its clock edge at FF, and a later edge asks the data to stay longer. The worst write data path on f681c53::

    u_ring_input.write_data[396]$_DFFE_PP_/CLK     207.2   register, early (FF)
    u_ring_buffer.g_bank[3].u_ring_bank.u_sram/wd_in[12]   309.4
    u_ring_buffer.g_bank[3].u_ring_bank.u_sram/clk 254.1   behind seven delay buffers, late
    clock uncertainty, reconvergence, hold         +8.0, -18.2, +50.0
    slack                                           15.5

The SRAMs' other paths had room: read data to the registers +184 ps of hold and +274 ps of setup at SS, write data +208 ps of setup. Commit eea1a8b aims the SRAMs 40 ps before the registers (``sram_lag_ps -40``). It was run from the scan stage. The tree step then added 486 hold buffers instead of 2,101, and the SRAMs 10 delay buffers instead of 35. The first routed ECO round, however, buffered 2,028 nets to close 22 ends at -25 ps of TNS, rerouted 7,871 nets, and ended at -138.8 ps, and the second round left -86.2 ps. The first ECO round of 8ab6fb7 had likewise added 1,989 buffers and ended at -233.9 ps; its log was not kept, so whether the same step did it was not checked. Commit 27851a2 lets the ECO's setup repair size cells but add no buffers, and the ECO was run again on the same route:

.. list-table::
   :header-rows: 1

   * - figure
     - release (3d764d8)
     - f681c53
     - 27851a2
   * - tree step, setup WNS / TNS at SS (ps)
     - -60.4 / -253
     - -60.4 / -344
     - -63.5 / -354
   * - route stage, setup WNS / TNS at SS (ps)
     - -68.7 / -107
     - -46.0 / -677
     - -18.8 / -349
   * - first ECO round, setup WNS at SS (ps)
     - -10.6
     - +3.9
     - -130.5
   * - final, setup WNS at SS / hold WNS at FF (ps)
     - +9.3 / +16.2
     - +6.8 / +15.5
     - +6.3 / +16.1
   * - final cells / buffers / clock buffers
     - 29,706 / 6,449 / 279
     - 27,886 / 4,629 / 279
     - 26,138 / 2,994 / 254
   * - final cell area (um2)
     - 4,196.8
     - 4,030.4
     - 3,885.0
   * - hold buffers at the final step
     - 4,554
     - 2,721
     - 1,081
   * - flat timing, func_ss setup / func_ff hold (ps)
     - +3.0 / +5.3
     - +6.6 / +4.1
     - +6.3 / +6.7
   * - global route after repair, places over capacity (tracks)
     - 99 (138)
     - 73 (100)
     - 74 (118)

On 27851a2 the SRAMs' clock pins arrive 46 ps before the registers at SS (305.8 against 351.8 ps late). The read data keeps +134 ps of hold and +315 ps of setup at SS, the write data +171 ps of setup, and the worst write data hold is +16.2 ps at FF. Of the 1,081 hold buffers left, 914 pad the ring input and feeder registers. The first ECO round still ends far off (-130.5 ps) and the second round mends it. Flat timing passes in every mode and corner, and so do sign-off's slack and electrical checks::

    PASS  electrical   13 of 13 items passed, 99 s
    PASS  slack        36 of 36 items passed, 99 s
    figures: period_ns=0.709 setup_slack_ns=0.008006 hold_slack_ns=0.009211

The worst setup path is ``u_column_1.sum_q[103]`` to ``u_column_2.sum_q[124]`` at SS (+8.0 ps) and the worst hold ``u_control_pipe.channel_rank[7][2]`` to ``u_ring_buffer.read_pair_channel[2]`` at FF (+9.2 ps). The power check (``--only power``) gives the top's own cells 22.49 mW (23.47 mW for the release), of which the hold buffers take 0.54 mW (1.19 mW) and the clock 5.50 mW (5.67 mW). The rest of sign-off (clocks, routing, IR drop, DRC, LVS and so on) was not run on this layout.

The scan to route stages of 27851a2 came from eea1a8b, whose scripts for those stages are the same. A rebuild of the whole top from the floorplan on 27851a2 gave the same tree step, route and final DEF byte for byte (3 min 49 s with 4 threads).

Not kept
~~~~~~~~

The hold repairs that pad only missing ends (48d6121, f681c53 with its hook a0ddfd2), the SRAMs aimed 40 ps ahead (eea1a8b) and the routed setup repair without buffers (27851a2) were reverted before release 1.2. On the frozen outline they leave the top's utilization at 60.9% (3,996 of 6,562 um2 with the feeder's idle-beat hold of 93bcb28, flow setup +8.3 ps, hold +16.0 ps, 26,138 cells), below the specification's 66% and outside the floorplan check's 2 points. That layout's own cells drew 22.49 mW without the idle-beat hold; the power goals of both levels are met without these changes (*Power recovery*). The tile insertion read from the view (520f9fc) stays, as its layout is the release's.
