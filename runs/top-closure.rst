Top closure
===========

The recorded top (commit 82ac70e) missed setup at SS by 23.1 ps on 28 column-adder endpoints and
the VSS static drop by 0.23 points. The worst paths were read again before anything was changed. The
path from ``u_column_0.sum_q[95]`` to ``u_column_1.sum_q[110]`` showed three separate losses:

* The add itself: twelve full-adder and majority stages (555 ps), a carry chain that synthesis had
  sized for its own wire estimate, which it met with 2 ps to spare.
* The clock: the launching register was clocked 47 ps after the capturing one, because the stock
  tree parts neighbouring columns close to its root.
* The route: the top met the clock at placement (+23.8 ps) and lost about 140 ps by the routed
  stage, with global routing ending at 346 tracks of overflow in the mid channel's east half and
  at the ports in the south-west corner.

Every run below is at 4 threads. The layout flow gave the identical tile DEF at 4 and 8 threads.

Attempts
--------

.. list-table:: Setup at SS in the flow's own timing (ps), sign-off where run
   :header-rows: 1

   * - attempt
     - placement
     - tree step
     - route
     - final
     - sign-off setup
     - kept
   * - recorded top (82ac70e)
     - +23.8
     - -76.5
     - -118.8
     - -25.1
     - -23.1
     - 
   * - 1: synthesis builds the column adders for 150 ps less than the period
     - +26.9
     - -75.7
     - -189.9
     - -150.6
     - not run
     - no
   * - 2: estimates from the extraction rules, routability-driven placement, wide late nets
     - -88.4
     - -87.7
     - -140.8
     - -191.2
     - not run
     - no
   * - 3: attempts 1 and 2 together
     - +11.0
     - -71.6
     - 17 shorts
     - none
     - not run
     - no
   * - 4: clock trunk along the channel (runs/top-clock.rst, 33f4d6a)
     - +23.8
     - -86.5
     - -32.3
     - -10.1
     - -19.4 (1 endpoint, ``scan_in[4]``)
     - yes
   * - 5: a fast buffer beside every scan port (4a181b1)
     - +23.8
     - -63.8
     - -63.9
     - -8.2
     - -0.5 (2 endpoints)
     - yes
   * - 6: a second ECO round on the routed top (c9e18b0)
     - +23.8
     - -63.8
     - -63.9
     - +7.4
     - see below
     - yes

Attempt 1 is a synthesis-only constraint, ``set_max_delay 559`` into the column sums. Synthesis
then built a wider carry network (the worst column path fell to eight stages), but the launch clock
still came 47 ps after the capture, and one 50 um hop between columns was routed round the crowded
channel and came out at 37 fF behind an INVx1 (169 ps). The wider adders also put more wires into
the channel.

Attempt 2 aimed at the route loss directly. With the extraction rules behind the estimates, the
placement read -88.4 ps instead of +23.8 ps, so the estimates now saw the wires. But the
routability-driven placement could not spread cells out of the fenced channel, and the first global
route overflowed by 34,519 tracks instead of 14,119. The route stage ended at -140.8 ps and the ECO
at -190.8 ps. Together with attempt 1 the router left 17 shorts and the extractor refused the
layout.

Attempt 4 replaced the stock tree by a trunk along the channel from which each column's registers
hang, so neighbouring columns share all but their last branch. The column paths fell from -25.1 to
-3.7 ps at the final step. Sign-off then showed a new worst path: ``scan_in[4]`` drove 32 fF of wire
to the first flop of its chain in the middle of the die. Attempt 5 gives every scan input the same
fast SLVT buffer beside its pin that the scan outputs already had (and makes that buffer a
BUFx4f in SLVT instead of BUFx4 in RVT, which had cost 50 ps on ``scan_out[15]``). Attempt 6 runs
the ECO a second time from the first round's wires and extraction, which took the final step from
-7.9 to +7.8 ps on the same layout.

Result
------

With attempts 4 to 6 the whole sign-off run of the top (c9e18b0, figures recorded at 70a1952) passes
setup at SS with +10.4 ps and hold at FF with +7.5 ps, and flat timing of both levels passes in
every mode and corner (func SS setup +0.9 ps, FF hold +8.3 ps). Stage balance fell from 41.0 to
8.7 ps. The layout flow gave the identical top at 4 and 8 threads. The grid for the band's drop
(runs/top-power.rst) was then built on this flow and cost 58.6 ps of setup, so it was taken out
again.

Slow drivers and the global route
---------------------------------

The grid that passes the VSS drop (runs/top-power.rst) moved the placement, and the rebuilt top ended
at -58.6 ps: five column paths start at a scan register's QN on 15 to 16 fF of wire across the
channel. Attempt 7 puts a buffer beside every such slow driver in each ECO round. Attempts 8 and 9
aim at the global route's overflow, on the layout of attempt 7. Each row is one rebuild from the
floorplan (8 and 9 at 4 threads, 7 and 9 again at 8 threads with the identical DEF). Overflow is
that of the global route that detailed routing starts from, as gcell edges over the router's
capacity and their tracks.

.. list-table:: Setup at SS in the flow's own timing (ps), sign-off where run
   :header-rows: 1

   * - attempt
     - placement
     - tree step
     - route
     - final
     - overflow
     - sign-off setup / hold
     - kept
   * - grid of runs/top-power.rst on the clock trunk (a0dd2ee)
     - +39.4
     - -60.4
     - -60.8
     - -58.6
     - 441 edges, 450 tracks
     - not run
     - 
   * - 7: a buffer beside each slow driver on a late path (293118e)
     - +39.4
     - -60.4
     - -60.8
     - +9.7
     - 441 edges, 450 tracks
     - +12.5 / +10.5, SIGNOFF PASS (f4b5243)
     - yes
   * - 8: routability-driven placement, with the router's reserve set before it
     - +15.2
     - -62.9
     - -20.3
     - +9.8
     - 803 edges, 814 tracks
     - not run
     - no
   * - 9: no reserve on M6 (018b9fe)
     - +39.4
     - -60.4
     - -68.7
     - +9.2
     - 131 edges, 138 tracks
     - +10.6 / +5.7 (``--only`` run)
     - yes

Attempt 7 is described with the grid in runs/top-power.rst. The rule is general: a driver whose
output edge is slower than 120 ps on a path under 10 ps of slack gets a BUFx4f beside its pin that
takes all its loads. It also held attempts 8 and 9 to positive setup from route stages at -20 and
-69 ps, where the ECO's first round alone ended at -158 and -11 ps.

The overflow was all horizontal: in the mid channel from x 75 to 225 um, where the column sums run
east over the adders' own wires, and in the south-west corner, where the AXI4-Lite, clock, reset and
scan ports on the south edge turn west into the west column. The router reported every such edge to
have free tracks inside the tenth of each layer that it holds back for the detailed router.

Attempt 8 let the placer see that capacity: the layer reserve is set before global placement, which
then swells cells where routes overflow. Inside fences that are already at their width the swollen
cells had nowhere to go; the first route's overflow rose from 16,168 to 32,399 tracks and the final
one from 450 to 814.

Attempt 9 reads the congestion by layer: 206 tracks on M4, 132 on M2 and 111 on M6. The reserve is
for the detailed router's ways into cell pins, and M6 reaches none here: its only pins are the
tiles' lane pins in the gaps between tiles and the ring output ports. Without the reserve on M6 the
global route ends with 138 tracks over (M4 83, M2 55, none on M6), 108 of them in the channel and
30 in the south-west corner, and detailed routing is clean. Giving the reserve back in the channel
alone, by a region adjustment of 0 on M6, lowered M6's capacity instead (411,992 to 409,423
tracks) and ended with 497 tracks over at the first route; that variant was dropped. Moving the
south-edge ports to the west edge beside their logic would clear the corner, but the plan puts them
on the south edge, so it was not run.

Hold in flat timing
-------------------

On the layout of attempt 9 the project's flat timing of both netlists (``make flat-timing``) failed
hold at FF by up to 2.5 ps on four ring inputs, ``ring_in_i[105]`` to
``u_ring_input.input_data[105]`` the worst, where the sign-off of the top alone gave +5.7 ps. The
port budgets count from the register nearest the mean clock arrival, and in a flat session that
mean takes in the tiles' registers too: the reference arrived at 195.3 ps there against 206.4 ps for
the top's own registers, so every input's early edge came 11 ps sooner. The ECO kept 8 ps of hold.
It now keeps 16 ps (commit 49d6158), which pads some 28 more ends, and flat timing passes::

   PASS flat.func_ss.setup               WNS      3.0 ps  TNS        0.0 ps  (0 of 67883 endpoints below 0)
   PASS flat.func_ff.hold                WNS      5.3 ps  TNS        0.0 ps  (0 of 67881 endpoints below 0)
   PASS flat.shift_ff.hold               WNS      5.3 ps  TNS        0.0 ps  (0 of 67881 endpoints below 0)

The flow's final setup at SS is +9.3 ps, hold at FF +16.2 ps.

What stays open
---------------

* Global routing still ends with overflow, 138 tracks after attempt 9, on M2 and M4 in the mid
  channel and at the south-west ports, and relies on the detailed router to clear it; the flow
  check fails on it and signoff/pending lists it. Attempts 2, 8 and 9 aimed at it. The placement,
  with ideal clocks, reads about 100 ps better than the tree step, and the routed top reads within
  10 ps of the tree step before the ECO: the placement's figure does not match the routed result
  within a few picoseconds, and the gap opens at the tree step, not at routing. With the
  channel's height and layers fixed, the next try would be to take the control lane's horizontal
  wires out of the channel.
* The register delay line is balanced against the tile's insertion delay as a fixed 135 ps read off
  the tile's SS view; it has to follow the tile if the tile changes. (Since 520f9fc the tree step
  reads it from the view; see the top clock record.)
