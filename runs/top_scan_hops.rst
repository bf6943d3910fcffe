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
