Top function sign-off and RTL freeze
====================================

The function checks of the top were run on the RTL of commit 274bf6f (the last change to rtl/) with the testbench of commit 7b38cc2, 4 cores, about 8 minutes::

    PASS  bench        15 of 15 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 488 s
    figures: bench_throughput_permille=1000 bench_latency_cycles=10

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - bar
   * - lines
     - 98.9% (640 of 647)
     - 90%
   * - branches
     - 99.1% (435 of 439)
     - 90%
   * - mutants, all modules
     - 30 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 20 of 20 caught
     - 14 of 20

The lines not reached are the slave's default state arm, the register port's branches for a request that falls while it executes (an AXI reset in the one cycle between latch and execution) and the table's default entry. An earlier mutant run, on the RTL before the SRAM port change, caught 29 of 30; its survivor, in the shadow registers' byte-hold path, is caught since the tracking run writes every register with partial strobes.

With coverage and mutants passing at both levels (the tile's in runs/tile-signoff.rst), the RTL is frozen at commit 274bf6f. From here an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage.
