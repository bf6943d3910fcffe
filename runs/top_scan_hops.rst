Top scan hops
=============

The top's first stitch (commit 0859cc0) left 17 hops over 200 um. Eight ran from a lane's
scan exit to its chain's head lockup latch, up to 2.7 mm, because the latches were placed at
the scan-out ports. Nine were inside top segments: at 200 um spacing the placed top flops
formed three groups, with the north channel cut off from the corner quarter by the north bank
strip.

Fix (commit 2f65dc3): the head latches are placed beside the lanes' scan-out pins and kept
there, the link, capture and buffer-BIST registers are spread in placement bands along the
north corridor, the lanes' port edges and the bank pins, and the segments are shared out of
one path through every top flop between the lanes' exits. The longest placed hop fell from
2,738 um to 186 um, and the scan shift simulation of all eight chains passes.

Chains by region
----------------

The routed top of 8029ef7 failed the floorplan check with a hop of 269 um. The flops do not
move after the stitch, so the placed top had the same hops: four over 200 um and seven over
170 um, all where four chains shared a stretch.

.. code-block:: text

   FAIL  chain_hops    longest hop 269 um, at most 200: u_sched.g_carrier\[0\].u_carrier.taken_win\[18\]$_DFFE_PN0P_ to u_buf0.dout\[2\]$_DFF_PN0_ 269 um; ...

Each half of the path through the top flops was shared by four chains, each taking the next
flop in turn, so every chain crossed every gap that the path crossed, and its hop there
spanned four of the path's hops. The four long hops enter or leave the nine capture registers
``u_buf0.dout[0]`` to ``u_buf0.dout[8]``, which the placement puts above ``u_buf1``, 213 um
from the nearest other flop, and each of the east lanes' chains went in and out of that group.
The other three hops over 170 um (171 to 194 um) were in the column between the bank rows at x
= 1,020 um and in the scheduler's cluster.

Fix (commit b681d37): the flops are assigned to chains by region along a walk over their
spanning tree (``doc/floorplan_top.rst``, Scan chains). A branch of the walk goes whole to the
nearest chain, a chain that falls behind takes the next flop, and a run behind a gap moves to
its chain's end. Shortening a chain no longer lets its longest hop grow up to
``scan_long_hop``, and the trades between chains are gone, because in trading to save lockup
latches they lengthened hops to as much as 172 um. The chains stay within one flop of each other,
so the 5% balance allowance is not used.

The runs were ``make top-place``, ``make top-check`` and ``make top-route`` with the top's flow
of b681d37, the lane's views and netlist of 8029ef7 and 4 threads. The order was made three
times from the same placement and came out the same each time. After routing, the flow's own
timing meets every mode and corner (WNS +0.164 ns, hold +0.027 ns, hold buffers 4.31% of cell
area, against +0.296 ns, +0.040 ns and 4.30% at 8029ef7), and the scan shift simulation of all
eight chains on the routed netlist passes with 0 mismatches.

================================== ===================== =====================
Placed and routed top              8029ef7               b681d37
================================== ===================== =====================
longest hop                        269 um                213 um
next longest hop                   259 um                131 um
hops over 200 um, over 170 um      4, 7                  1, 1
flops a chain, lanes included      2,729 and 2,728       2,729 and 2,728
lockup latches between trees       39                    20
sum of all hops, placed            222,692 um            122,910 um
floorplan check                    fails on chain_hops   fails on chain_hops
================================== ===================== =====================

The one hop left over 200 um enters the group of nine capture registers. No order avoids it:
the minimum spanning tree of the placed top flops has no other edge over 82 um, and its
edge to that group is 213 um. The chain that holds the group now ends there, so the hop out
goes to the port and only the hop in counts. The check keeps failing until the placement
keeps these registers at ``u_buf0``'s pins. In a trial that kept them in a region over the
buffers' pin channel (x 3.84 to 250 um, y 454.13 to 498.96 um) during global placement, the
same order gave a longest hop of 140 um and the floorplan check passed, with 55 lockup
latches, because the channel mixes ``clk_fe`` and ``clk_core`` flops. That region is not in
the flow. The trial went no further than detailed placement (WNS -2.685 ns against -2.687 ns
without it, before the clock tree), so its routing and timing are unchecked.

Buffer capture region
---------------------

Commit 9b6c985 put the trial's region into the flow, derived from the floorplan: the west
245.76 um of the buffers' pin channel, two rows clear of each macro's edge, for
``u_buf0.dout[0]`` to ``u_buf0.dout[8]``. In the clean ``make signoff`` of 5b5c115 (THREADS=8)
the placed top passed the floorplan check with a longest hop of 165 um and chains of 2,653 and
2,652 flops. After routing, though, three of those registers missed setup
(``u_buf0.dout[2]`` by 0.68 ns, ``dout[5]`` by 0.20 ns, ``dout[1]`` by 0.12 ns), and the top's
ECO could not mend them in three rounds, so the top's build failed there. The region was taken
out again (commit after 5b5c115; see ``git log -- flow/izar_dem/global_place.tcl``), and the
one hop of about 213 um into these registers stays open in ``signoff/pending``.

Head latches
------------

The clean ``make signoff`` of b721610 failed the floorplan check on one hop:

.. code-block:: text

   FAIL  chain_hops    longest hop 203 um, at most 200: u_lockup2.u_cell to u_mbist.lane_fail_addr_in\[11\]$_DFF_PN0_ 203 um

Each chain's head latch stood on the row beside its lane's scan-out pin, so the hop from the
latch to the segment's first flop took the whole distance from the lane to the top's logic.
North of bank 1 the rows between lane 1's edge (y = 2,449 um) and the bank's top edge (y =
2,268 um) hold no scan flop near lane 1's pins: the nearest, ``u_mbist.lane_fail_addr_in[11]``
at (1,496.9, 2,285.0) um, lay 48 um east and 155 um south of ``u_lockup2``. The hop from the
lane's pin to the latch was 10 to 18 um.

Fix (commit c9222b2): once the order is made, each head latch moves to the free row site
between the pin and the first flop that makes the longer of its two hops shortest, and stays
beside the pin unless a free site beats that (``doc/floorplan_top.rst``, Scan chains). The
order and the flops' places do not change, as the walk starts from the latches' first places.

.. code-block:: text

   stitch: u_lockup2 at 1456.80 2349.27, 104 um from lane 1's scan-out pin and 104 um from its first flop (203 um beside the pin)

The other seven latches moved by less than 30 um, each to a place no worse than beside its pin.
Legalizing the placement around ``u_lockup2`` changed the clock tree downstream: one leaf of
``clk_core`` (``clknet_leaf_278_clk_core``) took two lane-status registers south of bank 4
(``g_lane[1].u_lane_stat.held[20]`` and ``[24]``, y = 945 um) and six sinks north of it,
because the tree builder clusters sinks by distance alone. Its routed wire ran 1,832 um round
the macro, and the top's sign-off failed ``clocks``:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 231.96 ps (at most 150), g_lane[1].u_lane_stat.held[24]$_DFFE_PN0P_/CLK; 2 of 6557 pins over

Every other clock pin was at 0.157 ns or less at the slow corner in the ECO's extraction, and
the leaf's eight sinks at 0.240 to 0.342 ns. Fix (commit 09cc71c): the ECO's open-timer pass
reads every register clock pin against the tree's own bound of 0.20 ns at the slow corner,
splits a clock net that misses it by moving the far half of its slow sinks to a buffer at their
centre, and fails if any pin is still over after the last round. In the rebuild it split that
leaf twice, first before the two registers south of the bank, then before five of the six
north of it, whose slew the long wire still spread:

.. code-block:: text

   eco: open timer, func 6573 register clock pins read, 8 over 0.20 ns, worst 0.343 ns
   eco: split clock net clknet_leaf_278_clk_core before 2 of its sinks at 1300.6 946.9
   eco: open timer, func 6573 register clock pins read, 6 over 0.20 ns, worst 0.238 ns
   eco: split clock net clknet_leaf_278_clk_core before 5 of its sinks at 1317.5 1317.3
   eco: open timer, func 6573 register clock pins read, 0 over 0.20 ns, worst 0.157 ns
   eco: clean after 2 rounds, 0 slews left within the margin but over 75% of their limit

Before that fix the ECO's own pass found the same leaf, since ``eco_limits.tcl`` with the check
read the routed database of the failing build and listed the eight pins, which the stage then
fails on if no split mends them.

The runs were ``make top-gds`` at THREADS=8 from the build of b721610 (the lane, and the top
up to global placement, unchanged), first with c9222b2 from the stitch and then with 09cc71c
from the ECO, each followed by a whole run of the top's sign-off.

================================== ===================== =====================
Routed top                         b721610               09cc71c
================================== ===================== =====================
longest hop                        203 um                193 um
hops over 150 um                   3 (191 to 203 um)     2 (191 and 193 um)
head latch ``u_lockup2`` hops      18 and 203 um         104 and 104 um
longest minimum-spanning-tree edge 191 um                191 um
flops a chain, lanes included      2,653 and 2,652       2,653 and 2,652
lockup latches between trees       28                    28
floorplan check                    fails on chain_hops   passes
ECO rounds, flow's setup and hold  2, +0.175, +0.029 ns  2, +0.122, +0.035 ns
================================== ===================== =====================

The whole top sign-off of the first rebuild passed 29 checks and failed ``clocks`` as above
(``levels`` open on the lane's state). That of the second passed 29, among them clocks (70
items), electrical (46), slack (setup +0.260 ns, hold +0.050 ns), drc and lvs, and failed
``record`` on one count: 28,160 excepted endpoints against the 28,154 recorded from b721610's
layout. The figures of the checks that make them (exceptions, slack, power, placement, routing,
size) were then written again from this layout by partial runs with ``--record``.
