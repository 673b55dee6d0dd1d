Top supply grid
===============

The top's static drop is judged with both supplies ideal over the 14 M9 pin straps of each net, at the workload's power: each SRAM draws about 7.5 mW (3.5 mW added to its Liberty power), each tile 10.33 mW from its own sign-off run, and the top's own cells about 22 mW. The top's share of the 3% budget is 2.0%, the tile's 1.0%.

Cause
-----

The VSS drop of 2.23% sat in the band's top rows, right under the north SRAM row, where the ring input's buffers and registers collect beside the ring input pins. The band's cells reach the mesh through their M2 rails and the band's M5 straps (0.12 um wide, 3.9 ohm/um at 0.463 ohm a square). The mesh's last VSS strap in the band is at y 111.2 um, and the next one runs over the SRAMs at y 122.0 um, where the band's M5 straps cannot follow. The top rows at y 118.3 um therefore hung on 7 um of M5 strap below them. VDD had the same shape with 4.8 um of strap and passed at 1.77%.

The SRAMs themselves were not the limit. Their supply pins are 110 VDD and 111 VSS straps of M4 across the whole macro (0.096 um wide, 0.768 um apart for each net), so current leaves an SRAM at every M5 strap that crosses it. The sign-off put every SRAM's supply node between 5.0 and 6.1 mV. Four of the six SRAMs had lost the first of their four VSS straps, since pdngen dropped a strap that stood within spacing of the neighbouring SRAM's halo, and their VSS node was 0.9 mV worse than the other two's.

Fix
---

* One more M8 pair runs along the band's north edge, half a mesh pitch above the mesh's last pair in the band (VSS at y 116.6 um, VDD at y 118.4 um), and over the band alone (x from 240 um to the core's east edge). It takes one row of M5 to M8 stacks of four cuts at each of the band's M5 straps, and three M8 to M9 vias per net. An M8 obstruction over the rest of its span, held only while pdngen runs, keeps it off the tiles, the channel and the widening column. Straps of 1.0 um and wider in that place were left out by pdngen without a message, so the pair is 0.8 um wide.
* The SRAM grid starts 0.12 um in from each SRAM's west edge, which gives every SRAM four VSS and four VDD straps.
* Three one-track M4 straps of VSS run along the south strip and join its VSS stubs of M5 (see below).

Once the band's edge was fixed, the next weakest place showed. The mesh keeps off the south strip, and pdngen fits a thin M8 strap there for VDD only, so the strip's VSS rails were fed only where straps pass between the tiles, up to 56 um apart. The rebuilt top put two clock buffers halfway between two such feeds and read 2.06% there (run 1 below). A thin M8 VSS strap with a via stack at every stub of the strip, made room for by raising the mesh 0.2 um, fixed the drop but made the scan nets into tile 0's south pins detour to 215 um of wire (40 um before), with 9 slew and capacitance violations after the ECO (run 2). One M4 strap of 0.12 um broke M4's wide-metal spacing of 0.072 um to the rails' via pads (91 router violations). Three straps of one track each fit between those pads.

Nothing of the grid moves in the mid channel or over the tiles' pin rows: the mesh, the M5 straps, the via rows in the channel and the south clearance rule are as before.

Results
-------

Each layout was built from the floorplan through the final stage with 4 threads, and judged with ``signoff run signoff/essence_bf.toml --only ir,routing -j 4``. "Before" is a whole sign-off run on the layout of commit 40ad506, whose DEF is the one this work started from. Setup is the flow's own figure at SS in the final stage's summary.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD worst drop, place
     - VSS worst drop, place
     - router violations
     - setup WNS / TNS at SS (ps)
   * - before (40ad506)
     - 1.77%, 12.4 mV, band's top row (253.3, 118.5)
     - 2.23%, 15.6 mV, band's top row (269.6, 118.3)
     - 0
     - -25.1 / -613
   * - run 1: band edge pair (a0e93e3)
     - 1.14%, 8.0 mV, widening column (233.1, 183.9)
     - 2.06%, 14.4 mV, south strip (40.3, 1.6)
     - 0
     - -6.6 / -21
   * - run 2: and a thin M8 VSS strap in the south strip
     - not judged
     - not judged
     - 0, with 9 slew and capacitance violations
     - -84.8 / -1,242
   * - final: band edge pair, four SRAM pairs, M4 in the south strip (1aeed9a)
     - 1.16%, 8.1 mV, widening column (232.1, 173.6)
     - 1.20%, 8.4 mV, an SRAM clock buffer (235.1, 198.7)
     - 0
     - -40.5 / -1,282

Worst VSS drop by place, in mV, from the sign-off's voltage files:

.. list-table::
   :header-rows: 1

   * - layout
     - band
     - south strip
     - north strip
     - SRAM supply nodes
   * - before
     - 15.6
     - 9.7
     - 4.1
     - 5.0 to 6.1
   * - run 1
     - 8.1
     - 14.4
     - 4.9
     - 5.0 to 6.1
   * - final
     - 7.6
     - 7.5
     - 4.8
     - 5.0 to 5.0

The final layout's sign-off lines::

    PASS  routing      6 of 6 items passed, 111 s
    drop/VDD pass 1.1567 % (at most 2), 8.1 mV at load_slew28574 (232.092, 173.61)
    drop/VSS pass 1.1967 % (at most 2), 8.38 mV at clkbuf_u_ring_buffer_g_bank__0___u_ring_bank_u_sram (235.116, 198.72)

Both drops pass, so the pending row of the VSS drop is removed.

Setup moved with every rebuild: each grid change moves the placement, and the scan chains, which are stitched by location, follow it. Run 1, with the band's pair alone, closed to -6.6 ps. The final layout's worst path is a scan exit, from tile 7's scan output across the die to the ``scan_out[14]`` port (-40.5 ps), and the column adders follow at -32 ps (-25.1 before). The final top also has 541 more buffers and 94 um2 more cell area than before. The setup change is put down to the placement's scatter rather than to the grid's wires, but this was not shown. The sign-off's slack check on the final layout (``--only slack``) gives::

    fail output_setup/func/SS: -0.019456 ns (at least 0), u_tile_7/scan_out[2] to scan_out[14]; 1 of 452 endpoints miss
    fail setup/func/SS: -0.026363 ns (at least 0), u_column_1.sum_q[100]$_DFF_P_/QN to u_column_2.sum_q[124]$_DFF_P_/D; 61 of 12197 endpoints miss, by 0.5628 ns in all
    figures: period_ns=0.709 setup_slack_ns=-0.026363 hold_slack_ns=0.007479

against -23.1 ps on 28 endpoints before. The scan exit is a new miss, not on the pending list, and the pending setup rows still quote the earlier layout.

Stacked drop at the tiles
-------------------------

``make tile-supply-drop`` reads the top's sign-off IR files and the tile's sign-off report. The top's solver joins all pin shapes of a tile's supply terminal in one node, so the drop at the tile's pins is that node's, for the pins taken together, and the current through the cuts onto the tile's M6 pins shows that each tile drew its own run's current (14.76 mA per rail). The tile's own drop is the worst of its own sign-off run (its pins ideal). The top's drop at the tiles is the same in all three judged layouts to 0.01 mV, since it comes from the tile's own current in the unchanged mesh over the tiles.

.. list-table::
   :header-rows: 1

   * - tile
     - VDD at the top (mV)
     - VDD stacked (%)
     - VSS at the top (mV)
     - VSS stacked (%)
   * - u_tile_0
     - 1.31
     - 0.670
     - 1.31
     - 0.667
   * - u_tile_1
     - 1.73
     - 0.729
     - 1.48
     - 0.692
   * - u_tile_2
     - 1.70
     - 0.725
     - 1.57
     - 0.705
   * - u_tile_3
     - 1.45
     - 0.691
     - 0.95
     - 0.616
   * - u_tile_4
     - 1.01
     - 0.628
     - 1.56
     - 0.703
   * - u_tile_5
     - 1.53
     - 0.702
     - 1.69
     - 0.722
   * - u_tile_6
     - 1.48
     - 0.695
     - 1.77
     - 0.733
   * - u_tile_7
     - 1.21
     - 0.656
     - 1.24
     - 0.658

The tile's own drop is 0.483% on VDD and 0.480% on VSS, so the worst stack is 0.73% against 3%.

Not checked
-----------

* The top's drop is the sign-off's model: ideal supplies along the whole length of each M9 strap. No bump or package resistance is in it, and the drop at the tiles comes only from their own straps.
* Per pin, a tile could see more than the joined node shows; the figure is for all its pins together.
* ``--only drc,lvs`` on the final GDS passed (LVS 7 of 7, DRC 3 of 3), but the deck ran on 126 of the die's 630 windows, so the new via rows in the band and the M4 tracks in the south strip were not all seen by it. The router's checker saw the whole layout (0 violations, 0 shorts).
* The final layout was judged only by the checks named here, not by a whole sign-off run.

On the top with the clock trunk
-------------------------------

The grid above was built and judged on the stock clock tree. Rebuilt from the floorplan together
with the clock trunk, the scan port buffers and the second ECO round (commit a0dd2ee), the top
placed at +39.4 ps but ended at -58.6 ps setup at SS in the flow's final timing, with 5 endpoints
failing in the column adders. The worst path starts at ``u_column_2.sum_i[127]``, whose scan flop
drives 15.8 fF of routed wire to the next column with a slew of 192 ps (176 ps of delay), and
neither ECO round buffered that net: the repair resized four cells and stopped, also with the price
of area raised from 10 to 30. The same flow on the mesh alone closes setup with +10.4 ps at
sign-off, so the grid went back to the mesh of 82ac70e (commit 844be34) and the VSS drop stays
open at 2.26% in the pending list. The next try is to keep the band-edge pair and the SRAM straps
and mend the adder nets that the new placement lengthens, by a buffer at the driving flop, before
routing.

With buffers at slow drivers
----------------------------

The setup that the grid cost came from five paths that start at a scan register's QN. The kit's
scan flop comes in one size, SDFHx1, and here it drives a column sum over 15 to 16 fF of wire into
the next column, with an edge of 200 to 251 ps. Setup repair, in both ECO rounds, priced a buffer
above its gain on the routed wires and changed nothing. The ECO now puts a BUFx4f beside every
driver on a path under 10 ps of slack whose output edge is slower than 120 ps (``buffer_slow_drivers``
in flow/top/stages.tcl); it takes all of the driver's loads and is legalized with the other new
cells. On the grid of commit 1aeed9a with the clock trunk, it placed 17 buffers in the first round
and one in the second: eight at register outputs, the others at full adders, inverters and other gates
with long wires on the same paths.

Flow timing of that layout at SS, in ps (commit 293118e; the grid is that of 1aeed9a):

.. list-table::
   :header-rows: 1

   * - step
     - without the buffers (a0dd2ee)
     - with them (293118e)
   * - route
     - -60.8
     - -60.8
   * - first ECO round
     - -58.6
     - -5.9
   * - second ECO round
     - -58.6
     - +10.3
   * - final
     - -58.6
     - +9.7

The whole sign-off run of the top on that layout (commit f4b5243, 8 threads) gives SIGNOFF PASS, 30
checks passed::

    drop/VDD pass 1.2836 % (at most 2), 8.98 mV at clk_band_7_delay_0 (232.47, 184.41)
    drop/VSS pass 1.407 % (at most 2), 9.85 mV at clk_sram_0_delay_5 (232.578, 202.5)
    setup/func/SS 0.012546 ns, u_column_1.sum_i[92]$_DFF_P_/QN to u_column_2.sum_i[102]$_DFF_P_/D
    hold/func/FF 0.010465 ns, u_column_0.sum_i[76]$_DFF_P_/QN to u_column_0.sum_i[49]$_DFF_P_/SI

The grid's pending row is removed. Both rails' worst nodes are now at clock buffers beside the SRAMs
and the band, not in the band's top rows or the south strip.
