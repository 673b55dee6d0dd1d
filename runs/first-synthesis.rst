First synthesis at full size
============================

Both levels were synthesized at full size with ``BEAMS`` = 8 from commit 8a78d42, at the slow corner with LVT, RVT and SLVT cells, registers kept by name and the tile a black box at the top.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - SLVT
   * - ``bf_tile``
     - 24,019
     - 3,500
     - 48
     - 27.8%
   * - ``essence_bf`` (own cells)
     - 21,339
     - 5,097
     - 1
     - 9.3%

The plan estimated 37,000 cells per tile and 28,000 at the top. The tile came out a third smaller, mostly because the four real products of each beam map to compact 8 x 10 multipliers, and the sine-cosine tables to small logic. Eight tiles and the top then give about 216,000 synthesized cells, and about 245,000 once placed with scan, clock trees and repair.

``BEAMS`` is the only sizing parameter and may go from 5 to 8. Every value below 8 moves the total further from the 325,000 placed cells of the estimate, so it stays at 8, the top of its range. The shortfall against 325,000 is left as it is: logic is not added to reach a size.

The tile outline was cut from the first estimate of 64 x 108 um to the one computed from this area (see the tile placement record).
