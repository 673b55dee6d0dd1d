Metal-only ECO of the saturation mask
=====================================

The change of *Essence-BF change request: saturation mask* went onto release 1.5's routed top in the metal and via layers alone. These trials ran the stage (``make metal-eco``, ``flow/eco/metal_top.tcl``) at 8 threads on the release 1.5 build of 8776d19 with the working tree of 90c385b and its successors. Each timing figure is the released final stage's own timing on its extraction (``summary.rpt``), at SS for setup and FF for hold, functional mode.

Start
-----

Release 1.5's release build survives, so the sha256 of its final top DEF, netlist and GDS were taken from that build's folder into ``eco/metal_start.sha256``. The netlist's and GDS's hashes equal those in release 1.5's shipped hand-off contents list (``essence_bf/essence_bf.v`` and ``essence_bf/essence_bf.gds``). ``make metal-eco-start`` checks the rebuilt start against them before the stage; in a clean ``make signoff`` the start is release 1.5's top as make rebuilds it from the released sources and release 1.5's ECO.

Method
------

The router holds a net's wires only where they are special wiring. The stage therefore reads release 1.5's final DEF in a session of its own, connects the pins listed in ``flow/eco/saturation_mask.tsv``, turns the wires of every net that the change does not touch (32,379 nets) into special wiring, destroys the wires of the changed nets and routes those alone (global route, then detailed route). ``flow/eco/metal_splice.py`` takes only the changed nets' entries from that session's DEF and puts them into release 1.5's DEF, after checking that the components and pins came through byte for byte. The spliced DEF becomes the database that the released final stage reads. Every row is already filled, so that stage adds no cell. The whole stage with its synthesis took about a minute.

Choices
-------

The mask register must hang on the ``clk`` leaf of ``upstream_enable``. In release 1.5 that is ``clknet_leaf_2_clknet_clk_west_1`` (22 sinks, y 63.7 to 69.4 um in the west column), which also clocks ``saturated``, ``underrun`` and ``unpaired``. ``apply_hold`` is on the neighbouring leaf ``clknet_leaf_0_clknet_clk_west_2``, so no single leaf clocks both. Group ``spare_01`` stands 2 um from the read-data register's bit 2 and its AO32, 7 um from the status bit's AO32, and about 20 um below the leaf. Group ``spare_02`` is 14 um above the leaf but 37 um from the read-data register, and ``spare_00`` stands in the congested south-west corner. Nine of spare_01's 17 cells carry the change (*Essence-BF integration notes*, section Spare cells used by the metal-only change).

The logic follows the released gates of ``upstream_enable``. Its AO32 takes the control register's load enable (``_25079_``, which the core reset also raises) and its complement (``_25080_``), so the mask's next state is AO22(load, bit 2 of the write data gated by the core reset through a NOR2, complement of load, mask). The status bit's AO32 has the core reset's complement on A1 and B1. B1 of its set term moves to a NOR2 of the core reset and the mask. The read-data register's bit 2 takes, on A1 of its AO32, the released value ORed with the control read select and the mask (NAND2 and inverter for the select, AOI21, and the XOR2 with one input still tied high as inverter).

.. list-table::
   :header-rows: 1

   * - trial
     - setup
     - hold
     - router violations
     - cause and next step
   * - mask register stitched between ``command_address[7]`` and ``command_data[31]``, change routed on M2 to M4
     - 
     - 
     - 6
     - shorts between the released net on A1 of the status bit's AO32 and the new net on its B1, where the two wires meet on M4: the change may use M5
   * - the same, routed on M2 to M5
     - -4.4
     - 8.3
     - 0
     - the spare's scan input branch (20 um) loaded ``command_address[7]``'s output, which starts the status clear's path into ``saturated`` (171 ps slew): the mask register goes between ``lane_q[38]`` and ``lane_i[39]`` of the same leaf, whose output has one functional load
   * - stitched after ``lane_q[38]``, routed on M2 to M5
     - 10.2
     - 8.3
     - 0
     - as release 1.5 (+10.2 and +8.3)

Nets and layers
---------------

22 nets are routed again, and the frozen check counts 22 nets rerouted. 

.. list-table::
   :header-rows: 1

   * - kind
     - nets
   * - new nets
     - ``saturation_mask_n``, ``saturation_mask``, ``saturation_mask_data``, ``saturation_mask_next``, ``saturation_set_enable``, ``control_read_n``, ``control_read``, ``read_data_2_n``, ``read_data_2`` (9)
   * - tapped nets (released nets that gain a pin)
     - ``clknet_leaf_2_clknet_clk_west_1``, ``net22849`` (scan enable), ``net15231`` (core reset), ``_00289_`` (write data bit 2), ``_25079_``, ``_25080_`` (load enable and complement), ``net27143``, ``_10506_`` (control read select) (8)
   * - rewired nets (released nets whose pin moves to the change)
     - ``_00252_`` (``lane_q[38]`` to ``lane_i[39]``'s scan input), ``net15234`` (B1 of the status bit's AO32), ``_10538_`` (A1 of the read-data register's AO32) (3)
   * - freed tie connections
     - ``spare_01_tiehi``, ``spare_01_tielo`` (2)

The change's own wires lie on M1 to M5 (pin access on M1). A changed net loses its released wires as a whole, and five of them reached higher: ``net15231``, ``_00289_`` and ``_10538_`` reached M6, and ``net15234`` and ``spare_01_tielo`` reached M7. So M1 to M7 and the vias V1 to V6 change, and the supply layers M8 and M9 with V7 and V8 keep every shape (frozen check, ``layers``). Keeping the tapped nets' released wires and routing only branches to them would leave M6 and M7 alone. A trial did so for the eight tapped nets: each net's released wires stayed as fixed shapes of the net itself, and only the pin nearest the new one stayed connected in the routing session, so that the router would route only the branch. It left 182 router violations, most of them between the kept wires and the pins that the session had disconnected, which the router takes as foreign. The change therefore routes its nets whole.

The change's own global route, over the held wiring, ends with no gcell edge over capacity (``congestion_change.rpt`` is empty, and the flow check passes on it). Every other wire is release 1.5's (the frozen check counts only the 22 changed nets as rerouted), and release 1.5's last global route had 131 tracks over capacity in 91 places, 52 of those tracks in 24 places in the south-west corner of the west column. The changed nets' wires lie between y = 29.6 and 106.5 um, north of that corner.

Not done
--------

- The layers M6 and M7 change only because whole changed nets are routed again (see above).
