Top clock structure
===================

The top's clock was the tree builder's stock result, about 330 ps deep, whose branches to neighbouring column adders part close to the root. On the worst setup paths (``u_column_N.sum_*`` to ``u_column_N+1.sum_*``, east along the mid channel) the launching leaf was 47 ps later than the capturing one under OCV at sign-off. We replaced it with a structure built by hand from the data flow and left the tree builder only the last levels below each tap. Every figure below was taken on the same scanned placement, so only the clock and what followed it differ.

Structure
---------

* A root buffer at the ``clk`` pin drives a spine up the west column to the channel's west end.
* The eight tile clock pins hang on an H of their own along the channel: centre, two halves, and one buffer per pin that drives across its tile on M7. All eight are clocked within 1 ps at the tree step, as lane, read replies and scan links run between tiles both ways.
* The top's registers wait on a delay line at the channel's west end, shared by all of them, since they must be clocked the tile's own insertion delay (135 ps at SS for a sharp edge, from the tile's view) after the tile pins.
* From the line, a channel trunk (centre, two halves) carries one tap per column under that column's tiles, so that columns 0 and 1, and 2 and 3, share all but their last branch. The west column has two taps, the divider's clock gate one, and the band eight taps on a hub at the channel's east end, fed along the channel. Each SRAM has its own buffer at the band's west edge, level with its pin.
* The tree builder fills in below the taps only (``clock_tree_synthesis -clk_nets``). Timed on the new tree, each branch then takes its feed from the line stage that clocks its latest tap on time, and each tap gets buffers ahead of it up to the target. The SRAMs are aimed 20 ps after the registers, for hold at their inputs.

Results
-------

Clock arrivals from the flow's clock report (mean over the group, and largest minus least arrival), in ps. Late is the SS corner's late arrival and early the FF corner's early one, both with placement estimates at the tree step and with the final extraction at the final step. The baseline is the lead's build at commit 40ad506; the new structure is commit 33f4d6a.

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

Note that the tile pins see a much slower edge than 10 ps: the placement estimate gives 103 ps at ``u_tile_7/clk``, where the view's table reads about 145 ps. The tiles' registers are therefore clocked about 10 ps after the top's at SS, which the sharp edge does not capture.
