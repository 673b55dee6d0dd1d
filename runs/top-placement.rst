Top placement
=============

The first placement of ``essence_bf`` (commit 465a8fb) had no timing repair and gave a worst setup slack of -753 ps (with ``scan_en`` free), -512 ps in the functional mode, and 57.3% utilization against 66%.

Diagnosis, from the worst paths and the layout picture:

* the legalizer carried cells that stood off the rows into the strips, up to 383 um from their logic: ring output buffers beside the SRAMs and repair buffers;
* one register drove the reset of four tiles across 225 um (-414 ps);
* the SRAM address, enable and write pins were driven through the port arbitration and an address mux with a select of fan-out 94, 80 um from the band (-117 to -290 ps);
* the west column was 5 um wide and about 20% used.

Fixes in the next run (commit 0c850f4, with the SRAM port change of commit 274bf6f): off-row cells join the nearest fence, placement buffers the ports and repairs design rules and setup, the SRAM pins come straight from registers, tile pins sit on the M5 tracks, and the west column is cut to 1.998 um, its width now set by the 100 to 134 nets that cross it in global routing.

.. list-table::
   :header-rows: 1

   * - run
     - functional WNS (ps)
     - TNS (ps)
     - hold (ps)
     - top utilization
   * - first placement
     - -512
     - not recorded
     - +9.9
     - 57.3%
   * - after the fixes
     - +16.3
     - 0
     - +20.3
     - 65.1%
   * - with the 72% tile (commit baae8ab)
     - +16.3
     - 0
     - +20.3
     - 67.0%

The worst paths after the fixes are the column adders (a three-operand 21-bit add per cycle, 17 to 20 gates plus one column pitch of wire). A carry-save split of that add is the lever if more margin is needed.

Options that were evaluated and not taken: strips of two or three rows (the row cutter drops them), the AXI4-Lite slave moved out of the west column (its width is set by wires), and a 32-row mid channel (global routing overflowed 1,179 edges against 9 at 37 rows).
