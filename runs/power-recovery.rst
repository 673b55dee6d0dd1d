Power recovery
==============

Release 1.1 (5d8af81) drew 10.33 mW in each tile and 150.98 mW at the top, on the locked workload at the typical corner, against the specification's goals of 9.3 mW and 141.0 mW. The top's figure counts the eight tiles at the tile run's power, the six SRAMs at their Liberty power plus the 3.5 mW each that the limits add (44.86 mW, an estimate), and the top's own cells (23.47 mW). Every power figure below is the sign-off command's power check (instance power of the final netlist with its parasitics, on the activity of a simulation of the workload), broken down by ``make power-report`` (``scripts/power_report.py``).

Where the power went
--------------------

Release 1.1, by kind of cell (mW):

.. list-table::
   :header-rows: 1

   * - kind
     - tile cells
     - tile
     - top cells
     - top's own
   * - clock tree
     - 143
     - 1.375
     - 278
     - 5.672
   * - registers
     - 3,500
     - 3.064
     - 5,109
     - 10.638
   * - clock gates
     - 48
     - 0.033
     - 1
     - 0.003
   * - repair, hold and port buffers
     - 2,549
     - 1.498
     - 7,679
     - 3.492
   * - logic
     - 20,714
     - 4.361
     - 16,639
     - 3.669
   * - total
     - 26,954
     - 10.331
     - 29,706
     - 23.473

Leakage is 0.09 mW of the tile's 10.33 mW at the typical corner, so threshold swaps buy little. Of the tile's registers, the 2,312 shadow and active tracking registers behind clock gates draw under 0.1 mW together. The 1,188 free-running registers (phase, weight, partial products, products, lane) draw about 2 uW each, almost all of it clock-pin power.

Cause
-----

The workload runs 4,811 cycles. A valid channel enters the sample port in 32% of them (``lane_in_valid`` is high 31.9% of the time), and the testbench fills every idle beat with random payload, as the interface allows: a channel with valid 0 carries no data. The feeder registered the sample port on every beat, so the idle beats' payload ran down both lanes into every tile's sample registers, through the 64 multipliers of each tile and into the column adders. In the tile, logic and repair cells drew 5.86 of 10.33 mW, nearly all of it switching that follows the samples. The ring input's input register took the ring port's idle payload in the same way.

Attempt 1: data held through idle beats (kept)
----------------------------------------------

Commit 93bcb28 makes the feeder load its lane sample fields, frame start and channel index, and the ring input its input register, only with a valid channel. Nothing at the block's ports changes, and the bench, coverage and mutants pass as before. The tile's RTL and layout are unchanged: its power falls through its activity alone, since its bench is the top's.

A bench of its own (``tests/idle_hold_tb.sv``, ``make idle-hold``) reads the held registers by their RTL names through 400 beats with random idle payload. On a feeder that loads every beat it fails with 1,677 misses (``make idle-hold-fault``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (5d8af81)
     - attempt 1, tile (layout of 5d8af81)
     - attempt 1, top (fixed outline, 10163e9)
   * - power (mW)
     - 10.33 tile, 150.98 top
     - 7.51
     - 127.2 with the tiles at 7.51 mW (own cells 22.26)
   * - tile: logic, repair, registers, clock tree (mW)
     - 4.36, 1.50, 3.06, 1.38
     - 2.49, 0.68, 2.94, 1.38
     -
   * - sign-off setup at SS / hold at FF (ps)
     - +17.0 / +8.2 tile, +10.1 / +10.3 top
     - +17.0 / +8.2
     - +6.4 / +12.0
   * - placed cells, cell area
     - 26,954, 3,686 um2 tile; 29,706, 4,197 um2 top
     - unchanged
     - 29,567, 4,190 um2
   * - global route overflow (top)
     - 138 tracks
     -
     - 104 tracks

The top's worst setup path is now the ring input's valid: ``ring_in_valid`` arrives 355 ps after the clock and selects the 394 input-register bits through a buffer tree (+0.3 ps in the flow's final stage, +6.4 ps at sign-off).

The top's floorplan sized the band's widening and the west column from the logic's area, so the first build of attempt 1 came out 0.324 um wider (the feeder's load enables) and a later one 2.2 um narrower. Commit 7a332bc sets both to the frozen outline's figures (die 291.546 x 204.120 um).

Attempt 2: clock gates in the band (dropped)
--------------------------------------------

The ring input's even, write and input registers and the ring buffer's pair register (2,304 flops, 4.2 mW at release 1.1) already load only under an enable, so they were put behind clock gates with the test mode as test enable.

* Four gates, one per register group, each on its own tap from the band's hub. The tree put the gated registers 39 to 51 ps after their target with the band's branch already fed from the delay line's first stage, and the band's other taps needed four delay buffers each. The route stage read -282 ps of setup (``even_data`` to ``write_data`` across the band), and the ECO's setup repair added 2,046 buffers and stopped with the global route congested (GRT-0232). That build also had the narrower die described above.
* 21 gates, one per 128-bit slice, on a branch of their own from the delay line. The branch came 183 ps late from the line's end, the gated registers up to 74 ps after their target even from the line's first stage, and global routing ended 3,279 tracks over capacity. The run was stopped there.

A gated register waits for its gate and the gate's tree, about 40 ps more than the band's registers, and the band is already fed from the line's second stage at release 1.1 (88 ps late from its end). The band's registers keep their load enables.

Attempt 3: register cloning at the top (dropped)
------------------------------------------------

See *Register cloning*, section "Cloning at the top".

Attempt 4: hold padding at the top (not kept)
---------------------------------------------

Of the top's 4,554 hold buffers (1.19 mW), 1,223 padded column adder inputs that met hold by about 48 ps without them: the route stage's hold repair on global routes also padded ends that met its margin. Padding only the ends that miss, at the route and tree steps, with the SRAMs clocked 40 ps ahead of the registers and the routed setup repair sizing instead of buffering, left 1,081 hold buffers, 26,138 cells and 22.49 mW in the top's own cells on release 1.1's RTL, with sign-off setup +8.0 ps and hold +9.2 ps (*Top clock structure*, section Hold buffers at the top). Built with the idle-beat hold, the top's utilization fell to 60.9%, outside the specification's 66% by more than the floorplan check's 2 points on the frozen outline, and the clocks check failed one feeder register's port skew at FF by 0.3 ps. The changes were reverted. The 16 ps of hold that the ECO keeps for flat timing at the ports is still needed: with 8 ps the ring inputs would miss by about 6 ps.

Attempt 5: threshold swaps in the tile's ECO (not kept)
-------------------------------------------------------

A step after the tile's routed repair moved each cell off the clock tree and off the port paths to the slowest flavour that kept 5 ps of setup and 8 ps of hold at its pins. On release 1.1's activity the tile's sign-off power fell from 10.33 to 10.08 mW, and its sign-off setup from +17.0 to +8.1 ps (the slow view's minimum period from 696.8 to 706.4 ps). With port paths swapped too, the tile's views slowed by up to 138 ps and the top missed setup by 12 to 69 ps. OpenROAD's power recovery in the repair (``repair_timing -recover_power``) took setup negative at 10 to 100% and was undone, and downsizing every cell with 40 ps of slack saved 0.02 mW at SS. Leaf clock buffers of BUFx6f in place of 97 of the 111 BUFx12f saved 0.14 mW at SS and made the tile's insertion 10 ps longer. None of these is in the flow: the tile meets its goal by 1.8 mW with the idle-beat hold, and a 0.25 mW saving does not pay for half its setup margin.

Result at release 1.2
---------------------

The release layouts are built from commit 039bf5f: the tile as in release 1.1, the top with the idle-beat hold, the frozen outline, the ECO's third round and the west column's four clock taps (c902a46), and the buffers that the third round puts beside the five tile outputs driving scan ports (runs/release-1.2.rst), which leave the top's own power at 22.156 mW as in the build of 938d517. With two taps the feeder's port registers came 37.5 ps before the ports' mean arrival at FF (limit 35.45 ps), and nets that the second ECO round's routing detoured read up to 351 ps of slew against 320 ps. Both levels give SIGNOFF PASS with their goals. By kind, from ``make power-report`` on the release run (mW):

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
   * - level figure (goal)
     - 10.33 (9.3)
     - 7.51 (9.3)
     - 150.98 (141.0)
     - 127.13 (141.0)
   * - sign-off setup / hold (ps)
     - +17.0 / +8.2
     - +17.0 / +8.2
     - +10.1 / +10.3
     - +2.9 / +12.1
   * - placed cells, cell area
     - 26,954, 3,686 um2
     - 26,954, 3,686 um2
     - 29,706, 4,197 um2
     - 30,433, 4,268 um2

The top's own cells fell by 1.3 mW (5.6%), short of the tenth that the goal's arithmetic had in view. The band's 2,304 enable registers, the 184 BUFx12f leaf buffers (4.2 mW, about half of it their internal power) and the hold buffers remain the largest parts. Register shares behind a clock gate: 2,312 of 3,500 in the tile (66.1%), 95 of 5,109 at the top (1.9%).
