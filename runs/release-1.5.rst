Release 1.5
===========

Release 1.5 is the commit that adds this record. Its layouts and views come from ``make signoff
THREADS=8`` on a clean checkout of commit 8776d19, with an empty build folder and an empty HOME, on
the 15-core machine, beside the lock. It ended with exit 0 after 185 minutes: every step passed, and all four configurations gave SIGNOFF PASS, with the lock compared and the record within its bounds. ``signoff run --release`` on that build gave SIGNOFF PASS for ``bf_tile`` (28 checks), ``essence_bf`` (30) and ``bf_tile_eco`` (29) and ``essence_bf_eco`` (31). Two CI rehearsals (``.ci/run`` on a clean clone with an empty HOME) ended with exit 0: of 99f6ca9 after 45 minutes and of d9ba146, the last commit that changed a script, after 42 minutes. The commits after 8776d19 change only documents, the
pictures and the run records.

The run rebuilt release 1.4 from its unchanged RTL and scripts, and ``make eco-start`` found the
final DEF, netlist and GDS of both levels equal to release 1.4's by sha256 (eco/start.sha256, taken
from the release 1.4 build's folder). A clean rebuild of a137014 at 8 threads had given the same
hashes before, and so did a rebuild at 4 threads of the flow stages in the release 1.4 build folder.
The ECO then ran on those databases.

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
   * - ``bf_tile_eco``
     - SIGNOFF PASS, 29 checks passed
     - setup +18.4 ps (SS), hold +8.0 ps (FF), 15.89 mW, drop 0.66%, 27,051 cells, 3,729.0 um^2
   * - ``essence_bf_eco``
     - SIGNOFF PASS, 31 checks passed
     - setup +8.7 ps (SS), hold +8.3 ps (FF), 205.57 mW, drop VDD 1.56%, VSS 1.46%, 26,580 cells,
       3,959.8 um^2

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - level
     - kept
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
   * - tile
     - ports, pins, pin order, outline, placement, clock tree, logic
     - 255 (spares)
     - 0
     - 0
     - 0
     - 59
   * - top
     - ports, pins, pin order, outline, placement, clock tree
     - 539 (459 spares, 80 of the change)
     - 0
     - 1 (``_29098_``, INVx1 LVT to SLVT)
     - 0
     - 1,056

Released and ECO layouts side by side
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - released tile
     - ECO tile
     - released top
     - ECO top
   * - setup at SS / hold at FF, sign-off
     - +18.4 / +8.0 ps
     - +18.4 / +8.0 ps
     - +9.3 / +8.2 ps
     - +8.7 / +8.3 ps
   * - power over the stream
     - 15.89 mW
     - 15.89 mW
     - 205.46 mW
     - 205.57 mW
   * - static drop
     - 0.66%
     - 0.66%
     - VDD 1.56%, VSS 1.45%
     - VDD 1.56%, VSS 1.46%
   * - flat timing, func SS setup / FF hold
     - 
     - 
     - +10.3 / +3.6 ps
     - +10.2 / +3.6 ps
   * - stacked drop at the tiles' pins
     - 
     - 
     - 1.06%
     - 1.06%
   * - stage balance, latency
     - 
     - 
     - 23.4 ps, 10 cycles
     - 23.5 ps, 10 cycles
   * - SLVT share
     - 25.2%
     - 25.1%
     - 9.9%
     - 9.9%
   * - utilization
     - 72.7%
     - 73.3%
     - 65.6%
     - 66.7%
   * - global route overflow
     - 
     - 
     - 131 tracks in 91 places
     - 131 tracks in 91 places

Project scripts
---------------

Every project script of the release passed on the rebuilt release 1.4 layouts (make.log of the
run): both equivalence proofs (exit 0), the released hand-off and its read-backs (view timing,
stand-alone constraints, both abstracts against their GDS, contents) but for the integration notes,
latency (10 cycles on every beam), stage balance (23.4 ps), flat timing in every mode and corner
(16 items), SLVT share, four-state reset, clock report, stacked drop, power reports of both levels,
hold audit, power window (all four configurations), scan shift of both levels (4 and 16 chains),
the floorplan check, power at full rate, the simulation that stands in for the top's equivalence
fault case, and the timing correlation of both levels.

On the ECO layouts (``make eco-reports``): both equivalence proofs against the patched RTL (exit 0),
latency (10 cycles on every beam and part), stage balance (23.5 ps, every end ranked), flat timing
(16 items), SLVT share (25.1% and 9.9%), four-state reset of the patched RTL, clock report (top
skew 31.0 ps), stacked drop (1.06%), power reports of both levels (spare cells 0.000 mW), hold
audit (tile 335 buffers, 26 on ends that meet hold without them, all with a reason; top 767 and
72), power window over the patched bench's stream, power at full rate (204.27 mW, 11 items), scan shift of both ECO levels, the floorplan check (66.7% at the top) and the timing correlation (top setup up to 3.2 ps optimistic in the flow on the ECO layout, against 2.7 ps on the released layout, hold within 0.05 ps). The ECO's hand-off was built and read back in full: view timing against flat timing, the stand-alone constraints, both abstracts against their GDS, the integration notes against the views (5 items) and the contents.

Scan chains
-----------

The ECO top's 14 new flops joined the chains of the registers beside them: the top's 16 chains hold 33,240 flops of both levels (release 1.4: 33,226), 2,075 to 2,082 flops each, within 0.3% of the longest, and both shift simulations pass. The chain check leaves out 30 spare flops in each tile view and 294 in the top's netlist of both levels (8 x 30 in the tiles and 54 in the top), unclocked and tied.

What was not run
----------------

* Drop at SS and FF, dynamic drop and current density were not analysed, as in release 1.4.
* The ECO's global route overflow is read from its last incremental global route, not from a full
  global route of the ECO top.
