Release 1.1
===========

Release 1.1 of Essence-BF is the commit that adds this text. Its layouts, the sign-off runs of both
levels, the equivalence proofs, the hand-off views, the project's own reports and the scan shift
simulations come from one run of ``make signoff`` on a clean checkout of commit 9be14e1, with an
empty build folder and 8 threads. The release commit differs from 9be14e1 only in the documents and in the wording of one
message of the flow check, which no build step reads (runs/release-1.1.rst).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
     - open items
   * - ``bf_tile``
     - SIGNOFF PASS
     - none
   * - ``essence_bf``
     - SIGNOFF PASS
     - none

``signoff run --release``, whose bars leave nothing open, gave SIGNOFF PASS at both levels on the
working build of 9be14e1, whose final DEFs are identical to those of the release run (``bf_tile``:
28 checks passed, ``essence_bf``: 30, the lock check among them). The top's setup is +10.1 ps at SS
and its hold +10.3 ps at FF; flat timing of both levels passes in every mode and corner.

Changes since release 1.0
-------------------------

* The top's supply grid has one more M8 pair along the band's north edge, four M5 pairs over every
  SRAM and three M4 VSS tracks along the south strip. The VSS drop fell from 2.26% to 1.41%
  (runs/top-power.rst).
* Each ECO round buffers the slow drivers on late paths, which the setup repair left alone, and keeps
  16 ps of hold, so that flat timing of both levels passes at the ports (runs/top-closure.rst).
* Global routing keeps no reserve on M6, which reaches no cell pin: the overflow of the route that
  detailed routing starts from fell from 450 to 138 tracks, and the flow check now reports it.
* The top's timing views time each gate input on its own, as OpenSTA does, and give flat timing
  back within 3 ps beyond the reconvergence credit at every port. The integration notes read the
  forwarded clock at the outputs' 4 fF.

Open items
----------

* Global routing of the top ends with 138 tracks of overflow on M2 and M4, in the mid channel and at
  the south-west ports, which the detailed router clears (signoff/pending, runs/top-closure.rst).
* The SRAM has a typical view only. Timing, power and drop on its paths are estimates, and the
  top's Liberty views say so.

Hand-off
--------

``make handoff`` gathers the views of both levels in ``build/handoff``: GDS (the top with the tiles
merged and the SRAM as a black box), abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the
stand-alone constraints of both modes at each corner, and the latency and stage-balance reports.
*Essence-BF integration notes* describe their use.

Release 1.0
-----------

Release 1.0 was commit 8e02e7d, built by ``make signoff`` on a clean checkout of e6b9892. The tile
signed off; the top was SIGNOFF OPEN on its VSS drop, 2.26% against its 2.0% share
(runs/release-1.0.rst).
