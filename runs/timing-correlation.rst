Timing correlation with sign-off
================================

The layout flows time every routed stage themselves, and the top's ECO pads hold up to its margin (8 ps, 16 ps at the registers fed from the ring input and sample ports) on those figures. On release 1.3 the top's hold at FF is +0.1 ps at sign-off, from ``u_feeder.channel_index[7]`` to ``u_control_pipe.channel_rank[2][7]``, where the flow's final stage read +12.1 ps on the same end (its worst hold, +9.1 ps, fell on a ring input register). We compared the two end by end at both levels, found the cause in the parasitics, and changed the flow so that it extracts them as sign-off does.

Method
------

* Layouts: the release 1.3 build, a clean ``make signoff`` of 9b54678, and the sign-off's own run folders in it. Nothing in that build was changed.
* Ends: the 20 worst ends at sign-off of each level in mode ``func``, for hold at FF and for setup at SS, read from the sign-off's end lists (``timing/func/FF`` and ``timing/func/SS``). Mode ``shift`` was compared the same way.
* Flow figures before the change: the final stage's timing session, repeated on the saved final database with the final SPEF. Both corners are loaded together, each macro with its corner's view, the flow constraints are read as in ``flow/top/final.tcl`` and ``flow/tile/final.tcl``, and ``scan_en`` and ``test_mode`` are held at 0 as the stage report does for its ``func`` rows. The router ran with 4 threads. Reading the ``func`` constraints in place of that gave the same figures on every end.
* Flow figures after the change: the final stage of commit ef6c27f, started by hand with the variables of its make rule on the release's ECO databases (``eco_3`` of the top, ``eco`` of the tile) in a scratch folder, and the same timing session on its SPEF. The stage wrote the same DEF and netlist as the release build, byte for byte, in 16 s (tile) and 30 s (top). The tile's final stage was also run through ``make`` at commit 1f54a1f, with its ECO stage marked old, and wrote the same SPEF. That commit exports ``OPENROAD`` from ``flow/top.mk``: exported earlier from ``flow/tile.mk``, the variable stayed empty.
* The re-timing session and the comparison are scratch scripts outside the repository.

Cause
-----

The flow extracted its parasitics with the router's own ``extract_parasitics``. Sign-off extracts afresh with OpenROAD from the DEF, with the kit's via resistance. The two give a net about the same resistance, but the router's extraction gives most nets of the top about 12% more capacitance and the long clock nets 1 to 12% less, and spreads it differently along the resistance. On the top's clock trunk, where sign-off's extraction has two long resistors of 680 and 650 ohm with the load at their ends, the router's has 30 segments of about 50 ohm. The stage delays of the long clock wires then differ by up to 7 ps. The capture clock of the control pipe runs through three such stages (``clk_spine``, ``clk_trunk``, ``clk_trunk_0``), the launch clock of the feeder through one, so the capture edge reads 16 ps later at sign-off and the launch 4 ps later.

Sign-off, hold at FF (``timing/func/FF/hold.rpt``)::

     2   28.2072    0.0122    0.0372    0.0525 ^ clk_spine/Y (BUFx16f_ASAP7_75t_SL)
     2   35.4997    0.0219    0.0458    0.1601 ^ clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
     2   18.6460    0.0138    0.0296    0.1897 ^ clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
                    0.0155    0.0019    0.2409 ^ u_control_pipe.channel_rank[2][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0132    0.2356   clock reconvergence pessimism
                                        0.0001   slack (MET)

The flow's final stage on the same end, before the change::

     2   27.54   11.88   31.38   47.11 ^ clk_spine/Y (BUFx16f_ASAP7_75t_SL)
     2   35.07   21.78   38.80  148.59 ^ clk_trunk/Y (BUFx16f_ASAP7_75t_SL)
     2   17.89   13.40   25.55  174.13 ^ clk_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
                 15.76    1.86  224.80 ^ u_control_pipe.channel_rank[2][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -12.85  219.95   clock reconvergence pessimism
                                 12.12   slack (MET)

The same session with the sign-off's SPEF in place of the flow's gave +0.13 ps on this end, and put every one of the 80 compared ends within 1.6 ps of sign-off. The other candidates were each checked and ruled out:

.. list-table::
   :header-rows: 1

   * - candidate
     - finding
   * - derates
     - both constraint sets source the same common file: 5% early and late on cells and nets, 10% on the SRAM. The flow constraints differ from ``func`` only in leaving ``scan_en`` and ``test_mode`` free.
   * - Liberty of the fast corner
     - the flow's unpacked files equal the kit's. Sign-off reads its own copies of the SEQ files, which differ only in the condition of the clock gate's arcs. Timing with those copies changed no compared end.
   * - tile views and SRAM
     - both read ``build/bf_tile/views/bf_tile.ff.lib`` at FF and ``bf_tile.ss.lib`` at SS, and the kit's ``fakeram_256x128.lib``.
   * - clock arrival, propagation, CRPR
     - both propagate every clock and apply CRPR. The differing arrivals and reconvergence credit (-12.85 against -13.22 ps) follow from the wire delays above.
   * - SPEF read once with two corners
     - reading it once for each corner (``read_spef -corner``) gave the same figures on every compared end. The kit has one set of RC rules.
   * - divided clock in a two-corner session
     - the ``axi_clk`` ends (``u_axi_lite_slave.request_write_data[17]``) agree within 0.1 ps once the parasitics agree.

Fix
---

The route, ECO and final stages of both levels now write their DEF and run OpenROAD on it (``flow/common/extract.tcl``, called through ``extract_from_def`` in ``flow/common/corners.tcl``): LEFs and DEF are read, each cut layer gets the kit's via resistance from the platform's ``setRC.tcl``, and the extraction uses the kit's RC rules. The router then reads that SPEF. On the release 1.3 layouts the SPEF that the changed final stage wrote equals the sign-off's parasitics file after its three header lines, at both levels. A failed extraction stops the stage (tried with a missing DEF). The top's route stage still catches it and writes a summary that says so. The flows keep both corners in one session.

The ECO rounds read the SPEF of the stage before them, so their repairs now work on the same parasitics as sign-off. The tile's timing views are written from the final SPEF and will change with it (see below).

Results
-------

Figures in ps. The flow figure is the slack of the end in the final stage's session.

.. list-table:: Largest difference from sign-off on the 20 worst ends
   :header-rows: 1

   * - level and check
     - before
     - after
   * - top, hold at FF
     - +13.8 (mean +6.7)
     - +0.1
   * - top, setup at SS
     - -9.0 (mean -2.3)
     - +1.6
   * - tile, hold at FF
     - +0.6
     - +0.0
   * - tile, setup at SS
     - -6.2 (mean -4.5)
     - -1.2
   * - top, ``shift``, hold at FF and setup at SS
     - +13.8, -5.6
     - +0.1, -0.1
   * - tile, ``shift``, hold at FF and setup at SS
     - +0.6, -6.2
     - +0.0, -1.2

The flow's stage summary after the change reads ``func`` setup +11.2 ps at SS and hold +0.1 ps at FF at the top (sign-off: +11.2 and +0.1), and hold +8.0 ps at FF at the tile (sign-off: +8.0). The tile's setup line reads +17.3 ps against sign-off's +18.4 ps, on an output port (see the residuals).

Over all ends of both levels, hold at FF before the change read more than 3 ps optimistic in the flow on 2,252 ends of the top, 377 of them under 30 ps at sign-off. After it, 10 ends of the top and 9 of the tile read more than 3 ps optimistic (at most 7.8 ps), all of them with 49 ps or more at sign-off, and every end under 30 ps at sign-off agrees within 3 ps at both levels.

.. list-table:: Top, hold at FF, func (ps)
   :header-rows: 1

   * - end
     - sign-off
     - flow before
     - before less sign-off
     - flow after
     - after less sign-off
   * - ``u_control_pipe.channel_rank[2][7]$_DFF_P_/D``
     - +0.1
     - +12.1
     - +12.0
     - +0.1
     - +0.0
   * - ``u_control_pipe.channel_rank[2][3]$_DFF_P_/D``
     - +1.2
     - +13.4
     - +12.2
     - +1.2
     - +0.0
   * - ``u_control_pipe.channel_rank[2][0]$_DFF_P_/D``
     - +6.3
     - +19.0
     - +12.6
     - +6.3
     - +0.0
   * - ``u_control_pipe.channel_rank[2][6]$_DFF_P_/D``
     - +6.5
     - +19.5
     - +13.0
     - +6.5
     - +0.0
   * - ``u_control_pipe.channel_rank[2][4]$_DFF_P_/D``
     - +6.8
     - +18.7
     - +11.9
     - +6.8
     - +0.0
   * - ``u_control_pipe.channel_rank[2][8]$_DFF_P_/D``
     - +7.1
     - +20.1
     - +13.0
     - +7.1
     - +0.0
   * - ``u_control_pipe.channel_rank[2][1]$_DFF_P_/D``
     - +7.2
     - +21.0
     - +13.8
     - +7.2
     - +0.0
   * - ``u_column_0.sum_i[7]$_DFF_P_/SI``
     - +7.8
     - +20.2
     - +12.4
     - +7.7
     - -0.0
   * - ``u_control_pipe.channel_rank[2][5]$_DFF_P_/D``
     - +8.1
     - +20.7
     - +12.6
     - +8.1
     - +0.0
   * - ``u_control_pipe.channel_rank[2][2]$_DFF_P_/D``
     - +8.1
     - +19.5
     - +11.4
     - +8.1
     - +0.0
   * - ``u_ring_output.ring_out_i[117]$_SDFF_PP0_/SI``
     - +8.4
     - +10.7
     - +2.3
     - +8.4
     - +0.0
   * - ``u_ring_input.even_data[188]$_DFFE_PP_/SI``
     - +8.7
     - +9.1
     - +0.3
     - +8.8
     - +0.1
   * - ``u_ring_input.write_data[177]$_DFFE_PP_/SI``
     - +8.8
     - +9.1
     - +0.3
     - +8.8
     - +0.1
   * - ``u_ring_input.write_data[473]$_DFFE_PP_/SI``
     - +9.0
     - +10.2
     - +1.2
     - +9.1
     - +0.0
   * - ``u_ring_input.write_data[417]$_DFFE_PP_/SI``
     - +9.2
     - +10.0
     - +0.8
     - +9.2
     - +0.0
   * - ``u_ring_buffer.pair_data[61]$_DFFE_PP_/SI``
     - +9.3
     - +9.9
     - +0.6
     - +9.3
     - +0.0
   * - ``u_axi_lite_slave.request_write_data[17]$_DFFE_PP_/SI``
     - +9.3
     - +11.0
     - +1.7
     - +9.4
     - +0.0
   * - ``u_ring_input.write_data[196]$_DFFE_PP_/SI``
     - +9.5
     - +10.5
     - +1.0
     - +9.6
     - +0.1
   * - ``u_ring_buffer.pair_data[340]$_DFFE_PP_/SI``
     - +9.5
     - +9.6
     - +0.1
     - +9.5
     - +0.0
   * - ``u_ring_input.write_data[41]$_DFFE_PP_/SI``
     - +9.5
     - +10.9
     - +1.4
     - +9.6
     - +0.0

.. list-table:: Top, setup at SS, func (ps)
   :header-rows: 1

   * - end
     - sign-off
     - flow before
     - before less sign-off
     - flow after
     - after less sign-off
   * - ``u_column_1.sum_q[152]$_DFF_P_/D``
     - +11.2
     - +10.0
     - -1.2
     - +11.2
     - -0.0
   * - ``u_column_1.sum_i[159]$_DFF_P_/D``
     - +13.2
     - +10.3
     - -2.9
     - +13.0
     - -0.2
   * - ``u_column_1.sum_i[158]$_DFF_P_/D``
     - +14.4
     - +12.2
     - -2.2
     - +14.2
     - -0.2
   * - ``u_column_1.sum_i[155]$_DFF_P_/D``
     - +14.9
     - +11.7
     - -3.2
     - +14.6
     - -0.2
   * - ``u_column_1.sum_i[151]$_DFF_P_/D``
     - +15.5
     - +12.9
     - -2.6
     - +15.2
     - -0.3
   * - ``u_column_1.sum_q[158]$_DFF_P_/D``
     - +16.6
     - +14.9
     - -1.7
     - +16.4
     - -0.2
   * - ``u_ring_input.input_data[151]$_DFFE_PP_/D``
     - +17.1
     - +18.7
     - +1.6
     - +18.6
     - +1.6
   * - ``u_ring_input.input_data[158]$_DFFE_PP_/D``
     - +17.4
     - +20.3
     - +2.9
     - +18.8
     - +1.4
   * - ``u_column_1.sum_q[159]$_DFF_P_/D``
     - +17.5
     - +14.9
     - -2.6
     - +17.3
     - -0.2
   * - ``u_ring_input.input_data[175]$_DFFE_PP_/D``
     - +18.2
     - +20.2
     - +2.0
     - +19.8
     - +1.6
   * - ``u_column_1.sum_q[155]$_DFF_P_/D``
     - +18.5
     - +16.6
     - -1.9
     - +18.2
     - -0.3
   * - ``u_ring_input.input_data[165]$_DFFE_PP_/D``
     - +18.7
     - +19.8
     - +1.1
     - +20.2
     - +1.5
   * - ``u_column_2.sum_q[19]$_DFF_P_/D``
     - +18.8
     - +15.4
     - -3.4
     - +18.7
     - -0.1
   * - ``u_column_3.sum_q[40]$_DFF_P_/D``
     - +18.9
     - +12.2
     - -6.7
     - +18.7
     - -0.2
   * - ``u_column_3.sum_i[62]$_DFF_P_/D``
     - +19.1
     - +13.7
     - -5.4
     - +19.1
     - -0.1
   * - ``u_ring_input.input_channel[3]$_DFFE_PP_/D``
     - +20.3
     - +21.6
     - +1.3
     - +21.7
     - +1.4
   * - ``u_ring_input.input_data[361]$_DFFE_PP_/D``
     - +20.4
     - +19.4
     - -1.0
     - +21.8
     - +1.4
   * - ``u_ring_output.ring_out_i[189]$_SDFF_PP0_/D``
     - +20.4
     - +17.4
     - -3.0
     - +20.0
     - -0.5
   * - ``u_column_2.sum_q[61]$_DFF_P_/D``
     - +20.4
     - +12.7
     - -7.8
     - +19.8
     - -0.7
   * - ``u_column_3.sum_q[41]$_DFF_P_/D``
     - +20.5
     - +11.6
     - -9.0
     - +20.4
     - -0.2

.. list-table:: Tile, hold at FF, func (ps)
   :header-rows: 1

   * - end
     - sign-off
     - flow before
     - before less sign-off
     - flow after
     - after less sign-off
   * - ``g_beam[3].g_used.u_beam.u_phase.phase[21]$_SDFF_PP0_/SI``
     - +8.0
     - +8.2
     - +0.2
     - +8.0
     - +0.0
   * - ``g_beam[5].g_used.u_beam.u_phase.phase[29]$_SDFF_PP0_/SI``
     - +8.0
     - +8.1
     - +0.2
     - +8.0
     - -0.0
   * - ``g_beam[4].g_used.u_beam.u_phase.phase[0]$_SDFF_PP0_/SI``
     - +8.0
     - +8.4
     - +0.4
     - +8.0
     - +0.0
   * - ``g_beam[5].g_used.u_beam.u_cmul.partial_qs[11]$_DFF_P_/SI``
     - +8.0
     - +8.2
     - +0.1
     - +8.1
     - +0.0
   * - ``g_beam[3].g_used.u_beam.u_phase.phase[0]$_SDFF_PP0_/SI``
     - +8.1
     - +8.5
     - +0.5
     - +8.1
     - +0.0
   * - ``g_beam[5].g_used.u_beam.u_cmul.partial_ic[13]$_DFF_P_/SI``
     - +8.1
     - +8.3
     - +0.2
     - +8.1
     - +0.0
   * - ``g_beam[2].g_used.u_beam.u_cmul.partial_is[3]$_DFF_P_/SI``
     - +8.2
     - +8.3
     - +0.1
     - +8.2
     - +0.0
   * - ``g_beam[4].g_used.u_beam.u_sincos.weight_real[0]$_SDFF_PP0_/SI``
     - +8.2
     - +8.8
     - +0.6
     - +8.2
     - -0.0
   * - ``g_beam[0].g_used.u_beam.u_cmul.partial_qs[11]$_DFF_P_/SI``
     - +8.3
     - +8.4
     - +0.2
     - +8.3
     - +0.0
   * - ``g_beam[3].g_used.u_beam.u_cmul.partial_is[15]$_DFF_P_/SI``
     - +8.3
     - +8.5
     - +0.2
     - +8.3
     - +0.0
   * - ``g_beam[1].g_used.u_beam.u_cmul.product_i[12]$_DFF_P_/SI``
     - +8.3
     - +8.5
     - +0.2
     - +8.3
     - +0.0
   * - ``g_beam[0].g_used.u_beam.u_tracking.start_rate[24]$_SDFFE_PP0P_/SI``
     - +8.4
     - +9.0
     - +0.6
     - +8.4
     - +0.0
   * - ``g_beam[4].g_used.u_beam.u_cmul.partial_qs[14]$_DFF_P_/SI``
     - +8.5
     - +8.6
     - +0.1
     - +8.5
     - +0.0
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qs[13]$_DFF_P_/SI``
     - +8.5
     - +8.8
     - +0.2
     - +8.5
     - +0.0
   * - ``g_beam[5].g_used.u_beam.u_cmul.product_q[8]$_DFF_P_/SI``
     - +8.6
     - +8.9
     - +0.3
     - +8.6
     - +0.0
   * - ``g_beam[6].g_used.u_beam.u_tracking.slope[0]$_SDFF_PP0_/SI``
     - +8.6
     - +8.8
     - +0.1
     - +8.7
     - +0.0
   * - ``g_beam[2].g_used.u_beam.u_cmul.product_i[5]$_DFF_P_/SI``
     - +8.7
     - +8.9
     - +0.3
     - +8.7
     - +0.0
   * - ``g_beam[2].g_used.u_beam.u_phase.phase[0]$_SDFF_PP0_/SI``
     - +8.8
     - +9.2
     - +0.5
     - +8.8
     - +0.0
   * - ``g_beam[7].g_used.u_beam.u_cmul.product_i[9]$_DFF_P_/SI``
     - +8.8
     - +8.9
     - +0.1
     - +8.8
     - -0.0
   * - ``g_beam[5].g_used.u_beam.u_tracking.g_shadow[0].value[16]$_SDFFE_PP0P_/SI``
     - +8.8
     - +9.0
     - +0.2
     - +8.8
     - +0.0

.. list-table:: Tile, setup at SS, func (ps)
   :header-rows: 1

   * - end
     - sign-off
     - flow before
     - before less sign-off
     - flow after
     - after less sign-off
   * - ``g_beam[0].g_used.u_beam.u_phase.phase[14]$_SDFF_PP0_/D``
     - +18.4
     - +15.6
     - -2.9
     - +18.4
     - -0.1
   * - ``g_beam[0].g_used.u_beam.u_phase.phase[15]$_SDFF_PP0_/D``
     - +18.8
     - +14.9
     - -3.9
     - +17.8
     - -1.0
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qs[16]$_DFF_P_/D``
     - +21.1
     - +17.4
     - -3.7
     - +20.9
     - -0.2
   * - ``g_beam[4].g_used.u_beam.u_cmul.partial_ic[14]$_DFF_P_/D``
     - +22.5
     - +17.8
     - -4.7
     - +22.4
     - -0.1
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qs[15]$_DFF_P_/D``
     - +22.5
     - +18.7
     - -3.8
     - +22.2
     - -0.3
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qs[14]$_DFF_P_/D``
     - +22.6
     - +19.1
     - -3.5
     - +22.3
     - -0.3
   * - ``g_beam[6].g_used.u_beam.u_cmul.product_q[16]$_DFF_P_/D``
     - +23.0
     - +17.4
     - -5.6
     - +23.0
     - -0.0
   * - ``g_beam[0].g_used.u_beam.u_phase.phase[13]$_SDFF_PP0_/D``
     - +23.1
     - +20.1
     - -3.0
     - +23.0
     - -0.1
   * - ``g_beam[0].g_used.u_beam.u_cmul.partial_is[16]$_DFF_P_/D``
     - +23.8
     - +20.1
     - -3.7
     - +23.7
     - -0.1
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qc[15]$_DFF_P_/D``
     - +23.8
     - +19.2
     - -4.6
     - +23.7
     - -0.1
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qc[16]$_DFF_P_/D``
     - +24.2
     - +19.2
     - -5.1
     - +24.1
     - -0.1
   * - ``g_beam[0].g_used.u_beam.u_cmul.partial_is[15]$_DFF_P_/D``
     - +24.3
     - +20.5
     - -3.8
     - +24.2
     - -0.0
   * - ``g_beam[3].g_used.u_beam.u_cmul.partial_ic[16]$_DFF_P_/D``
     - +24.4
     - +19.6
     - -4.8
     - +24.3
     - -0.1
   * - ``g_beam[3].g_used.u_beam.u_cmul.partial_qs[16]$_DFF_P_/D``
     - +24.4
     - +18.4
     - -6.1
     - +24.4
     - -0.1
   * - ``g_beam[6].g_used.u_beam.u_sincos.weight_imaginary[8]$_SDFF_PP0_/D``
     - +24.6
     - +19.3
     - -5.3
     - +24.3
     - -0.2
   * - ``g_beam[2].g_used.u_beam.u_sincos.weight_imaginary[7]$_SDFF_PP0_/D``
     - +24.7
     - +18.5
     - -6.2
     - +23.4
     - -1.2
   * - ``g_beam[1].g_used.u_beam.u_cmul.partial_qc[14]$_DFF_P_/D``
     - +24.7
     - +20.5
     - -4.2
     - +24.6
     - -0.1
   * - ``g_beam[5].g_used.u_beam.u_sincos.weight_imaginary[6]$_SDFF_PP0_/D``
     - +24.8
     - +19.9
     - -4.9
     - +24.4
     - -0.4
   * - ``g_beam[3].g_used.u_beam.u_cmul.partial_qs[13]$_DFF_P_/D``
     - +24.9
     - +19.8
     - -5.1
     - +24.8
     - -0.1
   * - ``g_beam[5].g_used.u_beam.u_sincos.weight_real[7]$_SDFF_PP0_/D``
     - +25.3
     - +20.6
     - -4.6
     - +24.5
     - -0.8

Residuals
---------

No compared end differs by more than 1.6 ps after the change. The largest are these:

* Ring input registers at the top, setup at SS, +1.4 to +1.6 ps (flow optimistic). With both corners loaded, the port budgets' reference register is the one nearest the mean arrival at both corners together (``u_ring_output.ring_out_channel[0]``, 1.6 ps before the mean at SS). Sign-off times SS alone and takes ``u_ring_input.even_data[304]``, on the mean. Timed with SS alone, the flow agrees within 0.3 ps. The ECO's setup aim of 10 ps covers this, and 2 ps of margin would cover it on these ends.
* Tile, setup at SS, -1.0 and -1.2 ps (flow pessimistic) on ``phase[15]`` and ``weight_imaginary[7]``. The router times the inputs of a gate that carry one signal as switching together, and OpenSTA each on its own. Timed with each input on its own, as the top's views are written, these read within 0.2 ps.

Among the flow's own 20 worst ends, which are not all among sign-off's, two larger differences remain, both pessimistic in the flow:

* The tile's output ports read 21.9 ps less setup slack at SS (``lane_out_q[27]``: +17.3 ps against +39.2 ps) and 12.9 ps less at FF. For an output delay with a reference pin, the router takes the reference register's early clock arrival with reconvergence credit, and OpenSTA at sign-off its late arrival. The tile's setup summary line therefore stands on ``lane_out_q[27]`` instead of ``phase[14]``, which reads +18.4 ps in the flow as at sign-off.
* Column adder ends at the top read up to 9.7 ps less setup slack (``u_column_1.sum_i[149]``, +17.0 ps against +26.8 ps), where one signal drives several inputs of an ``OA222x2`` (81.4 ps through it against 72.0 ps). Timed with each input on its own, these agree within 1.8 ps.

Neither was changed here, since both make the flow stricter than sign-off and the change was kept to the parasitics.

The ECO's hold margin
---------------------

Before the change the top's ECO repaired hold on the router's extraction, which read the control pipe's ends from the feeder 11.4 to 13.8 ps above sign-off. Its 8 ps margin therefore meant -3 to -6 ps there, and the ends were left at +0.1 to +8.1 ps at sign-off. Now the 8 ps margin is 8 ps at sign-off within 0.1 ps on the 20 worst ends. At the registers fed from the ring input and sample ports the flow reads hold up to 1.4 ps above sign-off, from the two-corner reference register (its arrival at FF is 1.4 ps after the mean), so their 16 ps margin means at least 14.6 ps. On this layout the least of them at sign-off is 13.7 ps (``u_ring_input.input_data[72]``), which the old figures read as 17.6 ps, so the ECO left it.

Not checked
-----------

* No flow was run from routing onward with the change. The route and ECO stages now call the same extraction, but their behaviour, run time and the padding that the top's ECO will add at the control pipe (which it did not pad before) were not seen. Release 1.3's layouts stand as they are.
* The tile's timing views come from the final SPEF and so change with it. Views written from the new SPEF at SS and FF (scratch, not in the build) moved the top's ends by -4.3 to +1.5 ps at FF hold and -3.7 to +11.1 ps at SS setup, and left the top's worst hold (+0.1 ps) and setup (+11.2 ps) where they were. The top's views and the hand-off were not written again.
* The TT corner, setup at FF and hold at SS were not tabled. Over the 20 worst ends at sign-off, setup at FF agrees within 1.7 ps at the top and hold at SS within 0.2 ps at both levels. Setup at FF at the tile differs by 12.9 ps on its output ports, as above.
* The flat timing, stage balance and hold audit reports read the final SPEFs and were not run again.
* The runs took 4 threads: the timing sessions about 5 s each, the changed final stage 16 s (tile) and 30 s (top), and OpenROAD's extraction 11 s of that at the tile.

On the release 1.4 layouts
--------------------------

The release build (clean ``make signoff`` of 7d0e9df) ran the changed stages throughout. Its final
stages read the same worst figures as the sign-off within 1.0 ps:

.. list-table::
   :header-rows: 1

   * - level
     - flow, final stage (setup SS / hold FF)
     - sign-off (setup SS / hold FF)
   * - ``bf_tile``
     - +17.3 ps (``scan_out[1]``, a port the flow times strictly, see above) / +8.0 ps
     - +18.4 / +8.0 ps
   * - ``essence_bf``
     - +10.3 / +8.2 ps
     - +9.3 / +8.2 ps

The top's hold at FF from ``u_feeder.channel_index`` to ``u_control_pipe.channel_rank`` is now
+8.4 ps at sign-off, where release 1.3 had +0.1 ps: the ECO padded it to its 8 ps margin on
figures that the sign-off shares. The per-end comparison above was not repeated on these layouts.

Repeating the comparison
------------------------

The comparison is now a make target, ``make timing-correlation``, and ``make eco-timing-correlation`` runs it on the ECO's layouts and sign-off runs. For each level it repeats the final stage's timing session on the stage's database and its own extraction, with both corners loaded and each macro on its corner's view: in ``func`` with the flow's constraints and ``scan_en`` and ``test_mode`` held at 0, as the stage summary's ``func`` rows, and in ``shift`` with the shift constraints. The ``func`` session must read the worst slacks of the stage's ``summary.rpt`` again within its rounding. The sign-off side is the end list that the sign-off run leaves in ``timing/MODE/CORNER/sta.tsv``, checked against its own worst-slack row. The 20 worst ends at sign-off are compared for hold at FF and setup at SS in both modes (``scripts/timing_correlation.py``), and the reports go to ``build/reports/timing_correlation_bf_tile.rpt`` and ``timing_correlation_essence_bf.rpt``.

The target fails when a report is missing, lacks its section or holds a line that it cannot read, when an end of the sign-off's list is not timed by the flow's session, and when the session does not repeat the stage summary. The differences themselves are listed and not held to a limit. ``make timing-correlation-fault`` shows it failing on a sign-off end list without its hold rows and on a flow session without its setup ends.

Release 1.5
-----------

The target ran in the release 1.5 run (``make signoff`` of 8776d19, runs/release-1.5.rst) on the rebuilt release 1.4 layouts and, as ``make eco-timing-correlation``, on the ECO layouts. Largest and mean difference, flow less sign-off, on the 20 worst ends at sign-off:

.. list-table::
   :header-rows: 1

   * - comparison
     - release 1.4 layouts
     - ECO layouts
   * - tile, hold at FF (func and shift)
     - +0.05 / +0.01 ps
     - +0.05 / +0.01 ps
   * - tile, setup at SS (func and shift)
     - -1.23 / -0.27 ps
     - -1.23 / -0.27 ps
   * - top, hold at FF (func and shift)
     - -0.04 / -0.00 ps
     - -0.04 / -0.01 ps
   * - top, setup at SS, func
     - +2.66 / +1.39 ps
     - +3.20 / +2.15 ps
   * - top, setup at SS, shift
     - -0.38 / -0.32 ps
     - -0.38 / -0.32 ps

Hold agrees within 0.05 ps at both levels, so the hold margins of the flow mean what they say at sign-off. The top's functional setup reads up to 3.2 ps better in the flow than at sign-off on the ring input registers, which the agreement within 1.6 ps of release 1.3's comparison (above) no longer covers: the flow's setup figures of the top are to be taken 3 ps short. The ECO top's figures are those of the trial build of the same commit on a clean rebuild (runs/eco-saturation.rst); the release run's reports are checked against them in runs/release-1.5.rst.
