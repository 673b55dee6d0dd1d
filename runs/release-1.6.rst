Release 1.6
===========

Release 1.6 is the commit that adds this record. Its layouts and views come from ``make signoff
THREADS=8`` on a clean checkout of commit e2c9744, with an empty build folder and an empty HOME, on
the 15-core machine, beside the lock. It ran from 14:17 to 17:06, 168 minutes for five configurations against release 1.5's 185 for four, and ended with exit 2: 24 of its 25 steps passed, all five configurations gave SIGNOFF PASS, and ``metal-eco-reports`` failed on one check, the integration notes' clock table (see Project scripts). ``signoff run --release`` on that build gave SIGNOFF PASS for ``bf_tile`` (28 checks), ``essence_bf`` (30), ``bf_tile_eco`` (29), ``essence_bf_eco`` (31) and ``essence_bf_metal_eco`` (31); they ran after each configuration's own step, the first two while the run's last steps were still going. A CI rehearsal of the working tree that became e2c9744 (``.ci/run`` on a clean clone with an empty HOME) ended with exit 0 after 29 minutes 40 seconds (runs/ci-time.rst). The commits after e2c9744 change only documents, the run records and the sign-off record's rows.

The run rebuilt release 1.4 from its unchanged RTL and scripts, and ``make eco-start`` found the final DEF, netlist and GDS of both levels equal to release 1.4's (eco/start.sha256). It then ran release 1.5's ECO, and ``make metal-eco-start`` found release 1.5's final top DEF, netlist and GDS equal to release 1.5's release build by sha256 (eco/metal_start.sha256). The metal-only stage then ran on that top. Its final DEF and netlist equal, byte for byte, those of the trial build on which the sign-off record of ``essence_bf_metal_eco`` was written.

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
   * - ``bench-workload``
     - 2
     - 14:17:47
     - 14:17:49
     - 0:02
     - passed
   * - ``layout-tile``
     - 1
     - 14:17:47
     - 14:19:49
     - 2:02
     - passed
   * - ``scan-cells``
     - 2
     - 14:19:49
     - 14:19:52
     - 0:03
     - passed
   * - ``layout-top-place``
     - 1
     - 14:19:49
     - 14:21:33
     - 1:44
     - passed
   * - ``signoff-tile``
     - 2
     - 14:19:52
     - 14:39:46
     - 19:54
     - passed
   * - ``layout-top``
     - 1
     - 14:21:33
     - 14:29:58
     - 8:25
     - passed
   * - ``layout-eco``
     - 1
     - 14:29:58
     - 14:33:06
     - 3:08
     - passed
   * - ``layout-metal``
     - 1
     - 14:33:06
     - 14:33:50
     - 0:44
     - passed
   * - ``metal-eco-synth-top``
     - 1
     - 14:33:50
     - 14:33:56
     - 0:06
     - passed
   * - ``signoff-eco-tile``
     - 1
     - 14:33:56
     - 14:53:55
     - 19:59
     - passed
   * - ``signoff-top``
     - 2
     - 14:39:46
     - 15:11:51
     - 32:05
     - passed
   * - ``signoff-metal-eco-top``
     - 1
     - 14:53:55
     - 15:26:28
     - 32:33
     - passed
   * - ``handoff-released``
     - 2
     - 15:11:51
     - 15:42:10
     - 30:19
     - passed
   * - ``metal-eco-reports``
     - 1
     - 15:26:28
     - 16:21:31
     - 55:03
     - failed
   * - ``signoff-eco-top``
     - 2
     - 15:42:10
     - 16:17:25
     - 35:15
     - passed
   * - ``eco-reports``
     - 2
     - 16:17:25
     - 17:06:10
     - 48:45
     - passed
   * - ``reports``
     - 1
     - 16:21:31
     - 16:28:41
     - 7:10
     - passed
   * - ``power-full-rate``
     - 1
     - 16:28:41
     - 16:39:19
     - 10:38
     - passed
   * - ``timing-correlation``
     - 1
     - 16:39:19
     - 16:39:41
     - 0:22
     - passed
   * - ``equiv-tile``
     - 1
     - 16:39:41
     - 16:42:37
     - 2:56
     - passed
   * - ``equiv-top``
     - 1
     - 16:42:37
     - 16:42:54
     - 0:17
     - passed
   * - ``equiv-top-fault-sim``
     - 1
     - 16:42:54
     - 16:43:12
     - 0:18
     - passed
   * - ``scan-shift-tile``
     - 1
     - 16:43:12
     - 16:43:16
     - 0:04
     - passed
   * - ``scan-shift-top``
     - 1
     - 16:43:16
     - 16:43:35
     - 0:19
     - passed
   * - ``check-floorplan``
     - 1
     - 16:43:35
     - 16:43:42
     - 0:07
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
       3,959.8 um^2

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
     - ports, pins, pin order, outline, placement, clock tree, base layers, logic (but the status bit, bit 2 of the read-data register, ``u_feeder.lane_i[39]`` and the mask register); layers M8, M9, V7, V8
     - 0
     - 0
     - 0
     - 0
     - 22 (9 new, 8 tapped, 3 rewired, 2 freed tie nets)

The split of the 22 comes from the frozen check's start and final DEF (``make metal-eco-rerouted-nets``). The check counted 22, and the stage's own list (``build/metal_eco/essence_bf/eco/nets.rpt``) names the same nets by kind (runs/metal-eco-mask.rst).

Release 1.5's and the metal-only top side by side
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's top (rebuilt)
     - metal-only top
   * - setup at SS / hold at FF, sign-off
     - +8.7 / +8.3 ps
     - +8.8 / +8.3 ps
   * - power over the stream
     - 205.57 mW
     - 205.58 mW (the nine used spares 0.002 mW, the 450 unused 0.205 uW)
   * - static drop
     - VDD 1.56%, VSS 1.46%
     - VDD 1.56%, VSS 1.46%
   * - flat timing, func SS setup / FF hold
     - +10.2 / +3.6 ps
     - +8.0 / +3.7 ps
   * - stacked drop at the tiles' pins
     - 1.06%
     - 1.06%
   * - stage balance, latency
     - 23.5 ps, 10 cycles
     - 23.4 ps, 10 cycles, every end ranked
   * - SLVT share, utilization
     - 9.9%, 66.7%
     - 9.9%, 66.7%
   * - clock skew of the top, insertion
     - 31.0 ps, 340.9 ps
     - 29.5 ps, 340.1 ps
   * - hold buffers, on ends that meet hold without them
     - 767, 72
     - 767, 67
   * - global route overflow
     - 131 tracks in 91 places
     - none in the change's own route over the held wiring

The flat setup figure fell by 2.3 ps on one path, from tile 4's lane register to ``scan_out[2]``, which meets the margin-free limit with 8.0 ps. Its last two buffers (``rebuffer37105`` at x = 3.2, y = 47.5 um, in the middle of group ``spare_01``, and ``scan_port_buffer_1823000``) and the wire between them took 2.3 ps more. Their nets run down the west column past the spare group, where the change's new wires now run beside them, so we take the loss for coupling to those wires; it was not traced net by net. The clock arrivals at both ends of the path moved by 0.75 ps alike. Sign-off's own setup figure, on its worst path into the ring input registers, rose by 0.1 ps.

Project scripts
---------------

On the rebuilt release 1.4 layouts every project script passed (make.log of the run): both equivalence proofs (exit 0), the released hand-off and its read-backs but for the integration notes, the reports (latency, stage balance, flat timing, SLVT share, four-state reset, clock report, stacked drop, power of both levels, hold audit, power window of all five configurations), power at full rate, the simulation that stands in for the top's equivalence fault case, the timing correlation, scan shift of both levels (4 and 16 chains) and the floorplan check (65.6% at the top).

On release 1.5's rebuilt ECO layouts (``make eco-reports``) every check passed, with release 1.5's figures: both equivalence proofs against release 1.5's patched RTL (exit 0), latency (10 cycles), stage balance (23.5 ps), flat timing (func SS setup +10.2 ps, FF hold +3.6 ps), clock report (top skew 31.0 ps, insertion 340.9 ps), hold audit (767 and 72), power at full rate (204.27 mW), scan shift of both ECO levels, the floorplan check (66.7%), the timing correlation (top setup up to 3.20 ps optimistic in the flow) and release 1.5's ECO hand-off with its read-backs but for the integration notes, which now describe the metal-only design.

On the metal-only top (``make metal-eco-reports``, with release 1.5's tile): all three equivalence proofs, the tile's and the top's against the patched RTL and the top's against its synthesis (exit 0); latency (10 cycles on every beam and part); stage balance (23.4 ps, all 68,147 ends ranked, the used spare flop among the register port's); flat timing (16 items, func SS setup +8.0 ps, FF hold +3.7 ps); SLVT share (25.1% and 9.9%); four-state reset of the mask's RTL; clock report (top skew 29.5 ps, insertion 340.1 ps); stacked drop (1.06%); power reports of both levels (9 used spares 0.002 mW, counted as logic; 450 unused 0.205 uW); hold audit (top 767 buffers, 67 on ends that meet hold without them, all with a reason); power window over the mask bench's stream (``bf_tile_eco`` and ``essence_bf_metal_eco``); power at full rate (204.28 mW); scan shift of both levels (4 and 16 chains); the floorplan check (66.7% at the top); the timing correlation (top setup up to 3.15 ps optimistic in the flow, hold within 0.04 ps); the split of the rerouted nets (22, as the frozen check counts). The metal-only hand-off was built and read back: view timing against flat timing, the stand-alone constraints, both abstracts against their GDS and the contents passed, but the integration notes failed on their clock table (18 figures), which still gave release 1.5's ECO views, up to 1.4 ps later than the metal-only views. So ``metal-eco-reports`` failed on that one check, and the run's verdict with it. Commit b7f9c0d corrected the table from the metal-only views (documents only). With b7f9c0d checked out in the same clone and build, ``make metal-eco-handoff THREADS=8`` rebuilt the metal-only hand-off and passed every read-back, the integration notes included (5 items, 0 failed), with exit 0 after 2 minutes, since its views were already made. That hand-off (``build/metal_eco/handoff``, its contents list naming b7f9c0d with a clean tree) is the one that release 1.6 ships. No clean ``make signoff`` of a commit with the corrected notes was run.

Scan chains
-----------

The mask register joined chain 0 between ``u_feeder.lane_q[38]`` and ``u_feeder.lane_i[39]``, two flops of its own clock leaf: the top's 16 chains hold 33,241 flops of both levels (release 1.5: 33,240), 2,075 to 2,082 flops each, chain 0 now 2,076 with one more inversion, and both shift simulations of the metal-only top pass. The chain check leaves out 293 spare flops in the top's netlist of both levels (8 x 30 in the tiles and 53 at the top), unclocked and tied. It shows that the mask register is in a chain, not where; its place was read from the final netlist.

What was not run
----------------

* No clean ``make signoff`` of a commit with the corrected integration notes was run; the corrected notes were read back on the release run's build only.
* Drop at SS and FF, dynamic drop and current density were not analysed, as in release 1.5.
* The proof of the metal-only netlist against its synthesis has no fault case of its own: a netlist with one AND made an OR ended in exit 2 (no answer), the checker's limit that the top's fault case already records.
