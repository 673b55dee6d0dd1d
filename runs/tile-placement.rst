Tile placement
==============

The first placement of ``bf_tile`` (commit 8a78d42, 55.5 x 96.7 um, 8 threads) ran global placement, port buffering and design repair, with no setup repair:

* worst setup slack -29.8 ps, TNS -1,825 ps, 184 failing endpoints at SS;
* worst paths: the slope register into the 32-bit phase add of several beams (30 gates), and the R3 sample register into the real products (fan-out to eight beams).

Both are the risks the plan names. The phase loop is one 32-bit add and a mux in one cycle, and the sample register feeds every beam's multipliers. ``repair_timing -setup`` was added to the placement stage, so that the clock tree starts from a placement that meets the clock on estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
   * - without setup repair
     - -29.8
     - -1,825
     - +19.3
     - 68%
   * - with setup repair
     - +25.5
     - 0
     - +19.3
     - 68%

Clocks were ideal, and scan flops, clock gates, 5% OCV and the uncertainties were in.
