Power at full rate
==================

Release 1.3 judged power and static drop over the whole workload run, where most cycles go to reset and to loading the tracking registers and a valid channel reaches the sample pins in 31.9% of them. The specification's throughput is one channel every cycle, and its drop limit is stated at that rate. Both sign-off configurations now take the activity over the workload's stream of channels, from 2,243.631 to 3,332.655 ns of the run: 1,536 cycles in which every pipeline stage holds the stream, with a valid sample on 99.3% of the beats (*Essence-BF plan*, section Power, gives the derivation and ``make power-window`` checks it). The power ceilings at that rate are 16.5 mW for the tile and 210.0 mW for the top. The drop limits stay at 1.0% for the tile and 2.0% at the top.

Release 1.3 at the stream
-------------------------

We first ran the sign-off's power and drop checks on the release 1.3 layouts (the clean ``make signoff`` of 9b54678) with the new window. The top counts each tile at the tile run's own figure, so the tile was run whole first.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - worst node
   * - ``bf_tile``
     - 15.886 (7.543 over the whole run)
     - 0.66% (4.62 mV)
     - 0.66% (4.59 mV)
     - east edge, x 52.8 to 53.9 um, y 69.1 to 69.4 um (``lane_out`` registers and output buffers)
   * - ``essence_bf``
     - 205.57 (125.96 over the whole run)
     - 2.25% (15.8 mV)
     - 2.46% (17.2 mV)
     - band's widening beside the north SRAMs, ``clkbuf_0_clknet_clk_band_7`` at (224.9, 179.8) um

The top fails its 2.0% share on both nets. The tile stays within its 1.0%. The scaled estimate of release 1.3 (1.09%) grew the tile's worst drop with its whole current, 2.1 times; over the stream the worst node grew from 3.58 to 4.62 mV, 1.3 times.

Where the drop builds
---------------------

The top is fed over its 13 M9 straps of each net, which run the full height of the die 21.6 um apart. From there the current goes down through M8 straps every 10.8 um and four-row via stacks to M5 straps every 5.4 um, and through stacks of one or two cuts a level to the M1 and M2 rails. We binned ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv`` in 10 um squares and read ``ir/VSS.current.csv`` by layer:

* Eight of the top's ten worst squares on VSS, and seven of ten on VDD, lie in the band's widening, the strip from the tiles' east edge (x = 224.154 um) to the SRAMs (x = 231.498 um), from y = 100 to 190 um. The band proper between the SRAM rows comes next, at 10 to 11.5 mV, and the mid channel at 10 to 10.8 mV.
* The widening has one M5 pair, at x = 229.3 um, on its east side. Its west cells, the band's clock buffers among them, draw their current up to 5 um along rails 18 nm wide (about 70 ohm/um on M1 and 46 ohm/um on M2).
* The largest rail currents of the whole top are there: 35 uA in an M1 rail segment, 55 uA in an M2 segment and 108 uA in an M2 to M5 via stack. The M5, M8 and M9 straps and their stacks carry more current, but their resistance is small, and the map shows no drop building up along them.

In the tile the drop builds along the east edge, where the last M5 pair stands 3.8 um short of the edge, so that the port buffers and the ``lane_out`` registers there draw their current along the rails. The rest of the tile lies at 2.5 to 3.7 mV, at clock leaf buffers.

.. image:: ../doc/images/essence_bf_vss_drop_1.3.png
   :width: 480

VSS drop of release 1.3 at the stream (``make picture-drop`` on that run), the scale from 0 to 2% of 0.7 V, tiles and SRAMs outlined.

Changes
-------

We tried each change at the floorplan before a full run, with a scratch script outside the repository. The floorplan stage with the new grid was run, its supply wires were put in place of the routed layout's (signal wires unchanged), and OpenROAD's static analysis solved it with the sign-off run's instance powers and the resistances of the sign-off's log. This reproduces the sign-off's 2.25% and 2.46% on the unchanged top, and 0.66% on the unchanged tile. These trial figures are estimates; the figures below them come from full builds.

.. list-table::
   :header-rows: 1

   * - change
     - trial on release 1.3's layout
   * - top: one more M5 pair 1.2 um east of the tiles' east edge, over the widening, full height
     - VDD 2.25% to 1.61%, VSS 2.46% to 1.54%
   * - tile: M5 pairs at a 5.1 um pitch instead of 5.4 um, the last 1.4 um short of the east edge (not kept, below)
     - 0.66% to 0.50% (VDD), 0.52% (VSS)

The band between the SRAM rows and the mid channel then lead the top at about 1.6%, with 0.4% in hand, so their straps stayed as they are. Denser M5 in the band would take tracks from the band's logic, which fills 75.8% of its fence. The widening's new pair keeps the signal layers (M1 to M7), the supply pins and the outline, but its straps take tracks in the mid channel by the east end of column 3: the top's global route ends 131 tracks over capacity in 91 places, against 100 in 79 before, and detailed routing still ends clean (``signoff/pending``).

The layout stages now also extract parasitics as the sign-off does (*Timing correlation with sign-off*), and the top's ECO repairs setup a few cells at a time (c0b06ad), for the reason in the table below.

Builds
------

Three full builds led to the release. Each ran ``make signoff THREADS=8`` on a clean clone.

.. list-table::
   :header-rows: 1

   * - build
     - changes
     - result
   * - e3d4e26
     - the window, the widening's M5 pair, extraction as the sign-off's
     - tile as release 1.3 (0.66%). Top VDD 1.57%, VSS 1.51%, setup +4.2 ps. The second ECO round resized 3,226 cells for 4 ps and rerouted 9,351 nets, which left one net 41 ps over the slew limit and failed the electrical check
   * - c0b06ad
     - the tile's M5 pitch of 5.1 um, and the ECO's setup repair changing a few cells at a time
     - tile 0.49% / 0.53%, setup +17.8 ps. Top VDD 1.65%, VSS 1.60%, electrical clean, but setup +2.3 ps on a tile output into column 0, and four tiles' registers 20.1 to 21.5 ps ahead of the top's against the clock report's 20 ps
   * - 7d0e9df (release)
     - the tile back at 5.4 um, with the few-cells ECO
     - below

The tile's new pitch changed its tree and its output timing. Its registers came 3 ps earlier after its clock pin, its views moved the top's synthesis and clock tree, and the top's registers landed 9 ps later than with release 1.3's tile. Since the tile meets its 1.0% at 0.66% with the old pitch, the release keeps it. With release 1.3's tile, the few-cells ECO on the first build's routed top ended at +10.3 ps setup, +8.2 ps hold and no slew or load miss (its second round resized 35 cells and rerouted 79 nets).

Results
-------

Release 1.4 is the clean ``make signoff`` of 7d0e9df (*Release 1.4* record). Both levels give SIGNOFF PASS with power over the stream.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at the stream
     - release 1.4
     - limit
   * - tile power
     - 15.886 mW
     - 15.886 mW
     - 16.5 mW
   * - tile drop, VDD / VSS
     - 0.66% / 0.66%
     - 0.66% / 0.66%
     - 1.0%
   * - top power
     - 205.57 mW
     - 205.46 mW
     - 210.0 mW
   * - top drop, VDD
     - 2.25% (15.8 mV), widening
     - 1.56% (10.9 mV), band's south rows at (249.0, 86.1) um
     - 2.0%
   * - top drop, VSS
     - 2.46% (17.2 mV), widening
     - 1.45% (10.1 mV), mid channel at the east end of column 3, (208.7, 105.3) um
     - 2.0%
   * - stacked at the tiles' pins
     - not run
     - 1.06% at worst (u_tile_1 VDD: 0.40% of the top, 0.66% of the tile)
     - 3.0%

The top's 205.46 mW is eight tiles at 15.886 mW (127.09 mW), six SRAMs at 45.43 mW with the limits' 3.5 mW each, and 32.94 mW of the top's own cells. The widening no longer appears among the worst squares of either net. The worst now lie in the band's south rows above the south SRAMs and in the mid channel's east end, with 0.44% and 0.55% in hand.

.. image:: ../doc/images/essence_bf_vss_drop.png
   :width: 480

VSS drop of release 1.4 (``make picture-drop``), on the same scale.

Power by kind and unit
----------------------

``make power-report`` splits each level's sign-off figure over the stream (release 1.4 build):

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - tile
     - top's own cells
   * - clock tree
     - 1.48
     - 5.75
   * - registers
     - 4.64
     - 13.36
   * - repair buffers
     - 2.04
     - 4.63
   * - logic
     - 7.68
     - 9.20
   * - total
     - 15.89
     - 32.94

In the tile the eight beams take 4.14 mW of their registers and the rest goes to the multipliers' logic. At the top the ring input (3.70 mW), the column adders (4.64 mW) and the ring buffer's registers lead, with the six SRAMs at 24.44 mW of Liberty power before the limits' 3.5 mW each. Over the stream a valid channel arrives on 99.3% of the beats, so the load enables and clock gates that hold data through idle beats save almost nothing there, and no saving was sought in this release.

Not run: a grid analysis at the SS or FF corner (the sign-off takes power at TT), a dynamic drop analysis, and current density, which no limit asks for and the kit's LEF does not state.
