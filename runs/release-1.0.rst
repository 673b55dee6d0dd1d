Release 1.0
===========

``make signoff THREADS=8`` was run on a clean checkout of commit e6b9892, with an empty build folder
and an empty HOME, on the 15-core machine. It took 62 minutes. Every step ran, and the target
failed at the end on one step, the hand-off's read-back checks (see below). Release 1.0 is commit
8e02e7d, which differs from e6b9892 only in the hand-off checks and the documents, so its RTL,
constraints and flow built the layouts of this run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``bf_tile``
     - SIGNOFF PASS, 27 checks passed
     - setup +17.0 ps (SS), hold +8.2 ps (FF), drop 0.48%, 26,954 cells
   * - ``essence_bf``
     - SIGNOFF OPEN, 28 checks passed, open: ir
     - setup +10.4 ps (SS), hold +7.5 ps (FF), VDD 1.77%, VSS 2.26% at (253.0, 118.3), 30,307 cells

The lock check was not applicable in the clean checkout, which has no lock to compare with. Both
runs matched the figures of runs/signoff.csv (record 17 of 17 at the top). ``signoff run --release``
was not run, because the top is not signed off.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - equivalence, tile and top final netlists against the RTL
     - EQUIVALENT, both
   * - latency, sample pin to ring output pin
     - 10 cycles on every beam, I and Q, and in the bench
   * - stage balance, R1 to R10 at SS
     - 8.7 ps (limit 50 ps)
   * - flat timing of both levels, func and shift, SS and FF
     - pass, worst setup +0.9 ps (func SS), worst hold +8.3 ps (FF)
   * - SLVT share
     - tile 23.2%, top 16.5% (limit 32%)
   * - clock report
     - 16 items pass, flat skew 34.1 ps (limit 55 ps)
   * - four-state reset simulation
     - 9 items pass
   * - supply drop stacked at the tiles' pins
     - worst 0.733% of 3% (``u_tile_6`` VSS)
   * - scan shift
     - tile 4 chains, top 16 chains, pass
   * - floorplan checks
     - pass, top utilization 66.5% (target 66 +-2), die 291.546 x 204.120 um
   * - hand-off read-back
     - stand-alone SDCs and the driven comparison pass, the ideal comparison fails; abstracts and notes not run at e6b9892, both pass at 8e02e7d (below)

The one failing item is the top's SS view against flat timing without port drivers. At four
AXI4-Lite inputs the view reads hold 47 to 51 ps worse than flat timing (``s_axi_arvalid``
-50.7 ps), where the check allows the 41.2 ps clock reconvergence credit that a view cannot give
back plus 3 ps. The view is pessimistic there, never optimistic, and the item stands in
signoff/pending.

Hand-off checks at 8e02e7d
--------------------------

In the run at e6b9892 the hand-off's timing check failed first, and make then left the checks of
the abstracts and of the integration notes unrun. Run by hand on the same build, the notes check
found the notes' clock table still at the figures of the layout before the clock trunk, and it could
not read the forwarded clock's arc, whose table now starts at 0.80 fF instead of 1.0 fF. Commit
8e02e7d brings the table to the release views, reads the arc at 1.0 fF between the loads of its
table, and runs every hand-off check after one has failed. ``make handoff`` at 8e02e7d on the build
of e6b9892 rebuilt no layout and gave::

   abstract_essence_bf: 3 items, 0 failed
   abstract_bf_tile: 3 items, 0 failed
   integration_doc: 5 items, 0 failed
   handoff_timing: 16 items, 1 failed (view.ideal, the AXI4-Lite hold miss above)

Every fault case of the hand-off checks failed as it must.

Latency report
--------------

From ``build/handoff/reports/latency.rpt``, on the hand-off netlists of e6b9892::

   PASS latency.beams_identical          10 cycles on every beam and part
   PASS latency.ring_out_valid           10 cycles from smp_valid  (as the data; plan 10)
   PASS latency.bench                    10 cycles measured  (workload run passed every channel and beam; plan 10, limit 12)
   ring_out_i beam 0: i0=10  q0=10  i1=10  q1=10  i2=10  q2=10  i3=10  q3=10  i4=10  q4=10  i5=10  q5=10  i6=10  q6=10  i7=10  q7=10

Stage-balance report
--------------------

Worst setup slack per rank at SS, from ``build/handoff/reports/stage_balance.rpt``, on the hand-off
netlists and parasitics of e6b9892::

   PASS stage.R1->R2                          15.9 ps
   PASS stage.R2->R3                          13.7 ps
   PASS stage.R3->R4                          12.2 ps
   PASS stage.R4->R5                          12.9 ps
   PASS stage.R5->R6                          12.6 ps
   PASS stage.R6->R7                          16.1 ps
   PASS stage.R7->R8                          15.5 ps
   PASS stage.R8->R9                           7.4 ps
   PASS stage.R9->R10                         10.0 ps
   PASS stage.balance                          8.7 ps  (largest minus smallest stage slack, limit 50 ps)

Not checked
-----------

* The figures on paths through the SRAM rest on its typical-only view and are estimates.
* The top's drop has ideal supplies along every M9 strap, with no bump or package resistance.
