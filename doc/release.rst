Release 1.2
===========

Release 1.2 of Essence-BF is the commit that adds this text. Its layouts, the sign-off runs of both
levels, the equivalence proofs, the hand-off views, the project's own reports and the scan shift
simulations come from one run of ``make signoff`` on a clean checkout of commit 039bf5f, with an
empty build folder and 8 threads. The release commit differs from 039bf5f in the documents, the
integration notes' clock table and the sign-off record, which give that layout's figures, and the
routed top's picture (runs/release-1.2.rst). Release 1.1 (commit 5d8af81) is the previous release and
still builds at its commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
     - power (goal)
     - open items
   * - ``bf_tile``
     - SIGNOFF PASS
     - 7.51 mW (9.3 mW)
     - none
   * - ``essence_bf``
     - SIGNOFF PASS
     - 127.13 mW (141.0 mW)
     - the project's own items below

``make signoff`` on a clean checkout of commit 61885b8, whose layouts are 039bf5f's, ends with exit 0,
every step passing, and ``signoff run --release`` passes at both levels. The top's setup is +2.9 ps at SS and its hold +12.2 ps at FF; flat timing of both levels passes in
every mode and corner. Power is taken at the typical corner on the workload's activity. The top's
figure counts the eight tiles at 7.51 mW, the six SRAMs at their Liberty power plus 3.5 mW each
(44.86 mW, an estimate) and the top's own cells at 22.16 mW.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - tile power
     - 10.33 mW
     - 7.51 mW
   * - top power, eight tiles and SRAMs included
     - 150.98 mW
     - 127.13 mW
   * - top's own cells
     - 23.47 mW
     - 22.16 mW
   * - top setup at SS / hold at FF
     - +10.1 / +10.3 ps
     - +2.9 / +12.2 ps
   * - top's placed cells, utilization
     - 29,706, 65.4%
     - 30,438, 66.5%

* The feeder loads its lane samples, frame start and channel index, and the ring input its input
  register, only with a valid channel (commit 93bcb28). Idle beats no longer toggle the lanes, the
  tiles' multipliers and the column adders. The tile's RTL and layout are unchanged, and its power
  falls through its activity. A bench checks the held registers (``make idle-hold``), with a fault
  case (runs/power-recovery.rst).
* The top's floorplan sets the west column and the band widening to the frozen outline's figures
  instead of sizing them from the logic (commit 7a332bc).
* The registers' delay line aims at the tile's insertion as its SS timing view states it, instead
  of a figure typed into the flow (commit 520f9fc). It reads 135.2 ps, and the top's tree is as
  before.
* The top's ECO buffers drivers whose extracted load slew reaches 280 ps before it routes again,
  and runs a third round; the west column hangs on four clock taps (commit c902a46).
* The top's placement has the register cloning step with no register named (commit 8f97b01).
* ``make power-report`` gives each level's sign-off power by kind of cell and by unit, with the
  share of registers behind a clock gate (2,312 of 3,500 in the tile, 95 of 5,109 at the top).
* The hand-off's ``contents.txt`` gives the commit, the build and the sha256 of every view, and is
  read back. Pictures of the placed and routed tile are committed beside the top's.
* The ECO's last round puts a buffer beside each tile output that drives a scan port through buffers
  only and whose nearest load lies more than 40 um away (five pins), so that the hand-off's timing view of the top reads every port
  within 3 ps of flat timing; at ``scan_out[1]`` it had read 3.5 ps more setup slack (commit 039bf5f).
* Band clock gates, hold repair that pads only the misses, and threshold swaps in the tile's ECO
  were tried and not kept (runs/power-recovery.rst).

Open items
----------

* Global routing of the top ends with 162 tracks of overflow, in the mid channel and at the
  south-west ports, which the detailed router clears (signoff/pending, runs/top-closure.rst).
* No register is cloned at either level, which the specification asks for registers that drive
  high-fanout nets (signoff/pending, runs/register-cloning.rst).
* The SRAM has a typical view only. Timing, power and drop on its paths are estimates, and the
  top's Liberty views say so.

Hand-off
--------

``make handoff`` gathers the views of both levels in ``build/handoff``: GDS (the top with the tiles
merged and the SRAM as a black box), abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the
stand-alone constraints of both modes at each corner, and the latency and stage-balance reports,
with ``contents.txt``. *Essence-BF integration notes* describe their use.

Release 1.1
-----------

Release 1.1 was commit 5d8af81, built by ``make signoff`` on a clean checkout of 9be14e1. Both levels
gave SIGNOFF PASS: the tile at +17.0 ps setup, +8.2 ps hold and 10.33 mW, the top at +10.1 ps,
+10.3 ps and 150.98 mW (runs/release-1.1.rst).

Release 1.0
-----------

Release 1.0 was commit 8e02e7d, built by ``make signoff`` on a clean checkout of e6b9892. The tile
signed off; the top was SIGNOFF OPEN on its VSS drop, 2.26% against its 2.0% share
(runs/release-1.0.rst).
