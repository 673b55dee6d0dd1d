AXI4-Lite reset timing and hold-audit reasons
=============================================

Two faults of release 1.6 reached the layout and were mended together in one metal-only stage: the AXI4-Lite slave kept its response valids high into its reset, and two hold-audit reasons of the top matched far more ends than they described. The trials ran at 8 threads on a build of 8a3ff62 whose release 1.5 top and release 1.6 metal-only top equal release 1.6's by sha256 (final DEF 338f1521, netlist 16036e32), with the working tree of ba10218 and its successors.

Response valids in the AXI4-Lite reset
--------------------------------------

The AMBA AXI reset rule asks a slave to drive BVALID and RVALID low during reset. Release 1.6 cleared both from the slave's reset register, which samples the synchronizer's output one ``axi_clk`` edge after it, so a waiting response stayed valid after edges α, α+1 and α+2 and fell at α+3 (α is the first edge that samples ``s_axi_aresetn`` low). The interface stated that timing.

The slave now takes the synchronizer's output itself. The valids at the pins are the response registers gated by it, so they are 0 from α+1, and the state machine restarts from it at α+2 until the reset register falls, so it counts no response handshake while the valids are masked, and the readies are 0 from α+1 too. Only the synchronizer's first stage knows of the reset at α+1, and it feeds nothing but the second, so a response that reaches the slave at α+1 is still loaded there with its valid masked. The interface gives the new timing in its AXI4-Lite reset section (OKAY from α+2, the masked load at α+1).

The RTL change is ``eco/axi_reset_rtl.patch`` and the testbench's ``eco/axi_reset_tb.patch``, applied after the mask's patches. The bench's reference takes the new timing, and five directed tests join the run ``resets_axi`` (the sign-off allows no thirteenth run): ``reset_held_response`` (a write or read response waiting with its ready at 0, the valid checked at every ``axi_clk`` edge of a minimum reset, and an access presented as the reset ends, accepted at Ω+4), ``reset_ready_alpha1`` (handshake at α+1), ``reset_late_ready`` (ready from α+2 on, no handshake), ``reset_masked_response`` (responses due at α+1, loaded with the valid at 0) and ``reset_dropped_response``. On the released RTL ``resets_axi`` fails with 184 errors, among them::

    reset_held_response: write 3cc, BREADY 0: BVALID 1 after axi_clk edge alpha+1
    reset_late_ready: write 1b4, BREADY from alpha+2: response handshake at axi_clk edge alpha+2
    ERROR 114 times in all: valid during AXI reset

With the change all twelve runs pass. A copy of the RTL whose response registers do not load at α+1 failed ``resets_axi`` and both ``resets_both`` runs on the new rule ("masked response code", "masked read data").

The layout
----------

The five gates are spare cells of group ``spare_00``, which stands about 8 um north of the slave in the west column (*Essence-BF integration notes*, section Spare cells used by the metal-only change). The reset register's inverted output ``_04533_`` fed 13 gates of the slave. They move to ``axi_restart_n``, built from it and the synchronizer's inverted output ``_04577_`` by an inverter, a NAND2 and an INVx2 that drives the 13 loads. Each valid's output buffer takes a NOR2 of the response register's inverted output and ``_04577_`` in place of the released inverter. The table ``flow/eco/axi_reset.tsv`` lists the 29 connections, and the metal-only stage reads it after the mask's.

.. list-table::
   :header-rows: 1

   * - kind
     - nets
   * - new nets
     - ``axi_sync_n``, ``axi_restart``, ``axi_restart_n``, ``bvalid_pin``, ``rvalid_pin`` (5)
   * - tapped nets
     - ``_04577_`` (synchronizer), ``_05107_``, ``_05108_`` (response registers) (3)
   * - rewired nets
     - ``_04533_`` (reset register), ``net13081``, ``net13116`` (inputs of the valids' output buffers) (3)
   * - freed tie connections
     - ``spare_00_tiehi``, ``spare_00_tielo`` (2)

The change's wires lie on M1 to M5. Its own global route ends with no gcell edge over capacity, although group 00 stands in the south-west corner where release 1.5's last global route overflowed, and detailed routing ends with no violation. The stage with the mask's rows took about four minutes.

Sign-off trials
---------------

On the trial build, ``signoff run`` of ``essence_bf_metal_eco`` passed its checks in three runs, since the tile's run that power and drop read had not been made yet: the layout checks (frozen with 0 cells added, removed, resized or moved and 35 nets rerouted, equiv, rtl, slack, electrical, crossings, routing, DRC, LVS and the rest), then power, drop and levels, then the function checks. The frozen check names the whole slave (``u_axi_lite_slave.*``) and its five handshake outputs under ``except``: the restart changes the next state of every register of the slave, since the readies, and with them the handshakes and the request fields, follow it. The first function run failed ``resets_axi`` and ``resets_both +seed=2`` on a fault of the new bench: it looked up the masked response into a variable declared with an initialiser in an ``always`` block, which the sign-off's build keeps static, so the lookup ran once. With the lookup assigned at each edge the function checks pass: bench 15 of 15, coverage 99.55% of lines and 99.56% of branches (the slave's unreachable default state and one line of the sine table uncovered, as before), and mutants 30 of 30 caught, two of them on the new gates (``slave_rvalid && !axi_reset_early`` inverted, ``!axi_reset_n_sync`` inverted). Gate-level simulation failed on the same bench fault in the run before the fix.

.. list-table::
   :header-rows: 1

   * - figure (trial build)
     - release 1.6
     - with the change
   * - setup at SS, func
     - +8.8 ps
     - +8.8 ps
   * - hold at FF
     - +8.3 ps
     - +8.3 ps
   * - power over the stream
     - 205.58 mW
     - 205.58 mW
   * - static drop, VDD and VSS
     - 1.56%, 1.46%
     - 1.56%, 1.46%
   * - nets rerouted (frozen check)
     - 22
     - 35
   * - spare cells in use
     - 9
     - 14

The equivalence checker proves the metal-only netlist equal to the patched RTL and to its synthesis (``make metal-eco-equiv-top``, ``make metal-eco-equiv-synth``), both exit 0. Five of the integration notes' clock figures, rounded from release 1.6's views, lay up to 0.069 ps from the new views, beyond the check's 0.051 ps: four on the forwarded clock ``axi_clk_out`` and the SS reference arrival (the cause was not traced). The notes take the new views' figures, and their check passes on this build's hand-off (``make metal-eco-handoff``).

Hold-audit reasons
------------------

``flow/hold_reasons.txt`` gave the top two patterns on unnamed cells, ``_*_/B1`` (a feeder register's load multiplexer fed from a sample port) and ``_2*_/A`` (SRAM write data input). Every synthesized cell of the top is named ``_NNNNN_``, so on each final top they matched 55 and 2 chain ends, 47 of them ring input registers, which no reason describes. The list now names the ends pin by pin: the eight load-multiplexer inputs that meet hold without their buffers on some top (from ``smp_i``, ``smp_q`` and ``smp_frame_start`` into ``u_feeder``) and the two SRAM write data inputs (into ``wd_in[116]`` and ``wd_in[124]`` of bank 2). The audit passes with it on release 1.4's top, release 1.5's and the metal-only top: every buffer on an end that meets hold without it has a true reason, so no buffer had to come out and nothing is pending. Two of the eight inputs meet 16 ps on release 1.5's top only with their buffers (15.8 and 15.9 ps without), and with the other tops' wires they meet it without them (16.1 to 16.6 ps).
