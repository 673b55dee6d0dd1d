Release 1.4
===========

Release 1.4 is the commit that adds this record. Its layouts and views come from ``make signoff
THREADS=8`` on a clean checkout of commit 7d0e9df, with an empty build folder and an empty HOME, on
the 15-core machine. It ended with exit 0 after 89 minutes: every step passed, and both levels
gave SIGNOFF PASS. ``signoff run --release`` was then run from the working checkout, with the lock
beside it, on that build's folder: the tile gave SIGNOFF PASS with 28 checks and the top SIGNOFF PASS with 30,
the lock check passing at both levels. The commits after 7d0e9df change only documents, the
pictures, the pending list and the run records.

Three builds led to it (*Power at full rate*, section Builds): e3d4e26, which failed the top's
electrical check on a slew miss from the second ECO round, and c0b06ad, whose tile grid at a 5.1 um
pitch left the top's setup at +2.3 ps and four tiles' clocks over the 20 ps offset. A CI rehearsal
(``.ci/run`` on a clean clone of 7d0e9df with an empty HOME) ended with exit 0 after 26 minutes,
sharing the machine with the release build. Two builds were stopped part-way once a later commit replaced
theirs: ed77671 (the tile grid alone) and a first build of 58372d3 (the tile grid with the
few-cells ECO). A first CI rehearsal of 7d0e9df was started without the machine's environment
(no ``FLOW_HOME``) and failed at the kit's libraries; it was run again as above.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``bf_tile``
     - SIGNOFF PASS, 27 checks passed
     - setup +18.4 ps (SS), hold +8.0 ps (FF), 15.89 mW over the stream, drop 0.66% (VDD 4.62 mV,
       VSS 4.59 mV), 26,796 cells, 3,696.4 um^2
   * - ``essence_bf``
     - SIGNOFF PASS, 29 checks passed
     - setup +9.3 ps (SS), hold +8.2 ps (FF), 205.46 mW over the stream, drop VDD 1.56% (10.9 mV),
       VSS 1.45% (10.1 mV), 26,041 cells, 3,890.1 um^2

The lock check was not applicable in the clean checkout, which has no lock beside it. Both power
runs took their activity from 2,243.63 to 3,332.66 ns of the workload's 3,412.24 ns. The top's worst
setup is on ``ring_in_valid`` into ``u_ring_input.input_channel[7]`` and its worst hold inside
column 1's adder; the feeder to control pipe ends that release 1.3 held at +0.1 ps now stand at
+8.4 ps. The sign-off lines::

    SIGNOFF PASS bf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS essence_bf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: die_area_um2=58331 cell_area_um2=3890.1 power_mw=205.46 setup_slack_ns=0.009321 hold_slack_ns=0.008181

Project reports
---------------

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - latency
     - 10 cycles on every beam (limit 12)
   * - stage balance
     - 23.4 ps (limit 50)
   * - flat timing, every mode and corner
     - func SS setup +10.3 ps, func FF hold +3.6 ps
   * - SLVT share
     - tile 25.2%, top 9.9% (limit 32%)
   * - clock report
     - skew tile 14.5 ps, top 31.1 ps, flat 35.9 ps; tiles' flops 14.9 to 17.1 ps before the top's (limit 20)
   * - stacked drop at the tiles' pins
     - 1.06% at worst of 3% (``u_tile_1`` VDD), VSS 1.00% (``u_tile_5`` and ``u_tile_6``)
   * - floorplan check
     - tile 72.7%, top 65.6%, die 285.768 x 204.120 um (1.40:1)
   * - hold audit
     - 26 of 335 and 83 of 767 hold buffers on ends that meet hold without them, each with its reason
   * - power window
     - both configurations take the stream, 1,536 cycles, 99.3% valid samples
   * - scan shift
     - 4 chains in the tile, 16 at the top, shifted through
   * - four-state reset
     - no control output unknown after reset
   * - equivalence
     - both proofs EQUIVALENT (exit 0); the top's fault case stand-in (``make equiv-top-fault-sim``) passes
   * - hand-off read-backs
     - views against flat timing, stand-alone constraints, abstracts against GDS, integration notes against the views, contents
   * - power with a valid channel on every beat (estimate)
     - block 204.15 mW at TT with a valid channel on every beat (203.62 mW over the stream, 0.9% under the sign-off); stacked drop scaled to it 1.06%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (9b54678), over the stream
     - release 1.4 (7d0e9df)
   * - tile power, drop
     - 15.89 mW, 0.66%
     - 15.89 mW, 0.66%
   * - top power, drop VDD / VSS
     - 205.57 mW, 2.25% / 2.46%
     - 205.46 mW, 1.56% / 1.45%
   * - top setup / hold at sign-off
     - +11.2 / +0.1 ps
     - +9.3 / +8.2 ps
   * - top setup / hold in the flow's final stage
     - +10.0 / +9.1 ps
     - +10.3 / +8.2 ps
   * - top cells, hold buffers, cell area, utilization
     - 26,219, 815, 3,913.9 um^2, 66.0%
     - 26,041, 767, 3,890.1 um^2, 65.6%
   * - top's global route overflow
     - 100 tracks in 79 places
     - 131 tracks in 91 places

Not run or not met
------------------

* ``make equiv-top-fault``: the top's proof ends in exit 2 on the faulty netlist, a limit of the
  checker (runs/equivalence-fault.rst); the simulation stands in.
* The top's global route overflow stays listed; detailed routing ends clean.
* Power and drop were analysed at TT only; no dynamic drop analysis was run.
