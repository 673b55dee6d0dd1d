Top routing
===========

The top was taken from placement through scan stitching, the clock tree, global and detailed routing, an ECO and fill. The first route overflowed the mid channel, and the second routed clean.

First route
-----------

Global routing ended with 1,170 overflowing gcell edges and the detailed router with 4,372 violations, most of them shorts and end-of-line spacing on M2, M4 and M6 in the mid channel east of column 1 and at the mouth of the band. Extraction then refused the layout (1,406 shorts), so the stage had no timing.

The congestion report put nearly all of the overflow on the horizontal layers of the mid channel, with 23 to 24 routes on gcells that hold 16. Two causes were found:

* The repair on global routes inserted 7,603 buffers in 7,293 nets, which the router reported as nets into or over the hardened tiles that need sharper edges. Those are buffers against crosstalk, which no limit asks for. They took the top from 64.5% to 74.8% utilization and filled the channel and the band's west edge.
* The M8 pair over the middle of the channel joins the channel's M5 straps through via stacks of twenty rows of cuts. Each stack leaves an M6 pad 1.6 um high at every M5 strap, every 5.4 um, so about 50 of the channel's 152 M6 tracks could not carry a wire along the channel. The partial sum needs 336 bits plus 12 of control across every column boundary.

Second route
------------

The crosstalk repair is switched off from placement on, and the M5 to M8 stacks have four rows of cuts. The mid channel is 36 rows, which puts the north row's M4 lane pins on the tracks, and the west column is 3.0 um.

.. list-table::
   :header-rows: 1

   * - run
     - overflowing edges
     - router violations
     - buffers
     - utilization
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - first route
     - 1,170
     - 4,372
     - 14,224
     - 74.8%
     - not timed
     - not timed
   * - second route
     - 468, cleared by the detailed router
     - 0
     - 7,679
     - 67.1%
     - -1.9
     - +2.5

The detailed router converged in nine passes (16,588, then 3,932 down to 0). The remaining overflow of global routing lay in the channel between columns 2 and 3 and was cleared there.

ECO
---

The first ECO removed every signal wire after its repair and routed the whole die again. It came out clean, but one net of the column-3 adder took a detour (20 fF, 587 ps slew) and setup fell to -185.2 ps. The ECO now removes only the wires of nets on new, resized or moved cells (18 nets) and routes them incrementally.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - router violations
   * - route
     - -1.9
     - +2.5
     - 0
   * - ECO, whole die routed again
     - -185.2
     - +6.9
     - 0
   * - ECO, touched nets only
     - +6.7
     - +8.8
     - 0
   * - final, with fill
     - +6.6
     - +8.8
     - 0

Figures are the flow's own reports on the stage's extraction, at commit c3353b9 for the second route and the incremental ECO. The GDS was then streamed with the tile's layout and the SRAMs as black boxes, since the kit has no layout of the SRAM.
