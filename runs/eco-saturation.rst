ECO of the saturation status bit
================================

The change of *Essence-BF change request: saturation status* went onto release 1.4's routed top as an ECO. These trials ran the ECO stage (``flow/eco/top.tcl``) on the release build of 7d0e9df, first from the working tree at 4 threads with the released tile's views, then by make at 8 threads on a clean rebuild of a137014 (same RTL and scripts) with the ECO tile. Each figure is the ECO stage's own timing on its extraction (``summary.rpt``), at SS for setup and FF for hold, functional mode.

Start
-----

A clean rebuild of a137014 at 8 threads (``make final-tile final-top``, empty build folder) gave the final DEF, netlist and GDS of both levels byte for byte as in the release build. Their hashes are in eco/start.sha256, taken from the release build's folder, and ``make eco-start`` checks them before the ECO.

Taps on the released saturators
-------------------------------

Each beam's clamp decision already exists in the released netlist. ``flow/eco/saturation_patch.py`` finds it by simulating each beam's output-register cone on 3 x 4,096 biased random register states and comparing every net with the clamp condition computed from the registers. It chose one or two nets per beam and half, and a net of the output stage's live condition. Both equivalence checks of the sign-off (equiv against the patched RTL's synthesis, rtl against the patched RTL) then passed on the ECO netlist, so the taps are proved, not only sampled.

.. list-table::
   :header-rows: 1

   * - trial
     - setup
     - hold
     - limit violations
     - cause and next step
   * - taps on the released nets, one reset input for all new registers
     - -341.8
     - 8.0
     - 16
     - the core reset register's output drove four wire stages 130 um apart (483 ps slew): each new register reads its reset where the reset's tree passes nearest to it
   * - local resets
     - -137.4
     - 7.4
     - 3
     - the tap on the select of beam 0's I saturator (24 output registers) cost those registers 11 ps, and the flag's logic took 140 ps after it: each tap is read from a copy of its driving gate beside it, and the patch is synthesized with the taps' late arrival
   * - copies of the tap gates
     - -123.9
     - 7.6
     - 0
     - the read-data register's bit took 130 ps through a gate placed far from it, and eight flags loaded the live net's root (ring output registers -25 ps): the gate before the read-data register stands beside it, and each flag reads live from its own tap
   * - local live taps, complementary copies where the tap carries the complement
     - -27.4
     - 7.5
     - 0
     - flag paths only; a repair round (slew and load, then sizing on the failing paths with the released ECO's 10 ps margin, hold on missed ends) follows the routing
   * - with the repair round
     - +10.3
     - +8.2
     - 0
     - release 1.4's flow figures (+10.3, +8.2); two released cells swapped to SLVT
   * - with the spare groups
     - +6.4
     - +8.2
     - 0
     - before the repair -173.9 ps: released wires of the last column's adder ran 265 um where they had run 73 um. The repair resized 45 released cells, and 9 of them moved, which the frozen placement forbids
   * - spares kept off three boxes, gates placed by the drivers of released nets
     - -165.1
     - 8.3
     - 20
     - the same detours came back with a few gates placed differently, and without spares too (-149.7 ps): the detailed router pushes neighbours' wires far round new cells. Released nets whose wire grew by over a third and 10 um are routed again, and a released cell may only change its flavour
   * - with detours routed again (the ECO stage as committed)
     - +10.2
     - +8.3
     - 0
     - one released inverter swapped to SLVT (``_29098_``, INVx1 LVT to SLVT, on the path into flag 0), one buffer on the new net from the status bit to the read-data register, no released cell moved

The first detour round found 12 released nets, 4 of them 190 um longer than released; after the first reroute only the register port's nets that now reach the patch were longer, as they must be.

Spares
------

The tile's spare groups routed with no violation and left the tile's timing as released (sign-off setup +18.41 against +18.43 ps, hold +8.04 ps). At the top the first placement put groups among the saturators of the last column (``spare_14`` beside the adder's outputs at 239, 100 um, and ``spare_19`` at 270, 104 um); the committed stage keeps three boxes free of them (the band's saturators, the last column's adder, the mid channel's east end), and the detour reroute covers the rest.

Rerouted nets
-------------

The frozen check of the release build (``make signoff`` of 8776d19) counts 1,056 nets rerouted at the top. We split its own list, the nets of its start and final DEF in ``build/signoff/essence_bf_eco/frozen/``, with ``scripts/rerouted_nets.py``, which compares the pins and wire segments of each net and reads the ECO stage's two detour reports. The kinds add up to the check's figure exactly.

.. list-table::
   :header-rows: 1

   * - kind
     - nets
     - what they are
   * - new nets of the change
     - 80
     - 79 nets of the patch and the net of the repair's one buffer
   * - new tie nets of the spare cells
     - 54
     - the tie-high and tie-low nets of the spare groups
   * - released nets that the change taps
     - 115
     - 100 gained pins only. 15 also lost one: 14 scan links moved onto the new flops, and the read-data register's D pin moved to the patch
   * - released nets that the detour pass routed again
     - 6
     - of the pass's 12 nets, the other 6 are tapped and counted there
   * - other released nets, same pins, other wires
     - 801
     - wires that the detailed router moved aside for the new and spare cells
   * - all
     - 1,056
     -

The last kind is the largest. Each of those 801 nets has a changed wire point within 20 um of a new or spare cell's origin, and 736 within 5 um (a one-off measurement on the same two DEFs, not committed), which points to the detailed router moving them aside for the new cells' pins. Release 1.5 held no released wire. The command was ``python3 scripts/rerouted_nets.py --run build/signoff/essence_bf_eco --detours build/eco/essence_bf/eco/detours.rpt --detours build/eco/essence_bf/eco/detours_repair.rpt``.

Not run here
------------

Drop and power of the ECO layouts, the flat timing and the project's reports are in the release run's record (runs/release-1.5.rst).
