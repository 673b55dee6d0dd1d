Runs
====

One row per run that decided something; each has a record beside this table. Slack is at SS for setup and FF for hold, in ps; area is the level's own cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - area (um2)
   * - first-synthesis
     - both
     - 8a78d42
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,744 (tile, logic)
   * - tile-placement, no setup repair
     - tile
     - 8a78d42
     - placement
     - -29.8
     - -1,825
     - +19.3
     - 
     - 
     - 3,409 (scan netlist)
   * - tile-placement, setup repair
     - tile
     - 8a78d42
     - placement
     - +25.5
     - 0
     - +19.3
     - 
     - 
     - 3,409 (scan netlist)
   * - top-placement, first
     - top
     - 465a8fb
     - placement
     - -512
     - 
     - +9.9
     - 
     - 
     - 3,433
   * - top-placement, fixes
     - top
     - 0c850f4
     - placement
     - +16.3
     - 0
     - +20.3
     - 
     - 
     - 3,735
   * - tile-signoff, first routed
     - tile
     - e30825d
     - sign-off
     - +20.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,716
   * - tile-signoff
     - tile
     - baae8ab
     - sign-off, PASS
     - +17.0
     - 0
     - +8.2
     - 0
     - 0
     - 3,686
   * - top-route, first route
     - top
     - cadf784 and the route stage of c3353b9 before its fixes
     - detailed route
     - not timed
     - 
     - 
     - 1,170
     - 4,372
     - 4,812 (after repair)
   * - top-route, second route
     - top
     - c3353b9
     - final, GDS
     - +6.6
     - 0
     - +8.8
     - 468 (cleared)
     - 0
     - 4,307
   * - tile-signoff, rebuilt
     - tile
     - 82ac70e
     - sign-off, PASS
     - +17.0
     - 0
     - +8.2
     - 0
     - 0
     - 3,686
   * - top-signoff, first run
     - top
     - c3353b9
     - sign-off, FAIL (9 checks)
     - +9.9
     - 
     - +9.6
     - 
     - 0
     - 4,307
   * - top-signoff, recorded
     - top
     - 82ac70e
     - sign-off, OPEN (slack, IR drop)
     - -23.1
     - -185
     - +7.7
     - 
     - 0
     - 4,199
   * - top-clock, hand-built trunk (slack check only)
     - top
     - 33f4d6a
     - final, slack OPEN (one scan input)
     - -19.4
     - -19
     - +1.5
     - 
     - 0
     - 4,095
   * - register-cloning, copies drive their loads
     - tile
     - variant before cd218a8
     - final, sign-off slack only
     - +15.0
     - 0
     - +7.9
     - 
     - 0
     - 3,685
   * - register-cloning, copies behind leaf repeaters
     - tile
     - cd218a8
     - final, sign-off slack only
     - +13.5
     - 0
     - +8.3
     - 
     - 0
     - 3,663
   * - top-power, band edge pair
     - top
     - a0e93e3
     - final; IR and routing sign-off, VSS 2.06%
     - -6.6
     - -21
     - +8.2
     - 
     - 0
     - 4,208
   * - top-power, final grid
     - top
     - 1aeed9a
     - final; IR and routing sign-off, PASS
     - -40.5
     - -1,282
     - +8.0
     - 
     - 0
     - 4,293
   * - top-closure 1, synthesis builds the column adders 150 ps short
     - top
     - variant of 40ad506
     - final
     - -150.6
     - -3,477
     - +8.1
     - 
     - 0
     - 
   * - top-closure 2, estimates from extraction rules, routability-driven placement
     - top
     - variant of 40ad506
     - final
     - -191.2
     - -2,770
     - +8.1
     - 34,519 tracks at first route
     - 0
     - 
   * - top-closure 3, attempts 1 and 2 together
     - top
     - variant of 40ad506
     - route
     - 
     - 
     - 
     - 
     - 17 shorts
     - 
   * - top-closure 5, fast buffer at every scan port
     - top
     - 4a181b1
     - final, sign-off slack -0.5
     - -8.2
     - -54.0
     - +9.5
     - 
     - 0
     - 
   * - top-closure 6, second ECO round
     - top
     - c9e18b0
     - sign-off, OPEN (IR drop)
     - +10.4
     - 0
     - +7.5
     - 
     - 0
     - 
   * - top-power on the clock trunk
     - top
     - a0dd2ee
     - final
     - -58.6
     - -82.7
     - +9.1
     - 
     - 0
     - 
   * - release-1.0, make signoff from a clean checkout
     - tile
     - e6b9892
     - sign-off, PASS
     - +17.0
     - 0
     - +8.2
     - 
     - 0
     - 3,686
   * - release-1.0, make signoff from a clean checkout
     - top
     - e6b9892
     - sign-off, OPEN (VSS drop)
     - +10.4
     - 0
     - +7.5
     - 
     - 0
     - 4,270
   * - top-power and top-closure 7, buffers at slow drivers, grid of the band's edge
     - top
     - f4b5243
     - sign-off, PASS
     - +12.5
     - 0
     - +10.5
     - 450
     - 0
     - 4,170
   * - top-closure 8, routability-driven placement with the router's reserve
     - top
     - f4b5243, place.tcl changed (not kept)
     - final
     - +9.8
     - 0
     - +8.2
     - 814
     - 0
     - 4,204
   * - top-closure 9, no reserve on M6
     - top
     - 018b9fe
     - final; sign-off --only slack, electrical, routing, ir, clocks, lvs
     - +10.6
     - 0
     - +5.7
     - 138
     - 0
     - 4,194
   * - top-closure, 16 ps of hold in the ECO
     - top
     - 49d6158
     - sign-off, PASS
     - +10.1
     - 0
     - +10.3
     - 138
     - 0
     - 4,197
   * - release-1.1, make signoff from a clean checkout
     - tile
     - 9be14e1
     - sign-off, PASS (and --release)
     - +17.0
     - 0
     - +8.2
     - 0
     - 0
     - 3,686
   * - release-1.1, make signoff from a clean checkout
     - top
     - 9be14e1
     - sign-off, PASS (and --release)
     - +10.1
     - 0
     - +10.3
     - 138
     - 0
     - 4,197
   * - top-clock, the tiles' OCV as latency at placement (not kept)
     - top
     - 8ab6fb7
     - first routed ECO, stopped
     - -233.9
     - -27,837
     - +12.4
     - 
     - 
     - 
   * - top-clock, route stage pads only the hold ends that miss
     - top
     - 48d6121
     - final (flow); flat timing
     - +9.9
     - 0
     - +16.1
     - 113
     - 0
     - 4,047
   * - top-clock, tree step too
     - top
     - f681c53
     - final (flow); flat timing; sign-off --only slack, electrical, power
     - +3.2
     - 0
     - +10.2
     - 100
     - 0
     - 4,030
   * - top-clock, SRAMs 40 ps ahead, routed ECO sizes only
     - top
     - 27851a2
     - final (flow); flat timing; sign-off --only slack, electrical, power
     - +8.0
     - 0
     - +9.2
     - 118
     - 0
     - 3,885
   * - power-recovery, top gates on four register groups (not kept)
     - top
     - uncommitted, diff of 93bcb28
     - first routed ECO, stopped (GRT-0232)
     - -282.0 (route)
     - -620.8
     - +4.9
     - 185
     - 
     - 3,950
   * - power-recovery, 21 slice gates on their own branch (not kept)
     - top
     - uncommitted, diff of 93bcb28
     - global route, stopped
     - -50.2 (tree)
     - -218.3
     - +7.4
     - 3,279
     - 
     - 
   * - power-recovery, idle-beat hold, fixed outline
     - top
     - 10163e9
     - final (flow); sign-off --only placement, slack, power
     - +6.4
     - 0
     - +12.0
     - 104
     - 0
     - 4,190
   * - power-recovery, with the top-clock hold changes (not kept)
     - top
     - 3cec917
     - final (flow); sign-off --only placement, slack, power, electrical, clocks
     - +5.8
     - 0
     - +8.8
     - 124
     - 0
     - 3,902
   * - power-recovery, release layout (third ECO round, four west taps)
     - top
     - c902a46
     - sign-off, PASS
     - +2.9
     - 0
     - +12.1
     - 162
     - 0
     - 4,268
   * - release-1.2, first make signoff from a clean checkout
     - tile
     - 938d517
     - sign-off, PASS (and --release)
     - +17.0
     - 0
     - +8.2
     - 0
     - 0
     - 3,686
   * - release-1.2, first make signoff from a clean checkout
     - top
     - 938d517
     - sign-off, PASS; hand-off read-back misses at scan_out[1]
     - +2.9
     - 0
     - +12.1
     - 162
     - 0
     - 4,268
   * - scan stage buffers the north tiles' chain-end pins (not kept)
     - top
     - 3cf3e80 with the change, not committed
     - final (flow)
     - -2.4
     - -2.7
     - +16.0
     - 
     - 0
     - 4,172
   * - ECO's last round buffers the tile outputs that drive scan ports (kept)
     - top
     - 984368b with the change (039bf5f)
     - sign-off without the tile's own run beside it (levels and record fail on that); hand-off timing read-back 16 of 16
     - +2.9
     - 0
     - +12.2
     - 162
     - 0
     - 4,269
   * - release-1.2, make signoff from a clean checkout
     - tile
     - 039bf5f
     - sign-off, PASS
     - +17.0
     - 0
     - +8.2
     - 0
     - 0
     - 3,686
   * - release-1.2, make signoff from a clean checkout
     - top
     - 039bf5f
     - sign-off, PASS; hand-off notes' clock table 0.1 to 0.5 ps off the new views
     - +2.9
     - 0
     - +12.2
     - 162
     - 0
     - 4,269
   * - release-1.2, make signoff from a clean checkout
     - both
     - 61885b8
     - sign-off, PASS at both levels (and --release); make signoff exit 0
     - +17.0 / +2.9
     - 0
     - +8.2 / +12.2
     - 162 (top)
     - 0
     - 3,686 / 4,269
   * - area-recovery, tile hold padded at misses only, old outline
     - tile
     - 407acfd
     - sign-off slack and electrical, PASS
     - +13.9
     - 0
     - +7.9
     - 0
     - 0
     - 3,660
   * - area-recovery, and sample registers cloned
     - tile
     - 729d9ba
     - sign-off slack and electrical, PASS
     - +12.5
     - 0
     - +7.8
     - 0
     - 0
     - 3,647
   * - area-recovery, outline at 72%, 350 rows
     - tile
     - 729d9ba
     - sign-off slack and electrical, PASS; top floorplan stopped (north pins off the tracks)
     - +13.4
     - 0
     - +7.8
     - 0
     - 0
     - 3,680
   * - area-recovery, rows in eights
     - tile
     - 857be6d
     - sign-off, PASS
     - +18.4
     - 0
     - +8.0
     - 0
     - 0
     - 3,696
   * - area-recovery, re-planned top, ECO hold 16 ps at every end
     - top
     - 7a547b2
     - sign-off slack and electrical, PASS
     - +6.2
     - 0
     - +6.4
     - 100
     - 0
     - 3,921
   * - area-recovery, ECO hold 16 ps at port-fed registers only
     - top
     - 0ac71e4
     - sign-off, FAIL on setup (-1.3 at a ring input register)
     - -1.3
     - -1.3
     - n/r
     - 100
     - 0
     - 3,913
   * - area-recovery, slow repeaters sized in the ECO
     - top
     - 9a8e0ee
     - sign-off, PASS but levels and record (tile run and record not yet renewed)
     - +11.2
     - 0
     - +0.1
     - 100
     - 0
     - 3,914
   * - area-recovery, spare hold chains taken out in the ECO (not kept)
     - both
     - b5d1f95
     - final stage; top ECO first round -108.6 ps setup, -54.5 ps hold
     - +2.4 (flow, top)
     - 0
     - +9.2 (flow, top)
     - n/r
     - 0
     - 3,878 (top)
   * - register-cloning, recoding cone for four groups (not kept)
     - tile
     - 5510082
     - sign-off slack and electrical, PASS; flow setup -6.4 ps at scan_out[1]
     - +12.4
     - 0
     - +7.8
     - 0
     - 0
     - 3,648
   * - release-1.3, first make signoff from a clean checkout
     - tile
     - 56a7dba
     - sign-off, PASS (and --release)
     - +18.4
     - 0
     - +8.0
     - 0
     - 0
     - 3,696
   * - release-1.3, first make signoff from a clean checkout
     - top
     - 56a7dba
     - sign-off, PASS; make signoff exit 2 (top proof undecided, notes' figures)
     - +11.2
     - 0
     - +0.1
     - 100
     - 0
     - 3,914
   * - release-1.3, make signoff from a clean checkout
     - both
     - 9b54678
     - sign-off, PASS at both levels; make signoff exit 0
     - +18.4 / +11.2
     - 0
     - +8.0 / +0.1
     - 100 (top)
     - 0
     - 3,696 / 3,914
   * - timing-correlation, release 1.3 re-timed with parasitics extracted from the DEF
     - both
     - ef6c27f
     - final stage on the release 1.3 ECO databases, no layout change; flow figures
     - +17.3 (output port) / +11.2
     - 0
     - +8.0 / +0.1
     - n/r
     - n/r
     - 3,696 / 3,914
   * - power-full-rate, release 1.3 with the power window of the stream
     - both
     - 289a6e8
     - sign-off power and drop only; tile 15.89 mW, 0.66%; top 205.57 mW, VDD 2.25%, VSS 2.46% (fail)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 3,696 / 3,914
   * - power-full-rate, first candidate build (widening's M5 pair, extraction as sign-off's)
     - both
     - e3d4e26
     - sign-off; top fails electrical (one net 41 ps over the slew limit after the second ECO round) and the record
     - +18.4 / +4.2
     - 0
     - +8.0 / +8.4
     - 131 (top)
     - 0
     - 3,696 / 3,907
   * - power-full-rate, few-cells ECO on the first candidate's routed top
     - top
     - c0b06ad
     - ECO rounds and final stage by hand; flow figures, no slew or load miss
     - +10.3
     - 0
     - +8.2
     - 131
     - n/r
     - n/r
   * - power-full-rate, second candidate build (tile M5 pitch 5.1 um, not kept)
     - both
     - c0b06ad
     - sign-off; fails only the record (and levels); clock report: four tiles 20.1 to 21.5 ps ahead of the top (limit 20)
     - +17.8 / +2.3
     - 0
     - +8.1 / +8.6
     - 76 (top)
     - 0
     - 3,674 / 3,888
   * - release-1.4, make signoff from a clean checkout
     - both
     - 7d0e9df
     - sign-off, PASS at both levels; make signoff exit 0 after 89 minutes
     - +18.4 / +9.3
     - 0
     - +8.0 / +8.2
     - 131 (top)
     - 0
     - 3,696 / 3,890
   * - eco-saturation, clean rebuild of the release (start check)
     - both
     - a137014
     - final DEF, netlist and GDS of both levels equal release 1.4's by sha256
     - +17.3 / +10.3 (flow)
     - 0
     - +8.0 / +8.2 (flow)
     - 131 (top)
     - 0
     - 3,696 / 3,890
   * - eco-saturation, taps on the released nets, one reset tap
     - top
     - 06928e3 (working tree)
     - ECO stage; wire stages' reset over 130 um
     - -341.8 (flow)
     - -5,332
     - +8.0
     - n/r
     - 1
     - 3,897.6
   * - eco-saturation, copies of the tap gates, local taps, repair round
     - top
     - 06928e3 (working tree)
     - ECO stage, no spares; two released cells swapped to SLVT
     - +10.3 (flow)
     - 0
     - +8.2
     - n/r
     - 0
     - n/r
   * - eco-saturation, spare groups, detours not yet rerouted
     - top
     - 5380b8b (working tree)
     - ECO stage; released adder wires 73 to 265 um, 45 released cells resized, 9 moved
     - -165.1 (flow)
     - -4,231
     - +8.3
     - n/r
     - 0
     - n/r
   * - eco-saturation, detours rerouted, footprints kept (committed ECO stage)
     - both
     - f7d28bf
     - ECO, final stage and GDS at both levels; one released inverter swapped to SLVT
     - +17.3 / +10.2 (flow)
     - 0
     - +8.0 / +8.3 (flow)
     - n/r
     - 0
     - 3,729.0 / 3,959.8
   * - release-1.5, make signoff from a clean checkout (release 1.4 rebuilt, then the ECO)
     - both
     - 8776d19
     - sign-off of bf_tile, essence_bf, bf_tile_eco and essence_bf_eco; all four SIGNOFF PASS and --release PASS; start hashes equal release 1.4; make signoff exit 0 after 185 minutes
     - +18.4 / +8.7 (ECO)
     - 0
     - +8.0 / +8.3 (ECO)
     - 131 (top, ECO)
     - 0
     - 3,729 / 3,960 (ECO)
   * - ci-time, CI before (targets one after another) and after (three lanes side by side), shared machine
     - both
     - 9f167a0 / 10e6325 (working tree)
     - CI through the ECO stages, and after also the metal-only stage; start hashes equal release 1.4 and 1.5; 58 min 35 s before, 29 min 40 s after, both exit 0
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
   * - metal-eco-mask, mask register stitched after command_address[7], change on M2 to M5
     - top
     - 451fa40 (working tree)
     - metal-only stage and released final stage on release 1.5's top; 0 router violations
     - -4.4 (flow)
     - -4.4
     - +8.3 (flow)
     - 0 (change's route)
     - 0
     - 3,959.8
   * - metal-eco-mask, stitched after lane_q[38] (committed stage), sign-off trial with --record
     - top
     - 451fa40
     - metal-only stage, final stage and GDS; essence_bf_metal_eco SIGNOFF PASS, 30 checks
     - +10.2 (flow), +8.8 (sign-off)
     - 0
     - +8.3
     - 0 (change's route)
     - 0
     - 3,959.8
   * - release-1.6, make signoff from a clean checkout (release 1.4 and 1.5 rebuilt, then the metal-only change)
     - both
     - e2c9744
     - sign-off of all five configurations, each SIGNOFF PASS; start hashes equal release 1.4 and 1.5; make signoff exit 2 after 168 minutes, its one failed check the integration notes' clock table, corrected in b7f9c0d and read back again on the same build
     - +18.4 / +8.8 (metal-only)
     - 0
     - +8.0 / +8.3 (metal-only)
     - 0 (change's route)
     - 0
     - 3,729 / 3,960
   * - axi-reset, the AXI4-Lite reset's rows after the mask's in the metal-only stage, trial sign-off in three runs
     - top
     - ba10218 to 53bc06b
     - metal-only stage, final stage and GDS; every check of essence_bf_metal_eco passes, the function checks after the bench fix of a37708f
     - +10.2 (flow), +8.8 (sign-off)
     - 0
     - +8.3
     - 0 (change's route)
     - 0
     - 3,959.8
   * - release-1.7, make signoff from a clean checkout (release 1.4 and 1.5 rebuilt, then the metal-only stage with the mask and the AXI4-Lite reset)
     - both
     - 53bc06b
     - sign-off of all five configurations, each SIGNOFF PASS; start hashes equal release 1.4 and 1.5; make signoff exit 0 after 128 minutes, all 25 steps passed
     - +18.4 / +8.8 (metal-only)
     - 0
     - +8.0 / +8.3 (metal-only)
     - 0 (change's route)
     - 0
     - 3,729 / 3,960
