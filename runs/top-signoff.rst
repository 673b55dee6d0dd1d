Top sign-off
============

The routed top was run through the whole sign-off twice, with 8 cores and about 18 minutes a run. The tile's own run (SIGNOFF PASS on the same GDS, runs/tile-signoff.rst) came in between.

First run
---------

On the top of commit c3353b9 (M8 mesh at a 21.6 um pitch). Lines from the report::

    PASS  slack        36 of 36 items passed, 103 s
    FAIL  structure    5 of 6 items passed, 41 s
            fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    FAIL  electrical   12 of 13 items passed, 101 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    FAIL  equiv        5 of 6 items passed, 209 s
            fail macros: 32 of 2074 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
    FAIL  sdc          16 of 20 items passed, 485 s
            fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
    FAIL  ir           0 of 2 items passed, 562 s
            fail drop/VDD: 5.2661 % (at most 2), 36.9 mV at input14490 (270, 118.53)
            fail drop/VSS: 5.9729 % (at most 2), 41.8 mV at input14490 (270, 118.26)
    FAIL  drc          3 of 5 items passed, 1078 s
            fail rule/M6.W.2: 73 of 'Max. vertical width of M6 : 640nm' at (237.35, 78.36) ...
            fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail bf_tile: no run of its own has judged this GDS
    figures: ... setup_slack_ns=0.009871 hold_slack_ns=0.009632 ...

Causes and fixes:

* The byte address bits and the protection bits of the AXI4-Lite port are unread by design (*Essence-BF interface*, Address map). They are listed as allowed.
* Chain 1 ended on a tile's scan output, which drove ``scan_out[1]`` with no buffer. Every scan output now has a buffer beside its pin.
* The tiles' scan inputs are tied low in the RTL and driven by the chains in the layout. They are held low for the functional comparison, as the tile's own comparison shows that a tile with ``scan_en`` low reads no scan input.
* The scan ports had budgets in the constraints but none in the sign-off configuration. They take the sample input and ring output budgets in both modes.
* The drop was worst at the north edge of the band, 16 um of M5 strap from the only M8 pair between the SRAM rows. The M8 mesh went to a 10.8 um pitch, which puts three pairs over the band. A 7.2 um pitch was tried as well; its routed top missed setup by 169 ps (TNS -12.2 ns) before the ECO, and it was dropped. At 10.8 um the lowest strap reached 0.2 um over the south strip, where its vias down to M5 blocked the tiles' south pins, so the mesh now keeps off the strip.
* The SRAMs' M5 to M8 via stacks had twenty rows of cuts, which leave an M6 pad 1.6 um high. They take four rows, as those of the channel do.
* The tile's earlier run had judged a GDS with other time stamps. GDS files are now written without them, and the tile was run again.

Second run
----------

On the top with those fixes and the M8 mesh at 10.8 um::

    FAIL  slack        35 of 36 items passed, 89 s
            fail setup/func/SS: -0.023103 ns (at least 0), u_column_0.sum_q[95]$_DFF_P_/QN to u_column_1.sum_q[110]$_DFF_P_/D; 28 of 12197 endpoints miss, by 0.1853 ns in all
    PASS  electrical   13 of 13 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  rtl          6 of 6 items passed, 496 s
    PASS  sdc          20 of 20 items passed, 533 s
    FAIL  ir           1 of 2 items passed, 648 s
            fail drop/VSS: 2.2273 % (at most 2), 15.6 mV at input14488 (269.622, 118.26)

The new mesh moved the placement, and the column adders lost about 30 ps. The worst path is twelve full-adder and majority stages of the three-operand add (555 ps), and its launching leaf buffer is 47 ps later than the capturing one at SS with OCV on a 330 ps tree. The ECO's repair on routed wires only resized cells and swapped thresholds there: the router reports the channel as closed in places, and further steps were priced above their gain, also with ten and thirty per cent of area offered for one per cent of period.

Recorded run
------------

The same top, built again from commit 82ac70e into an identical DEF, was run with ``--record``, which wrote its figures to runs/signoff.csv (6 cores, 24 minutes)::

    PASS  equiv        6 of 6 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  electrical   13 of 13 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN essence_bf (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The two open items are those of the second run, and both stand in signoff/pending.

Attempts on the last misses
---------------------------

Each attempt below started from the top of commit 82ac70e and changed one thing. None beat it, so none was kept.

.. list-table::
   :header-rows: 1

   * - change
     - aimed at
     - setup WNS at SS after route (ps)
     - after the ECO (ps)
     - outcome
   * - none (commit 82ac70e)
     - 
     - -118.8
     - -25.0
     - kept
   * - repair on global routes free to buffer and move cells
     - setup
     - -108.3 (TNS -5,086 ps, against -721)
     - not run
     - dropped
   * - the router's own repair of routed timing in place of the ECO's repair
     - setup
     - -118.8
     - -54.8
     - dropped; it reports the channel closed in places
   * - synthesis of the top at high effort
     - setup
     - -84.1
     - -240.3
     - dropped
   * - M8 mesh at 7.2 um
     - drop
     - -169.2 (TNS -12.2 ns)
     - not run
     - dropped
   * - M5 straps 0.216 um wide
     - drop
     - -171.9 (TNS -15.3 ns)
     - not run
     - dropped
   * - M8 mesh moved 1.7 um north
     - drop
     - -47.8
     - -14.0 (-5.7 at sign-off, 6 endpoints)
     - dropped: both rails' drop passes, but the highest pair reaches over the north strip and two router shorts stay at the north tiles' scan pins
   * - the same, with the stacks over the north strip taken out
     - drop
     - -46.6
     - -58.7
     - dropped: the same two shorts
   * - M8 mesh moved 0.8 um north
     - drop
     - -230.4
     - -325.2
     - dropped

Each change of the grid or the netlist moves the placement of the column adders, and the channel's routes then give up to 150 ps either way on the partial-sum wires. The misses therefore need a change of structure rather than of settings: a carry-save split of the three-operand add, so that a column's stage holds one carry-propagate add, or a clock tree whose column leaves share more of their path.

Clean rebuild
-------------

``make signoff`` on a clean checkout of commit cb54ef4, with 6 threads, took 46 minutes. It rebuilt both levels from synthesis to GDS into the same layouts, and gave SIGNOFF PASS for the tile and SIGNOFF OPEN for the top (27 checks passed, slack and IR drop open as above). Of the project's own steps only the reports failed, on flat timing (-25.1 ps at SS, listed in signoff/pending). An earlier clean run had stopped at the top's sign-off for want of the tile's TT view, which the top's sign-off target now waits for.
