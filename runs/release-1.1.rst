Release 1.1
===========

``make signoff THREADS=8`` was run on a clean checkout of commit 9be14e1, with an empty build folder
and an empty HOME, on the 15-core machine. It took 43 minutes, every step ran and the target ended
with exit 0. Both final DEFs are identical to those of the working build at the same commit, from
which ``signoff run --release`` was run on both levels (below). Release 1.1 is the commit that adds
this record, which changes only documents and the wording of one message of the flow check.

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
     - SIGNOFF PASS, 29 checks passed
     - setup +10.1 ps (SS), hold +10.3 ps (FF), VDD 1.35%, VSS 1.41%, 29,706 cells

The lock check was not applicable in the clean checkout, which has no lock beside it; in the working
checkout it passed. Both runs matched runs/signoff.csv (record 16 of 16 at the tile, 17 of 17 at the
top). The sign-off lines of the top::

   SIGNOFF PASS essence_bf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4196.8 wire_length_um=3.8788e+05 power_mw=150.98 period_ns=0.709
            setup_slack_ns=0.010082 hold_slack_ns=0.010315 ...

``signoff run --release`` on both levels, from the working checkout of 9be14e1 whose build has the
same final DEFs, at 4 threads::

   SIGNOFF PASS bf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS essence_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - equivalence, tile and top final netlists against the RTL
     - EQUIVALENT, both (exit 0)
   * - latency, sample pin to ring output pin
     - 10 cycles on every beam, I and Q, and in the bench
   * - stage balance, R1 to R10 at SS
     - 6.4 ps (limit 50 ps)
   * - flat timing of both levels, func and shift, SS and FF
     - pass, worst setup +3.0 ps (func SS), worst hold +5.3 ps (FF)
   * - SLVT share
     - tile 23.2%, top 13.7% (limit 32%)
   * - clock report
     - 16 items pass, flat skew 31.9 ps (limit 55 ps), top insertion 329.4 ps
   * - four-state reset simulation
     - 9 items pass
   * - supply drop stacked at the tiles' pins
     - worst 0.733% of 3% (``u_tile_6`` VSS)
   * - scan shift
     - tile 4 chains, top 16 chains, pass
   * - floorplan checks
     - pass, top utilization 65.4% (target 66 +-2), die 291.546 x 204.120 um
   * - hand-off read-back
     - all pass: timing 16 items, abstracts 3 and 3, integration notes 5; every fault case failed as it must

The hand-off's comparison of the top's SS view with flat timing, which failed in release 1.0, passes:
at the AXI4-Lite ports the view is at most 42.3 ps pessimistic (``s_axi_wready``, setup) against a
reconvergence credit of 41.0 ps, and within 1.3 ps of flat timing at every other port.

Latency report
--------------

From ``build/handoff/reports/latency.rpt``::

   PASS latency.beams_identical          10 cycles on every beam and part
   PASS latency.bench                    10 cycles measured  (workload run passed every channel and beam; plan 10, limit 12)
   ring_out_i beam 0: i0=10  q0=10  i1=10  q1=10  i2=10  q2=10  i3=10  q3=10  i4=10  q4=10  i5=10  q5=10  i6=10  q6=10  i7=10  q7=10

Stage-balance report
--------------------

Worst setup slack per rank at SS, from ``build/handoff/reports/stage_balance.rpt``::

   PASS stage.R1->R2                          15.9 ps
   PASS stage.R2->R3                          13.7 ps
   PASS stage.R3->R4                          12.2 ps
   PASS stage.R4->R5                          12.9 ps
   PASS stage.R5->R6                           9.5 ps
   PASS stage.R6->R7                          10.1 ps
   PASS stage.R7->R8                          10.0 ps
   PASS stage.R8->R9                           9.5 ps
   PASS stage.R9->R10                         10.5 ps
   PASS stage.balance                          6.4 ps  (largest minus smallest stage slack, limit 50 ps)

Open
----

* The top's global route still ends with 131 gcell edges over the router's capacity by 138 tracks,
  which the detailed router clears; ``make check-flow-top`` lists it as open (signoff/pending).

Not checked
-----------

* The figures on paths through the SRAM rest on its typical-only view and are estimates.
* The top's drop has ideal supplies along every M9 strap, with no bump or package resistance.
* The DRC deck ran on 126 of the top's 630 windows, as the sign-off command draws them; the router's
  own check saw the whole layout.
