Release 1.2
===========

Release 1.2 is the commit that adds this record. Its layouts and views come from ``make signoff
THREADS=8`` on a clean checkout of commit 039bf5f, with an empty build folder and an empty HOME, on
the 15-core machine. Commit 61885b8 changes only the integration notes' clock table and the sign-off
record to that layout's figures, and the release commit only documents and the routed top's picture.
``make signoff THREADS=8`` on a clean checkout of 61885b8, with an empty build folder and an empty
HOME, ended with exit 0 after 82 minutes, sharing the machine with the ``--release`` runs: every step
passed, both final DEFs are identical to those of 039bf5f's build, and both levels gave SIGNOFF PASS
with the same figures.

Three builds led to it:

* 938d517, the first release build: both levels gave SIGNOFF PASS, and ``make signoff`` ended with
  exit 2 because one hand-off check failed. The top's timing view read ``scan_out[1]`` 3.5 ps more
  setup slack than flat timing of both netlists, against 3 ps allowed.
* 039bf5f: the ECO's last round puts a buffer beside each tile output that drives a scan port of the
  top through buffers only and has its nearest load more than 40 um away (below). The build took 79
  minutes, of which 28 shared the machine with a CI run. Both levels gave SIGNOFF PASS, the hand-off's
  timing read-back passed 16 of 16, and ``make signoff`` ended with exit 2 because the integration
  notes' clock table stated five figures of the previous layout's views, off by 0.1 to 0.5 ps
  (``doc.clocks``).
* 61885b8: the notes' table from the new views. The layout is 039bf5f's, and ``make signoff`` ends
  with exit 0.

Tile outputs on long wires to ports
-----------------------------------

The tile's timing view gives each output arc for one lumped load. In the routed top of 938d517, five
tile outputs drive a scan port through the port's buffer alone: ``u_tile_4/scan_out[0]`` to ``[3]``,
with their nearest load 64.0, 140.5, 61.1 and 61.9 um away, and ``u_tile_5/scan_out[0]`` at 70.5 um.
The 140.5 um of ``u_tile_4/scan_out[1]``, which ends chain 1, is the wire behind the 3.5 ps. At the
top's other ports no tile output drives the port through buffers only. Buffers beside those pins at
the scan stage had rebuilt the top with setup at -2.4 ps in the flow's final stage (runs/runs.rst).
In the ECO's last round, after its repair, the buffers change only their own nets: on the second ECO
round's database of 984368b, the round added five BUFx4f, routed 10 nets again, and kept the top's
func setup at +4.0 ps and hold at +35.7 ps (SS) and +16.0 ps (FF) in the flow's report. The hand-off's
view read-back then passed at every port, its worst core port at -1.1 ps (``ring_out_i[53]``, setup).

Verdicts
--------

From the clean build of 039bf5f:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``bf_tile``
     - SIGNOFF PASS, 27 checks passed
     - setup +17.0 ps (SS), hold +8.2 ps (FF), drop 0.39%, 26,954 cells, 7.51 mW
   * - ``essence_bf``
     - SIGNOFF PASS, 29 checks passed
     - setup +2.9 ps (SS), hold +12.2 ps (FF), VDD 1.12%, VSS 1.31%, 30,438 cells, 127.13 mW

The lock check was not applicable in the clean checkout, which has no lock beside it; in the working
checkout it passed. The tile's final DEF is release 1.1's. The sign-off lines::

   SIGNOFF PASS bf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS essence_bf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4268.7 wire_length_um=3.9417e+05 power_mw=127.13 period_ns=0.709
            setup_slack_ns=0.002926 hold_slack_ns=0.012156 ...

``signoff run --release`` on both levels, from the working checkout of 61885b8 with the build of
039bf5f's clean run in its build folder, at 3 threads each::

   SIGNOFF PASS bf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS essence_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power
-----

From ``make power-report`` in the release run, against release 1.1's sign-off runs (mW):

.. list-table::
   :header-rows: 1

   * - kind
     - tile, 1.1
     - tile, 1.2
     - top's own, 1.1
     - top's own, 1.2
   * - clock tree
     - 1.375
     - 1.375
     - 5.672
     - 5.883
   * - registers
     - 3.064
     - 2.938
     - 10.638
     - 9.705
   * - clock gates
     - 0.033
     - 0.033
     - 0.003
     - 0.003
   * - repair, hold and port buffers
     - 1.498
     - 0.681
     - 3.492
     - 3.292
   * - logic
     - 4.361
     - 2.486
     - 3.669
     - 3.273
   * - total
     - 10.331
     - 7.513
     - 23.473
     - 22.156

The top's level figure is 127.127 mW: its own cells 22.156, eight tiles at 7.513 (60.106), six SRAMs at
their Liberty power (23.866) and at 3.5 mW each from the limits (21.000). Registers behind a clock
gate: 2,312 of 3,500 in the tile, 95 of 5,109 at the top.

Project scripts
---------------

From the clean build of 039bf5f:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - equivalence, tile and top final netlists against the RTL
     - EQUIVALENT, both (exit 0)
   * - latency, sample pin to ring output pin
     - 10 cycles on every beam, structural and measured
   * - stage balance
     - 13.5 ps (limit 50 ps)
   * - flat timing of both levels
     - setup +11.0 ps (func SS), hold +8.3 ps (func FF), every mode and corner passes
   * - SLVT share
     - tile 23.2%, top 17.7% (limit 32%)
   * - clock report
     - top skew 21.1 ps, tile skew 10.5 ps (limit 35 ps), both levels flat 32.3 ps (limit 55 ps)
   * - stacked supply drop at the tiles' pins
     - 0.57% at worst (limit 3%)
   * - four-state reset simulation
     - no control output unknown after reset
   * - power report
     - both levels classified, totals equal to the sign-off's
   * - scan shift
     - 4 chains at the tile, 16 at the top
   * - floorplan check
     - top utilization 66.5% (66 +-2), every other item passes
   * - hand-off read-back
     - timing 16 of 16 (``view.ideal`` worst core port -1.1 ps, limit 3 ps), both abstracts pass,
       integration notes 4 of 5 (``doc.clocks``, above); contents: commit 039bf5f with a clean tree
       and 32 of 32 checksums equal

CI
--

``.ci/run`` (``make -k ci THREADS=8``) on a clean clone of commit 039bf5f, with an empty HOME and
only PATH and the kit's variables in its environment, ended with exit 0 after 27.8 minutes, sharing
the machine with the release build. The later commits change only documents, the sign-off record and the
routed top's picture; CI was not run again on them.
