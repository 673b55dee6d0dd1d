Tile sign-off
=============

The routed tile of commit baae8ab (outline 54.918 x 95.040 um, sized for the measured 9% growth) was run through the whole sign-off with 6 cores in about 11 minutes. The verdict is SIGNOFF PASS, the first at either level.

Lines from the report::

    PASS  slack        30 of 30 items passed, 133 s
    PASS  clocks       10 of 10 items passed, 265 s
    PASS  bench        15 of 15 items passed, 372 s
    PASS  coverage     3 of 3 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  rtl          6 of 6 items passed, 658 s
            note: not a full proof: 416 of 10935 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 665 s
    PASS  drc          3 of 3 items passed, 666 s
            note: 14703 markers lie in 10 rules that stock blocks break too, and are not judged
    SIGNOFF PASS bf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first routed tile (commit e30825d, 12% growth)
     - this run
   * - utilization (cells and taps)
     - 69.9%
     - 71.2%
   * - setup slack at SS
     - +20.3 ps
     - +17.0 ps
   * - hold slack at FF
     - +7.5 ps
     - +8.2 ps
   * - placed cells
     - 27,005
     - 26,954
   * - power
     - 10.46 mW
     - 10.33 mW

The rtl check rests on random cycles for 416 of its 10,935 compare points, all inside the real products of the multipliers, which synthesis restructures; the equivalence proof shows the same netlist equal to the RTL (``make equiv-tile``). The mutant check passed with three survivors, in the shadow registers' byte-hold path, the apply path of the tracking registers and bit 3 of the lane's column select; the first has since a test that catches it (tracking run, every byte strobe).

The figures were recorded in runs/signoff.csv by this run.

The rebuilt tile's run (commit 82ac70e) left two survivors: bit 14 of the slope's reset value in the tracking registers, and bit 3 of the lane's column select. The first reaches the weight only 256 channels after a frame start, beyond the 28 channels that the reset test checked after its frame start; that test now runs 300 channels after it, and a run of bench and mutants on the tile kills the mutant. The second cannot be seen at any pin: bit 3 of the select leaving a tile names a column four places further east, past the last column, so no test can tell it apart.
