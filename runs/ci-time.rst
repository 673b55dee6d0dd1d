CI run time
===========

CI runs ``make -k ci THREADS=8`` on a clean checkout. In release 1.5 that target listed its checks as prerequisites, and make built them one after another: the function sign-offs, the flows of both levels with their proofs and checks, and the ECO stages. Two rehearsals of release 1.5 took 42 and 45 minutes, against the requirements' aim of 30, and release 1.6 adds the function sign-off of ``essence_bf_metal_eco`` and the metal-only stage with its flow check. We timed each target of release 1.5's list, then ran the same checks in three lanes side by side.

Method
------

* Before: a clean clone of 9f167a0 (release 1.5), with an empty build folder and HOME, and the environment that ``.ci/run`` gives. Each target of the ``ci`` list ran as a make of its own, in the list's order and at ``THREADS=8``, which repeats what ``make -k ci`` did.
* After: a clean clone of 10e6325 with the working tree's files copied over, not committed: the lanes in the Makefile, the equivalence scripts' thread count, and release 1.6's work in progress (the mask's patches, the metal-only stage and its configuration). ``.ci/run`` ran as CI runs it, with an empty HOME.
* The machine was shared with other builds in both runs. Before, the load stood between 5 and 22, of which our run took at most 8 threads. After, it stood between 3 and 13, of which our run took at most 14. The before figures are therefore longer than release 1.5's rehearsals, and neither run had the machine to itself.

Cause
-----

Every target waited for the one before it. The four function sign-offs took 27 of the 58 minutes and read nothing that the flows build, yet each ran alone. The flows took about 20 minutes (tile 3, top 11, ECO 5). The targets that build the layouts were ``equiv-tile`` (the tile's flow), ``equiv-top`` (the tile's views and the top's flow), ``signoff-early-top`` (the tile's typical view), ``check-handoff-abstract`` (the top's GDS), ``check-flow-eco-tile`` and ``check-flow-eco-top`` (the ECO stages).

Fix
---

``make ci`` now runs its steps in three lanes, one job each, and a lane's steps run one after another, each as a make of its own without the jobserver. The first lane builds every layout at ``THREADS`` (8), the count at which the released layouts were made, with the short flow checks between the stages, and then takes the tile's function sign-off, its proof and both early sign-offs. The other two lanes run at ``(15 - THREADS) / 2`` threads (3), so jobs times threads is 14. A step also waits for the steps that build its inputs, and is not started when one of them failed. The verdict counts every step: ``ci: 40 passed, 0 failed``.

A first version gave any free job to the first step that could start. When the tile's layout ended, make gave its job to the metal-only function sign-off that it was already waiting to start, and the top's layout had still not started nine minutes later, when we stopped the run. Fixed lanes give every step its job, so the layouts never wait for a check.

The layouts stayed at 8 threads. In the after run the start check of the ECO passed on the rebuilt release (``eco/start.sha256``, release 1.4's hashes) and the metal-only stage's start check passed on the rebuilt ECO (``eco/metal_start.sha256``, release 1.5's). No flow stage ran outside the first lane. The one tool session that did was the top's SS timing view for the abstract check, at 3 threads, and the view is not part of the layout.

Shared inputs
-------------

Steps side by side must never build the same file or empty the same folder. These were built by several targets, or read without being named as prerequisites:

* The copies of the patched sources (``build/eco/src``, ``build/metal_eco/src``), which their rule empties first. The function sign-offs of the ECO configurations, the model's test and the ECO's synthesis all need them. Each copy is now made once, as the first lane's first steps.
* The kit's unpacked libraries and the scan cells' models, which the scan shifts, the chain fault case and the fault simulation need. The tile's layout unpacks the libraries, and the scan cells follow it in the same lane.
* The top's timing views, which both abstract checks build. Both checks stand in one lane, the fault case second.
* The latency fault case, which reads both synthesized netlists without naming them. It follows the top's placement.
* The equivalence proofs, whose job files set 8 threads whatever ``THREADS`` said. The scripts now write ``THREADS`` into the job.

For ``make signoff`` we found three more: each top's sign-off reads its tile's run (``bf_tile`` for ``essence_bf``, ``bf_tile_eco`` for both ECO tops), the measurement reports read the bench's workload run, which only the hand-off names as a prerequisite, and the full-rate power reads the reports' stacked drop. Each is now an order in the sign-off's steps.

Results
-------

Minutes and seconds of each step, before (one target after another) and after (three lanes).

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
     - threads after
     - lane
   * - patched sources of both ECOs
     - in ``eco-check-sources``
     - 0:02
     - 8
     - 1
   * - tile layout (libraries, flow, GDS)
     - 2:52
     - 2:45
     - 8
     - 1
   * - tile views, top synthesis and placement
     - 1:59
     - 1:41
     - 8
     - 1
   * - top layout to GDS
     - 9:14 and the GDS
     - 8:03
     - 8
     - 1
   * - ECO stages of both levels
     - 4:32
     - 3:14
     - 8
     - 1
   * - metal-only stage
     - not in CI
     - 0:45
     - 8
     - 1
   * - flow and floorplan checks (six before, seven after)
     - 0:24
     - 0:21
     - 8
     - 1
   * - ``equiv-top`` (proof)
     - 0:58
     - 0:21
     - 8
     - 1
   * - ``signoff-function-tile``
     - 4:24
     - 3:32
     - 8
     - 1
   * - ``equiv-tile`` (proof)
     - 4:00
     - 2:51
     - 8
     - 1
   * - ``signoff-early-tile``
     - 2:01
     - 1:31
     - 8
     - 1
   * - ``signoff-early-top``
     - 2:15
     - 1:16
     - 8
     - 1
   * - ``report-faults``
     - 0:59
     - 0:53
     - 8
     - 1
   * - ``signoff-function-metal-eco-top``
     - not in CI
     - 16:51
     - 3
     - 2
   * - ``signoff-function-top``
     - 7:25
     - 12:44
     - 3
     - 2
   * - ``signoff-function-eco-top``
     - 8:31
     - 14:49
     - 3
     - 3
   * - ``signoff-function-eco-tile``
     - 6:47
     - 8:24
     - 3
     - 3
   * - scan shifts, fault simulation, abstract checks, other fault cases (15)
     - 2:16
     - 1:09
     - 3
     - 3
   * - whole run
     - 58:35
     - 29:40
     - 14 in all
     -

Before, the top's layout is split between ``equiv-top`` (to the final stage) and ``check-handoff-abstract`` (its GDS, in the last row), and the early sign-off of the top includes the tile's typical view. The lanes ended at 27:21, 29:39 and 24:25 after the start. In the after run the first lane built every layout within 17:17, and the function sign-offs at 3 threads took 1.2 to 1.7 times their time at 8.

What was not checked
--------------------

* ``make signoff`` with its steps side by side was not run. It runs in two lanes, the layouts and then the sign-off of ``bf_tile_eco``, the metal-only top and their reports at ``THREADS``, the rest at ``15 - THREADS``. With release 1.5's step times (185 minutes in sequence) and the metal-only stage and its sign-off and reports added, the lanes come to about 140 minutes, before any slowing from running side by side. At most two sign-off runs are in memory at once. The memory of two of them side by side was not measured: the Yosys steps of release 1.5's top run peak at 5.7 GB, and the whole machine used at most 13 GB during the after run of CI. ``metal-eco-reports`` did not exist yet in the tree that was measured.
* The lanes were balanced on the metal-only stage as it stands (0:45). A longer stage delays the first lane's checks by as much.
* Both runs shared the machine, so the figures would be shorter on a machine of CI's own.

Release 1.7
-----------

``.ci/run`` on a clean clone of eca9a01 with an empty HOME, at nice 5 beside the last 16 minutes of the release run of 53bc06b, ended with exit 0 after 26 minutes 57 seconds: 40 steps passed, none failed. The function sign-off of ``essence_bf_metal_eco``, with the AXI4-Lite reset's bench, took 15:08 at 3 threads, the longest step of its lane. The commits after eca9a01 change only documents and run records.
