Top back end, first attempt
===========================

The placed top (commits bab1dd3 to 099c2e5, the lanes as hard macros with their routed views)
was taken through the clock tree, repair and global routing. Detailed routing was not started,
because setup missed by far at global route.

============= ======================= ============================== ================================
Stage         Setup WNS / TNS (ns)    Hold WNS (ns)                  Other
============= ======================= ============================== ================================
clock tree    -0.85 / -4.9            not read                       clk_core latency 2.58 ns slow
repair        -0.346 / -3.5           +0.123 slow, +0.032 fast       1,611 hold buffers, 3.26% of
                                                                     727,386 um2
global route  -5.91 / -683            +0.027 slow, -0.006 fast       11,680 tracks over the adjusted
                                                                     capacity, 20 edges over the
                                                                     real tracks, 3 antenna faults
============= ======================= ============================== ================================

The -0.346 ns after repair is in tap mode: ``test_mode`` fans out to the bank capture
registers under its maximum-delay bound. At global route the misses are long nets of 0.34 to
1.14 pF on small drivers (combiner to ``u_rmw1``, bank read data to ``u_rmw4``, the stream
output) that detour round or over the banks. The placement estimate does not see the detours,
because the combiner logic sits south of banks 2 and 4 and banks 0 and 1 face away from the
corner. Lower routing adjustments (0.30 on Metal2 and Metal3) removed the overflow but left
-12.7 ns after repair.

Next: keep each bank's read-modify-write slice and the combiners in the bank channels, turn
banks 0 and 1 to face the corner, and judge the result at global route again. The clock tree
also leaves ``clk_axi`` 0.22 to 0.25 ns early at the fast corner.
