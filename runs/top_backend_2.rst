Top back end, second attempt
============================

The first attempt (``top_backend.rst``) missed setup by 5.91 ns at global route. Its worst
path ran from ``u_bank4``'s capture register through a 1.09 pF net on a ``sg13g2_buf_1``
(6 ns of slew) to the read-modify-write adder: the net detoured round the banks, because the
bank's slice had been pulled 450 um away from its pins toward the combiners. The congestion
report put 1,316 of the 11,680 tracks over capacity at the west end of the corner channel
and another 1,800 in the 30 um gap between the corner bank columns.

Fixes, in the order they were tried:

1. Each bank's slice (capture registers, read-modify-write pipeline, BIST engine) is kept in
   a band along its pin edge, 60 um deep. The north strip faces its pins down into a channel
   of its own, 102 um wide, the corner channel is 189 um wide, the column gap 60 um, and the
   east strip starts 75 um east of the inner corner, which opens a passage from the bank
   channels to the decoder pins (commit 3cb7fd9).
2. The decoder pins stand 0.5 um back from the notch. The router takes the notch for an
   obstruction and reported the 67 pins that touched it as shorts (commit b50e5e1).
3. Placement regions for the combiners, the stream-out, the AXI registers and the BIST
   collection were tried to shorten scan hops. They moved the core reset's driver away from
   the lanes and missed 4.03 ns after repair, so they were dropped. The scan order instead
   trades flops between chains where a hop is long (commit b50e5e1).
4. In tap mode ``test_mode`` fans out to every SRAM wrapper and lane and was bounded by one
   core period. It changes only with the functional clocks stopped, so its wire is now
   bounded by one TCK period, as the specification states. The top's synchronized reset to
   the lanes, which resynchronize it, is bounded like the reset ports, and the lanes' reset
   pins get a buffer branch of their own (commit a914c13).

============================ ================ ============== ========= ============ =========
Run                          Stage            Setup WNS (ns) TNS (ns)  Hold (ns)    Overflow
============================ ================ ============== ========= ============ =========
first attempt (659c532)      global route     -5.907         -683.4    -0.006       11,680
slices in bands (3cb7fd9)    global route     +0.232         0         +0.046       1,387 [1]
same                         detailed route   -0.286         -0.54     +0.040       67 shorts
regions for scan (dropped)   repair           -4.025         -65.0     +0.032       not run
pins and scan order (b50e5e1) detailed route  -1.696 (tap)   -26.6     +0.043       0 DRC
bounds and reset (a914c13)   global route     +0.595         0         +0.044       0 [1]
same                         detailed route   -0.199 (tap)   -0.28     +0.042       0 DRC
============================ ================ ============== ========= ============ =========

[1] Tracks over the adjusted capacity; every edge still had free tracks.

After detailed routing of a914c13 the only misses are two BIST paths into
``u_mbist.g_bank[4].u_engine.mem_addr[9]`` and ``u_mbist.u_collect.result_addr[4]``
(-0.16 and -0.08 ns in bist mode, -0.20 and -0.08 ns in tap mode), which the timing ECO stage
on the routed database then repairs. Hold buffers are 4.5% of cell area. Scan chains are 2,728
and 2,729 flops with the longest hop 189 um.
