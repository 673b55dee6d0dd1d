Release 1.7
===========

Release 1.7 of Essence-BF mends the AXI4-Lite reset: the slave's response valids are 0 from the
second ``axi_clk`` edge of the reset, α+1, where release 1.6 held a waiting response up to α+3, and
the slave counts no response handshake while they are masked. It is made in the metal-only stage
on release 1.5's routed top, after the saturation mask of release 1.6, so that one stage makes both
changes from release 1.5's spare cells: the mask's nine of group ``spare_01`` and the reset's five
of group ``spare_00``. Every cell keeps its master and its place, fill included, and the tile is
release 1.5's. The hold-audit reasons of the top now name their ends pin by pin. Its layouts, the
sign-off runs of the five configurations, the equivalence proofs, the hand-off views, the project's
own reports and the scan shift simulations come from one run of ``make signoff`` on a clean
checkout of commit 53bc06b, with an empty build folder and 8 threads (runs/release-1.7.rst).
It ended with exit 0 after 128 minutes, every one of its 25 steps passed, and all five configurations gave SIGNOFF PASS. ``signoff run --release`` on that build passes for all five configurations.
The commits after 53bc06b change only documents and the run records. Release 1.6 (commit
8a3ff62) is the previous release, and its top, the mask alone, builds at that commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off verdict
     - power over the stream (ceiling)
     - static drop (limit)
   * - ``bf_tile`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 28 checks
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 30 checks
     - 205.46 mW (210.0 mW)
     - VDD 1.56%, VSS 1.45% (2.0%)
   * - ``bf_tile_eco`` (release 1.5, rebuilt)
     - SIGNOFF PASS, 29 checks
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf_eco`` (release 1.5, rebuilt)
     - SIGNOFF PASS, 31 checks
     - 205.57 mW (210.0 mW)
     - VDD 1.56%, VSS 1.46% (2.0%)
   * - ``essence_bf_metal_eco``
     - SIGNOFF PASS, 31 checks
     - 205.58 mW (210.0 mW)
     - VDD 1.56%, VSS 1.46% (2.0%)

The metal-only top's setup is +8.8 ps at SS and its hold +8.3 ps at FF, as in release 1.6. The tile
and its figures are release 1.5's.

Changes since release 1.6
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` in an AXI4-Lite reset (α: first ``axi_clk`` edge that
       samples ``s_axi_aresetn`` low)
     - 1 up to α+2 for a waiting response, 0 from α+3
     - 0 from α+1
   * - readies; slave held in reset; last response handshake; responses OKAY
     - 0 from α+2; α+3 to Ω+2; α+2; from α+3
     - 0 from α+1; α+2 to Ω+2; α+1; from α+2
   * - spare cells in use; nets rerouted against release 1.5's top
     - 9; 22
     - 14; 35
   * - top setup / hold at sign-off; power over the stream
     - +8.8 / +8.3 ps; 205.58 mW
     - +8.8 / +8.3 ps; 205.58 mW
   * - flat timing of both levels, func SS setup / FF hold
     - +8.0 / +3.7 ps
     - +8.8 / +3.7 ps

* The change: eco/axi_reset_rtl.patch takes the AXI4-Lite synchronizer's output to the slave,
  which restarts from it until its reset register falls, and gates the two response valids with it
  at the top (*Essence-BF interface*, section AXI4-Lite reset). A response that reaches the slave at
  α+1 is still loaded there with its valid at 0, since only the synchronizer's first stage knows of
  the reset at that edge, and the interface says so. eco/axi_reset_tb.patch gives the bench's
  reference the new timing and adds five named directed tests to the ``resets_axi`` run, which fail
  on release 1.6's RTL.
* The stage: ``flow/eco/axi_reset.tsv`` lists the 29 pin connections, read after the mask's 32.
  ``make metal-eco-top`` routes the 35 changed nets as before (runs/axi-reset.rst).
* The frozen table of ``essence_bf_metal_eco`` adds the slave's registers and its five handshake
  outputs to the exceptions.
* ``flow/hold_reasons.txt`` lists the top's unnamed ends pin by pin: eight feeder load-multiplexer
  inputs and two SRAM write data inputs, where two patterns matched 57 ends.
* Documents: the interface states the AXI4-Lite reset's timing once, the edge of OKAY included;
  the integration notes give the shipped layout's chain lengths (2,075 to 2,082 flops, a shift of
  2,082 cycles) and the clock table of its views.

Open items
----------

* Global routing of the released top ends with 131 tracks of overflow in 91 places, in release
  1.4's route and release 1.5's alike, which the detailed router clears. The metal-only change's
  own route adds none.
* The top's equivalence fault case is not decided by the checker (exit 2), a tool limit; the
  simulation stands in.
* The SRAM's timing and power rest on its typical-only view, so those figures are estimates
  (README, section Known weaknesses).

Release 1.6
===========

Release 1.6 of Essence-BF adds the control bit ``saturation_mask`` of *Essence-BF change request:
saturation mask* as a metal-only ECO on release 1.5's routed top. Every cell keeps its master and
its place, fill included, the mask's register and gates are spare cells of release 1.5, and only the
nets that the change connects are routed again. The tile is release 1.5's. The released RTL,
testbench and scripts stay as they were: ``make`` rebuilds release 1.4, checks it against release
1.4's hashes, applies release 1.5's ECO, checks the result against release 1.5's hashes, and makes
the change as three more patches to a copy of the sources and one more stage on release 1.5's top.
Its layouts, the sign-off runs of the five configurations, the equivalence proofs, the hand-off
views, the project's own reports and the scan shift simulations come from one run of ``make
signoff`` on a clean checkout of commit e2c9744, with an empty build folder and 8 threads
(runs/release-1.6.rst). It took 168 minutes for five configurations, against release 1.5's 185
for four, and all five gave SIGNOFF PASS. It ended with exit 2, because one check of the metal-only
reports failed: the integration notes' clock table still gave release 1.5's figures. Commit b7f9c0d
corrected the notes, and the metal-only hand-off, built again with them on the same build, passed
every read-back. ``signoff run --release`` on that build passes for all five configurations. The commits after e2c9744 change only documents and the run records. Release 1.5 (commit 8776d19) is the previous release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off verdict
     - power over the stream (ceiling)
     - static drop (limit)
   * - ``bf_tile`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 28 checks
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 30 checks
     - 205.46 mW (210.0 mW)
     - VDD 1.56%, VSS 1.45% (2.0%)
   * - ``bf_tile_eco`` (release 1.5, rebuilt)
     - SIGNOFF PASS, 29 checks
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf_eco`` (release 1.5, rebuilt)
     - SIGNOFF PASS, 31 checks
     - 205.57 mW (210.0 mW)
     - VDD 1.56%, VSS 1.46% (2.0%)
   * - ``essence_bf_metal_eco``
     - SIGNOFF PASS, 31 checks
     - 205.58 mW (210.0 mW)
     - VDD 1.56%, VSS 1.46% (2.0%)

The metal-only top's setup is +8.8 ps at SS and its hold +8.3 ps at FF (release 1.5: +8.7 and
+8.3 ps). The tile and its figures are release 1.5's.

Changes since release 1.5
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - control register, bit 2
     - reads 0, writes ignored
     - ``saturation_mask``, read and write, reset 0; a clamped channel's event that reaches
       ``saturated`` while it is 1 is dropped
   * - top cells, cell area, utilization
     - 26,580 (459 spare), 3,959.8 um^2, 66.7%
     - the same cells in the same places, 9 of the spare cells in use
   * - nets rerouted against release 1.5's top; layers changed
     - 
     - 22; M1 to M7 and V1 to V6 (M8, M9, V7 and V8 kept)
   * - top setup / hold at sign-off
     - +8.7 / +8.3 ps
     - +8.8 / +8.3 ps
   * - top power over the stream
     - 205.57 mW
     - 205.58 mW

* The change: eco/mask_rtl.patch adds ``saturation_mask`` to the register port beside
  ``upstream_enable`` and ``apply_hold``, reads it back at control bit 2 and gates the set term of
  ``saturated`` with it (*Essence-BF plan*, section Saturation mask; *Essence-BF interface*,
  sections Control and Status). eco/mask_tb.patch models the bit in the bench's reference, so every
  control and status read checks it, and adds nine named directed tests to the saturation run and one after the workload; eco/mask_model.patch
  models it in the reference model. ``make metal-eco-sources`` applies them after release 1.5's
  patches to a second copy and checks that the workload's stimulus, ring outputs and final status
  stay as they were.
* The stage: ``flow/eco/saturation_mask.tsv`` lists the 32 pin connections. ``make metal-eco-top``
  routes the 22 changed nets in a session on release 1.5's DEF in which every other wire is held as
  special wiring, and splices their wiring into that DEF; the released final stage and GDS
  streaming follow (*Essence-BF plan*, section Metal-only change on the layout;
  runs/metal-eco-mask.rst).
* The spare cells used and those left, by group, are in *Essence-BF integration notes*, section
  Spare cells used by the metal-only change.
* The frozen table of ``essence_bf_metal_eco`` keeps ports, pins, pin order, outline, placement,
  clock tree, base layers and logic, with the three registers whose next state changes and the
  mask register as exceptions, and holds M8, M9, V7 and V8.
* CI and ``make signoff`` run their steps side by side in lanes (runs/ci-time.rst). CI takes about
  30 minutes with the metal-only stage and its function sign-off.
* The used spare cells join the stage-balance rank table and count as logic in the power report.

Open items
----------

* Global routing of the released top ends with 131 tracks of overflow in 91 places, in release
  1.4's route and release 1.5's alike, which the detailed router clears. The metal-only change's
  own route adds none.
* The top's equivalence fault case is not decided by the checker (exit 2), a tool limit; the
  simulation stands in.
* The SRAM's timing and power rest on its typical-only view, so those figures are estimates
  (README, section Known weaknesses).

Release 1.5
===========

Release 1.5 of Essence-BF adds the sticky status bit ``saturated`` of *Essence-BF change request:
saturation status* as an ECO on release 1.4's routed layouts, and groups of spare cells at both
levels. The released RTL, testbench and scripts stay as they were: ``make`` rebuilds release 1.4's
databases, checks them against release 1.4's hashes, and applies the change as patches to a copy
of the sources and as ECO stages on those databases. Its layouts, the sign-off runs of the four
configurations, the equivalence proofs, the hand-off views, the project's own reports and the scan
shift simulations come from one run of ``make signoff`` on a clean checkout of commit 8776d19, with
an empty build folder and 8 threads (runs/release-1.5.rst). It ended with exit 0 after 185 minutes, all four configurations giving SIGNOFF PASS, and ``signoff run --release`` passes for ``bf_tile``, ``essence_bf`` and ``bf_tile_eco`` and ``essence_bf_eco``. The commits after it
change only documents, pictures and the run records. Release 1.4 (commit 7d0e9df) is the previous
release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off verdict
     - power over the stream (ceiling)
     - static drop (limit)
   * - ``bf_tile`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 28 checks
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf`` (release 1.4, rebuilt)
     - SIGNOFF PASS, 30 checks
     - 205.46 mW (210.0 mW)
     - VDD 1.56%, VSS 1.45% (2.0%)
   * - ``bf_tile_eco``
     - SIGNOFF PASS, 29 checks
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf_eco``
     - SIGNOFF PASS, 31 checks
     - 205.57 mW (210.0 mW)
     - VDD 1.56%, VSS 1.46% (2.0%)

The ECO top's setup is +8.7 ps at SS and its hold +8.3 ps at FF; the ECO tile's are those of the
released tile, +18.4 and +8.0 ps.

Changes since release 1.4
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - status register, bit 3
     - reads 0
     - ``saturated``, sticky, write 1 to clear, set 6 core clock edges after the output edge of a
       channel with a clamped sum
   * - top cells (spare, change), cell area, utilization
     - 26,041, 3,890.1 um^2, 65.6%
     - 26,580 (459, 80), 3,959.8 um^2, 66.7%
   * - tile cells (spare), cell area, utilization
     - 26,796, 3,696.4 um^2, 72.7%
     - 27,051 (255), 3,729.0 um^2, 73.3%
   * - top setup / hold at sign-off
     - +9.3 / +8.2 ps
     - +8.7 / +8.3 ps
   * - top power over the stream
     - 205.46 mW
     - 205.57 mW
   * - top's global route overflow
     - 131 tracks in 91 places
     - 131 tracks in 91 places (the ECO's last incremental route)

* The change: eco/rtl.patch adds a flag register beside each beam's saturators, loaded at the
  output edge, their OR one edge later, four registers on the control pipe's wire stages west, and
  the status bit in the register port (*Essence-BF plan*, section Saturation status; *Essence-BF
  interface*, section Status). eco/tb.patch models the bit in the bench's reference, so every status
  read checks it, and adds eight named directed tests to the saturation run; eco/model.patch
  models it in the reference model. ``make eco-sources`` applies them to a copy and checks that the
  workload's stimulus and ring outputs stay byte for byte.
* The ECO at the top reads each beam's clamp decision from the released saturators, through copies
  of the gates that make it, and adds 80 cells: the patch's 49, 21 copies, 9 inverters of local
  taps and one buffer. No released cell moved or was removed; one released inverter took SLVT
  (*Essence-BF plan*, section ECO on the layout; runs/eco-saturation.rst).
* Spare cells: 15 groups of 17 cells in the tile (32.6 um^2) and 27 at the top (58.7 um^2), every
  cell within 25 um and 50 um of a group. The integration notes list them and how a metal-only
  change uses them.
* ``make timing-correlation`` compares the flow's timing with the sign-off's on each level's 20 worst
  ends; the integration notes' clock table comes from the ECO top's views, about 1 ps later than
  release 1.4's.

Open items
----------

* Global routing of the top ends with 131 tracks of overflow in 91 places, in release 1.4's route
  and the ECO's alike, which the detailed router clears.
* The top's equivalence fault case is not decided by the checker (exit 2), a tool limit; the
  simulation stands in.
* The SRAM's timing and power rest on its typical-only view, so those figures are estimates
  (README, section Known weaknesses).

Release 1.4
===========

Release 1.4 of Essence-BF takes power and static drop over the workload's stream of channels, the
specification's throughput of one channel every cycle, and closes both supply grids at that power.
Its layouts, the sign-off runs of both levels, the equivalence proofs, the hand-off views, the
project's own reports and the scan shift simulations come from one run of ``make signoff`` on a
clean checkout of commit 7d0e9df, with an empty build folder and 8 threads (runs/release-1.4.rst),
which ended with exit 0. ``signoff run --release`` passes at both levels. The commits after it
change only documents, pictures, the pending list and the run records. Release 1.3 (commit
962373f) is the previous release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
     - power over the stream (ceiling)
     - static drop (limit)
   * - ``bf_tile``
     - SIGNOFF PASS
     - 15.89 mW (16.5 mW)
     - 0.66% (1.0%)
   * - ``essence_bf``
     - SIGNOFF PASS
     - 205.46 mW (210.0 mW)
     - VDD 1.56%, VSS 1.45% (2.0%)

The top's setup is +9.3 ps at SS and its hold +8.2 ps at FF, and the flow's own timing agrees with
both. The stacked drop at the tiles' pins is 1.06% at worst of 3%. Flat timing of both levels
passes in every mode and corner.

Changes since release 1.3
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power window
     - whole run, 31.9% valid samples
     - the stream, 1,536 cycles, 99.3% valid samples
   * - tile power, drop
     - 7.54 mW, 0.52% (15.89 mW, 0.66% over the stream)
     - 15.89 mW, 0.66%
   * - top power, drop
     - 125.96 mW, VDD 1.71%, VSS 1.98% (205.57 mW, 2.25%, 2.46% over the stream)
     - 205.46 mW, VDD 1.56%, VSS 1.45%
   * - top setup / hold at sign-off, as the flow read them
     - +11.2 / +0.1 ps, flow +10.0 / +9.1 ps
     - +9.3 / +8.2 ps, flow +10.3 / +8.2 ps
   * - top cells, hold buffers, cell area
     - 26,219, 815, 3,913.9 um^2
     - 26,041, 767, 3,890.1 um^2
   * - top's global route overflow
     - 100 tracks in 79 places
     - 131 tracks in 91 places

* Both sign-off configurations take the power run's activity from 2,243.631 to 3,332.655 ns, the
  workload's stream from the edge that loads the first valid ring output to the end of the last.
  ``make power-window`` derives the window from the bench's own run with a probe bound into the
  block, and fails when a configuration's window leaves the stream (*Essence-BF plan*, section Power).
* One more M5 supply pair runs over the band's widening, 1.2 um east of the tiles, whose cells drew
  their current up to 5 um along the rails. The tile keeps its grid: it meets its 1.0% at 0.66%
  (runs/power-full-rate.rst).
* The route, ECO and final stages extract parasitics with OpenROAD from the stage's DEF, as the
  sign-off does. Re-timed so, release 1.3's FF hold and SS setup on each level's 20 worst ends agree
  with the sign-off's within 1.6 ps (13.8 ps before at the top), and the release's worst setup and
  hold within 1.0 ps, so the ECO's 8 ps hold margin holds at sign-off (runs/timing-correlation.rst).
* The top's ECO repairs setup a few cells at a time, since a step that resized 3,226 cells rerouted
  9,351 nets and left a slew miss.
* ``make equiv-top-fault-sim`` stands in for the top's undecided equivalence fault case.
* The integration notes give power and drop over the stream, with the estimate for a valid channel
  on every beat beside them.

Open items
----------

* Global routing of the top ends with 131 tracks of overflow in 91 places, in the mid channel by
  column 3 and at the south-west ports, which the detailed router clears.
* The top's equivalence fault case is not decided by the checker (exit 2), a tool limit; the
  simulation stands in.
* The SRAM's timing and power rest on its typical-only view, so those figures are estimates.

Release 1.3
===========

Release 1.3 of Essence-BF recovers area at both levels. Hold is padded only where it misses, each
outline is re-planned to the specification's utilization from the unpadded logic, and registers are
cloned at both levels. Its layouts, the sign-off runs of both levels, the equivalence proofs, the
hand-off views, the project's own reports and the scan shift simulations come from one run of
``make signoff`` on a clean checkout of commit 9b54678, with an empty build folder and 8 threads
(runs/release-1.3.rst), which ended with exit 0. ``signoff run --release`` passes at both levels.
The commits after it change only documents, pictures, the pending list and the run record. Release 1.2 (commit 75e9606) is the previous release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
     - power (goal)
     - open items
   * - ``bf_tile``
     - SIGNOFF PASS
     - 7.54 mW (9.3 mW)
     - none
   * - ``essence_bf``
     - SIGNOFF PASS
     - 125.96 mW (141.0 mW)
     - the project's own items below

The top's setup is +11.2 ps at SS and its hold +0.1 ps at FF, on a path from the feeder's channel
index to the control pipeline that the flow's own timing reads at +9.1 ps. Flat timing of both levels
passes in every mode and corner. Power is taken at the typical corner on the workload's activity,
with a valid channel in about a third of the beats. At full rate, a valid channel on every beat, the
project's own estimate is 204.22 mW (*Essence-BF integration notes*, section Power at full rate).

Changes since release 1.2
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - tile outline, area
     - 54.918 x 95.040 um, 5,219.4 um^2
     - 53.946 x 95.040 um, 5,127.0 um^2
   * - tile cells, hold buffers, cell area, utilization
     - 26,954, 587, 3,686.3 um^2, 71.2%
     - 26,793, 332, 3,696.2 um^2, 72.7%
   * - tile setup / hold, power
     - +17.0 / +8.2 ps, 7.51 mW
     - +18.4 / +8.0 ps, 7.54 mW
   * - top outline, area
     - 291.546 x 204.120 um, 59,510.4 um^2
     - 285.768 x 204.120 um, 58,331.0 um^2
   * - top cells, hold buffers, cell area, utilization
     - 30,438, 4,181, 4,268.7 um^2, 66.5%
     - 26,219, 815, 3,913.9 um^2, 66.0%
   * - top setup / hold, power
     - +2.9 / +12.2 ps, 127.13 mW
     - +11.2 / +0.1 ps, 125.96 mW
   * - top's own cells
     - 22.16 mW
     - 20.78 mW
   * - top's static drop (limit 2.0%)
     - 1.31%
     - 1.98%
   * - placed cells, eight tiles and the top
     - 246,070
     - 240,563

* Hold repair pads only the ends that miss its margin, at the tree step, on global routes and in
  the routed ECO, at both levels. Release 1.2's padding had put 201 of the tile's 587 hold buffers
  and 1,528 of the top's 4,181 on ends that meet hold without them (``make hold-audit``). In release
  1.3, 27 of 332 and 42 of 815 remain on such ends; they were padded on estimated wires and meet
  hold once extracted, and ``flow/hold_reasons.txt`` gives each class its reason. Taking them out
  in the routed ECO was tried and not kept (runs/area-recovery.rst).
* The top's ECO keeps 16 ps of hold only at the 538 registers that the sample and ring input ports
  reach first, where flat timing needs it, and the flow's 8 ps elsewhere.
* The tile's outline is sized for 7% of growth and its rows come in eights. The top's floorplan
  sizes the west column and the band's widening from the logic again, for 66% (band widening
  5.832 um instead of the frozen 8.046 um). The die areas are 5,127.0 and 58,331.0 um^2, within the
  tile's 5,220 and the top's 59,000 um^2.
* The tile clones its ten sample registers with 32 or more loads (14 copies), and the top clones
  ``read_granted`` into 8 copies after placement's repairs. Both equivalence proofs settle one clock
  edge after power-up. Cloning the tile's recoding gates with the registers was tried and not kept
  (runs/register-cloning.rst).
* The SRAMs are clocked 40 ps ahead of the registers, and the routed setup repair sizes and adds
  no buffers. The ECO sizes slow repeaters on late paths, and leaves held port buffers' nets alone.
* ``make power-full-rate`` estimates the block's power with a valid channel on every beat, and
  ``make hold-audit`` counts hold buffers on ends that meet hold without them; both have fault cases.
* The plan lists the RTL changes since the freeze (only 93bcb28, the idle-beat hold).

Open items
----------

* Global routing of the top ends with 100 tracks of overflow in 79 places (162 in release 1.2),
  in the mid channel by column 3 and at the south-west ports, which the detailed router clears
  (signoff/pending, runs/area-recovery.rst).
* The SRAM has a typical view only. Timing, power and drop on its paths are estimates, and the
  top's Liberty views say so.
* The top's equivalence proof passes, but its fault case (a netlist with one gate changed) ends in
  exit 2, no answer, instead of a proven difference, with the job that proves the cloned top
  (``make equiv-top-fault``, tools/README.rst).
* The top's static drop is 1.98% of its 2.0% share on the workload. Scaled to the full-rate current
  it would be 2.2 to 3.2%, and the tile's own 1.09% of its 1.0%; no grid analysis at full-rate
  power was run.

Hand-off
--------

``make handoff`` gathers the views of both levels in ``build/handoff``: GDS (the top with the tiles
merged and the SRAM as a black box), abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the
stand-alone constraints of both modes at each corner, and the latency and stage-balance reports,
with ``contents.txt``. *Essence-BF integration notes* describe their use.

Release 1.2
-----------

Release 1.2 was commit 75e9606, built by ``make signoff`` on a clean checkout of 039bf5f and again of
61885b8. Both levels gave SIGNOFF PASS: the tile at +17.0 ps setup, +8.2 ps hold and 7.51 mW, the
top at +2.9 ps, +12.2 ps and 127.13 mW, with the feeder and the ring input holding their data
through idle beats (runs/release-1.2.rst).

Release 1.1
-----------

Release 1.1 was commit 5d8af81, built by ``make signoff`` on a clean checkout of 9be14e1. Both levels
gave SIGNOFF PASS: the tile at +17.0 ps setup, +8.2 ps hold and 10.33 mW, the top at +10.1 ps,
+10.3 ps and 150.98 mW (runs/release-1.1.rst).

Release 1.0
-----------

Release 1.0 was commit 8e02e7d, built by ``make signoff`` on a clean checkout of e6b9892. The tile
signed off; the top was SIGNOFF OPEN on its VSS drop, 2.26% against its 2.0% share
(runs/release-1.0.rst).
