Release 1.7
===========

Release 1.7 is the commit that adds this record. Its layouts and views come from ``make signoff THREADS=8`` on a clean checkout of commit 53bc06b, with an empty build folder and an empty HOME, on the 15-core machine, beside the lock. It ran from 01:55 to 04:04, 128 minutes for five configurations (release 1.6: 168), and ended with exit 0: all 25 steps passed (``signoff: 25 passed, 0 failed``), and all five configurations gave SIGNOFF PASS. ``signoff run --release`` on that build, after the run, gave SIGNOFF PASS for ``bf_tile`` (28 checks), ``essence_bf`` (30), ``bf_tile_eco`` (29), ``essence_bf_eco`` (31) and ``essence_bf_metal_eco`` (31). The commits after 53bc06b change only documents, the run records and the sign-off record's rows.

The run rebuilt release 1.4 from its unchanged RTL and scripts, and ``make eco-start`` found the final DEF, netlist and GDS of both levels equal to release 1.4's (eco/start.sha256). It then ran release 1.5's ECO, and ``make metal-eco-start`` found release 1.5's final top DEF, netlist and GDS equal to release 1.5's release build (eco/metal_start.sha256). The metal-only stage then made the saturation mask and the AXI4-Lite reset change on that top. Its final DEF, netlist and GDS equal, byte for byte, those of the trial build on which the change was checked (runs/axi-reset.rst) and from which the pictures were drawn.

Steps
-----

The steps ran in two lanes (runs/ci-time.rst): the layouts and then the sign-off of the ECO tile and of the metal-only top with its reports in the first at 8 threads, and the other sign-off runs, the released hand-off and release 1.5's reports in the second at 7 threads.

.. list-table::
   :header-rows: 1

   * - step
     - lane
     - start
     - end
     - minutes
     - result
   * - ``layout-tile``
     - 1
     - 01:55:28
     - 01:57:08
     - 1:40
     - passed
   * - ``bench-workload``
     - 2
     - 01:55:28
     - 01:55:30
     - 0:02
     - passed
   * - ``layout-top-place``
     - 1
     - 01:57:08
     - 01:58:24
     - 1:16
     - passed
   * - ``scan-cells``
     - 2
     - 01:57:08
     - 01:57:11
     - 0:03
     - passed
   * - ``signoff-tile``
     - 2
     - 01:57:11
     - 02:14:16
     - 17:05
     - passed
   * - ``layout-top``
     - 1
     - 01:58:24
     - 02:04:46
     - 6:22
     - passed
   * - ``layout-eco``
     - 1
     - 02:04:46
     - 02:07:37
     - 2:51
     - passed
   * - ``layout-metal``
     - 1
     - 02:07:37
     - 02:08:22
     - 0:45
     - passed
   * - ``metal-eco-synth-top``
     - 1
     - 02:08:22
     - 02:08:28
     - 0:06
     - passed
   * - ``signoff-eco-tile``
     - 1
     - 02:08:28
     - 02:25:30
     - 17:02
     - passed
   * - ``signoff-top``
     - 2
     - 02:14:16
     - 02:40:27
     - 26:11
     - passed
   * - ``signoff-metal-eco-top``
     - 1
     - 02:25:30
     - 02:50:40
     - 25:10
     - passed
   * - ``handoff-released``
     - 2
     - 02:40:27
     - 03:02:05
     - 21:38
     - passed
   * - ``metal-eco-reports``
     - 1
     - 02:50:40
     - 03:27:51
     - 37:11
     - passed
   * - ``signoff-eco-top``
     - 2
     - 03:02:05
     - 03:27:43
     - 25:38
     - passed
   * - ``eco-reports``
     - 2
     - 03:27:43
     - 04:03:52
     - 36:09
     - passed
   * - ``reports``
     - 1
     - 03:27:51
     - 03:32:55
     - 5:04
     - passed
   * - ``power-full-rate``
     - 1
     - 03:32:55
     - 03:39:42
     - 6:47
     - passed
   * - ``timing-correlation``
     - 1
     - 03:39:42
     - 03:39:56
     - 0:14
     - passed
   * - ``equiv-tile``
     - 1
     - 03:39:56
     - 03:42:37
     - 2:41
     - passed
   * - ``equiv-top``
     - 1
     - 03:42:37
     - 03:42:52
     - 0:15
     - passed
   * - ``equiv-top-fault-sim``
     - 1
     - 03:42:52
     - 03:43:06
     - 0:14
     - passed
   * - ``scan-shift-tile``
     - 1
     - 03:43:06
     - 03:43:09
     - 0:03
     - passed
   * - ``scan-shift-top``
     - 1
     - 03:43:09
     - 03:43:27
     - 0:18
     - passed
   * - ``check-floorplan``
     - 1
     - 03:43:27
     - 03:43:35
     - 0:08
     - passed

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``bf_tile`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 28 checks passed
     - setup +18.4 ps (SS), hold +8.0 ps (FF), 15.89 mW over the stream, drop 0.66%
   * - ``essence_bf`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 30 checks passed
     - setup +9.3 ps (SS), hold +8.2 ps (FF), 205.46 mW over the stream, drop VDD 1.56%, VSS 1.45%
   * - ``bf_tile_eco`` (release 1.5, rebuilt)
     - SIGNOFF PASS, 29 checks passed
     - setup +18.4 ps (SS), hold +8.0 ps (FF), 15.89 mW, drop 0.66%
   * - ``essence_bf_eco`` (release 1.5, rebuilt)
     - SIGNOFF PASS, 31 checks passed
     - setup +8.7 ps (SS), hold +8.3 ps (FF), 205.57 mW, drop VDD 1.56%, VSS 1.46%
   * - ``essence_bf_metal_eco``
     - SIGNOFF PASS, 31 checks passed (the record within its bounds)
     - setup +8.8 ps (SS), hold +8.3 ps (FF), 205.58 mW, drop VDD 1.56%, VSS 1.46%, 26,580 cells,
       3,959.8 um^2; bench 15 of 15, coverage 99.55% of lines, mutants 30 of 30

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - configuration
     - kept
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
   * - ``essence_bf_metal_eco`` against release 1.5's top
     - ports, pins, pin order, outline, placement, clock tree, base layers, logic (but the status bit, bit 2 of the read-data register, ``u_feeder.lane_i[39]``, the mask register, the AXI4-Lite slave's registers and its ready and valid outputs); layers M8, M9, V7, V8
     - 0
     - 0
     - 0
     - 0
     - 35 (14 new, 11 tapped, 6 rewired, 4 freed tie nets)

The split of the rerouted nets' script (``make metal-eco-rerouted-nets``) counts 14 new nets, 17 released nets whose pins the change altered and 4 tie nets, 35 in all, as the frozen check does; the stage's own list (``build/metal_eco/essence_bf/eco/nets.rpt``) names 11 of the 17 as tapped and 6 as rewired.

Release 1.6's and release 1.7's top side by side
------------------------------------------------

The figures of release 1.6 are those of its release run (runs/release-1.6.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (the mask)
     - release 1.7 (the mask and the AXI4-Lite reset)
   * - setup at SS / hold at FF, sign-off
     - +8.8 / +8.3 ps
     - +8.8 / +8.3 ps
   * - power over the stream
     - 205.58 mW
     - 205.58 mW (the 14 used spares 0.002 mW, the 445 unused 0.204 uW)
   * - static drop
     - VDD 1.56%, VSS 1.46%
     - VDD 1.56%, VSS 1.46%
   * - flat timing, func SS setup / FF hold
     - +8.0 / +3.7 ps
     - +8.8 / +3.7 ps
   * - stage balance, latency
     - 23.4 ps, 10 cycles
     - 23.4 ps, 10 cycles, every end ranked
   * - power at full rate
     - 204.28 mW
     - 204.28 mW
   * - clock skew of the top, insertion
     - 29.5 ps, 340.1 ps
     - 29.5 ps, 340.2 ps
   * - hold buffers, on ends that meet hold without them (all with a reason)
     - 767, 67
     - 767, 67
   * - timing correlation, top setup at SS / hold at FF
     - up to +3.15 / -0.04 ps
     - up to +3.15 / -0.04 ps
   * - global route overflow
     - none in the change's own route
     - none in the change's own route

The flat setup path is the one of release 1.6, from tile 4's lane register to ``scan_out[2]``, now at +8.8 ps. The cause of the 0.8 ps gained on it was not traced.

Project scripts
---------------

On the rebuilt release 1.4 layouts every project script passed: both equivalence proofs (exit 0), the released hand-off and its read-backs but for the integration notes, the reports (latency, stage balance 23.4 ps, flat timing +10.3 / +3.6 ps, SLVT share, four-state reset, clock report, stacked drop, power of both levels, hold audit with the pin-by-pin reasons: 83 of 767 buffers on ends that meet hold without them, all with a reason, power window of all five configurations), power at full rate (204.15 mW), the simulation that stands in for the top's equivalence fault case, the timing correlation, scan shift of both levels and the floorplan check.

On release 1.5's rebuilt ECO layouts (``make eco-reports``) every check passed, with release 1.5's figures (stage balance 23.5 ps, flat timing +10.2 / +3.6 ps, skew 31.0 ps, full rate 204.27 mW), the hold audit with the new reasons included (72 of 767, all with a reason).

On the metal-only top (``make metal-eco-reports``, with release 1.5's tile) every check passed: all three equivalence proofs, the tile's and the top's against the patched RTL and the top's against its synthesis (exit 0); latency (10 cycles); stage balance (23.4 ps, all 68,147 ends ranked); flat timing (16 items); SLVT share (25.1% and 9.9%); four-state reset of the patched RTL; clock report; stacked drop (1.06%); power reports of both levels (14 used spares counted as logic); hold audit (67 of 767, all with a reason; 16 reasons, each matching a chain end); power window; power at full rate (204.28 mW); scan shift of both levels; the floorplan check (66.7%); the timing correlation; the split of the rerouted nets (35). The metal-only hand-off was built and read back in full, the integration notes included (clock table, pins, supply and budgets), and its contents list names 53bc06b with a clean tree.

Scan chains
-----------

The change adds no flop, so the chains are those of release 1.6: the top's 16 chains hold 33,241 flops of both levels, 2,075 to 2,082 each (319 to 324 of the top and 878 or 879 in each of the two tiles), and both shift simulations of the metal-only top pass. The chain check leaves out 293 spare flops in the top's netlist of both levels, unclocked and tied.

What was not run
----------------

* Drop at SS and FF, dynamic drop and current density were not analysed, as in release 1.6.
* The proof of the metal-only netlist against its synthesis has no fault case of its own (the checker's limit that the top's fault case already records).
