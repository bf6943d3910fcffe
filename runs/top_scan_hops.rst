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
