Equivalence fault case of the top
=================================

The top's equivalence proof shows the final netlist equal to the RTL from power-up, one way, after
one settling clock tick. Its fault case turns the netlist's first AND2x2 into an OR2x2 and
expects a proven difference, but the checker gives no answer (exit 2). We looked for the cause
and tried to make the proof decide the fault on the same gate. None of the set-ups did, so the
fault case stays a listed miss. The checker's settings, messages and log lines are in
tools/README.rst (section *Top fault case*).

All runs used the final top netlist and synthesis stages of release 1.3 (the build of commit 9b54678,
final DEF md5 23f4cc9ee297), the checker at 3 threads, and the 15-core machine shared with other
builds (load about 23).

Cause
-----

The changed gate is ``_27370_``. It forms ``!in_reset`` of the AXI4-Lite slave from the
inverted outputs of ``u_reset.axi_reset`` and ``u_reset.core_reset_axi``, and it masks
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` and enables both address handshakes. As
an OR it changes an output only in an ``axi_clk`` cycle in which a ready register is set and
exactly one of the two reset registers is, that is, when a reset reaches the AXI domain during an
open handshake.

Every register of that cone runs on the divider's gated clock, and no reset sets the divider's
phase. A difference in a one-way proof has to hold against every power-up of the RTL, and no input
sequence brings the RTL's AXI domain into a known state. The checker named the right gates
(``_27371_`` and ``_27373_``, which the changed gate drives, and ``read_ready``) but found neither
a relation nor a trace, and its search stopped by itself after 597 s, well inside its one-hour
budget. Its reset analysis shows the same limit: with both resets held low for 16 ticks it sets
the core domain's reset registers and the divider's run flag, but leaves the phase, both AXI reset
registers, the AXI synchronizer, the slave's state and both ready registers unknown.

Set-ups tried
-------------

.. list-table::
   :header-rows: 1

   * - set-up
     - good netlist
     - faulty netlist
   * - one way from power-up, one settling tick (the job)
     - equal, 19 s
     - no answer, 597 s
   * - one way after a reset of 16 ticks on ``rst_n`` and ``s_axi_aresetn``
     - no answer after 900 s (stopped)
     - no answer at its 600 s budget
   * - both designs after the same reset, unset registers powering up alike in both
     - no answer after 900 s (stopped)
     - no answer at its 600 s budget
   * - the job, with the synthesis stages made readable as hints
     - no answer after 600 s (stopped)
     - not run

The synthesis stages name ``bf_tile`` without a module, so the checker leaves them out on every
run of the top. Given the tile's black box it reads them, and the good proof then took more than
600 s instead of 19 s. The job therefore keeps the stages as they are.

Neither reset set-up proves the good netlist within the few minutes that the proof may take, and
neither decided the fault within 600 s. CI runs only the proof of the good netlist, in 19 to 24 s,
and the job is unchanged.

A simulation stands in for the fault case (``make equiv-top-fault-sim``). The bench's ``resets_core``
run with seed 2 passes on release 1.3's final netlists but for the scan outputs, which the RTL ties
low, and on the netlist with ``_27370_`` turned into an OR it reports a ready raised during the core
reset ("a ready is 1 after axi_clk edge 3481"). Of the bench's other runs, ``resets_axi``,
``axi_errors``, ``tracking``, ``workload`` and ``apply_hold`` pass on the faulty netlist, and
``resets_both`` with seed 2 fails it too. The stand-in shows that the fault is real and reachable;
it proves nothing about other gates.

Not tried
---------

* Holding ``test_mode`` at 0 as well, which the interface specification asks for in functional
  use. It does not touch the divider's phase.
* Hints that relate the two phases. The checker's pages on hints are not installed on this
  machine, and without them we wrote none.
* Budgets over 600 s for the fault case. The baseline's search ended by itself, not at its budget.
