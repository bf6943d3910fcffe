Lane scan hops
==============

After the lane's reset change, the floorplan and scan check failed on one hop of 319 um
(limit 200 um) in chain 3. The survivor SRAM sits flush with the west edge, so one strip of
rows had flops only below it on the west side and only east of it higher up. The serpentine
order ended that strip at its west end and began the next strip east of the SRAM. The
two-opt pass that followed could not undo it.

Fix (commit e240efd): the flops are ordered by a walk round their minimum spanning tree from
the flop nearest ``scan_in[0]``, then shortened by two-opt and or-opt moves among near
neighbours.

========== ========================== ================= =================
Order      Longest hop a chain (um)   Total hops (um)   Longest, placed
========== ========================== ================= =================
before     148, 124, 137, 323         62,804            319 (fails)
after      58, 54, 55, 51             46,629            57
========== ========================== ================= =================

The same order held every placed hop under 72 um for ``BMU_COUNT`` 2 to 8.
