Release 1.2 ECO: the window lock on the routed top of release 1.1
===================================================================

Release 1.2 changes the function of the signed-off block (``doc/spec.rst``, Window lock,
release 1.2) without a new layout: the change is an ECO on the routed top of release 1.1
(c587764), level ``izar_dem_eco1``. The released RTL, scripts and database stay as they are, so
``make`` still builds 1.1's top; ``eco.mk`` applies ``eco/izar_dem_eco1/rtl.patch`` and
``bench.patch`` to a copy and runs the stages below on a copy of 1.1's ``final.odb``.

What the ECO does
-----------------

The plan (``flow/izar_dem_eco1/plan.py``) reads 1.1's final netlist, DEF and chains. It finds the
nets it needs by their logic values on 1,024 random states, with the AXI skid buffers' entries
drawn mostly from the mapped addresses and their one-bit neighbours, and stops unless exactly one
net matches each:

============================== ========== ===========================================================
Function                       Net        Used for
============================== ========== ===========================================================
``aw_addr == WIN0`` decode     ``_01899_`` the WIN0 write enable, gated by ``CTRL`` bit 0, and the lock
``aw_addr == WIN1`` decode     ``_01918_`` the same for WIN1
``ar_addr == ID`` decode       ``_01121_`` ID bits 1:0 of the read response
TAP state Capture-DR           ``_21643_`` IDCODE bits 29:28 at capture
============================== ========== ===========================================================

It then adds the change as new cells and rewires only their neighbours, and checks the next-state
function of the 21 changed registers (WIN0 and WIN1, the write response, ID bits 1:0, IDCODE bits
29:28) and of the 16 window copies against the specification on the same 1,024 states:

============================================= ======= ===============================================
Cells                                         Count   Purpose
============================================= ======= ===============================================
``sg13g2_sdfrbpq_1`` ``u_fe_wrN.win_copy[i]`` 16      the front ends' window copies, with scan
``sg13g2_mux2_1``                             16      load while the synchronized enable is low
``sg13g2_nor2b_1``                            2       WINn write enable only while ``CTRL`` bit n is 0
``a22oi``, ``nor2``, ``or2``                  3       SLVERR for a locked window
``nor2b``, ``nor2b``, ``or2``                 3       ID 0x1A3D0002
``nor3``, ``nor2b``, ``and2``, ``nor2b``,     5       IDCODE 0x2A3DE001
``or2``
``sg13g2_buf_16``, ``sg13g2_buf_8``           2       a clock leaf for each front end's copies
fanout buffers (repair)                       8       six touched nets over the fanout limit of 8
============================================= ======= ===============================================

Every front-end clock leaf near the copies already drives eight sinks, the Liberty fanout limit,
so the copies of each front end hang on a leaf of their own, a twin of the nearest leaf's buffer
on the same parent net. The copies take the reset and scan enable of the nearest front-end
register. Each copy goes into the chain hop between two front-end registers of the same clock that
it lengthens least (chains 4 and 6), and 13 registers then move, one at a time, between chains
where chains meet, so that every chain grows by exactly two (2,654 or 2,655 flops, spread one) and
no lockup latch is added. A moved register's scan input trades nets with its neighbours', so each
hold buffer on a hop keeps its load.

The ECO stage (``flow/izar_dem_eco1/eco.tcl``) takes out the fill, locks every released instance,
applies the plan between the incremental global route's start and end, legalizes the new cells,
routes the 124 touched nets again and extracts. Repairs then see only the new cells and the
touched nets: every released instance and every other net is held by dont-touch. One round
(8 fanout buffers) left no setup, hold, limit or open-timer slew miss. The stage fails if a
released instance moved, turned or went; none did. ``finish.tcl`` fills the rows again and writes
the final database, DEF and netlist.

Before and after
----------------

Sign-off figures of release 1.1 come from its clean ``make signoff`` (c587764,
``runs/make_signoff_4.rst``); those of the ECO from its first whole sign-off run with ``--record``,
on the layout that ``make`` builds at THREADS=8 from commit b4399a4's flow (the layout of the
release commit, 95c94d1, is the same). The frozen figures are sign-off's, from the released
top's DEF to the ECO's.

============================== ===================== =====================
Figure                         1.1 top               1.2 ECO
============================== ===================== =====================
setup slack, every mode        +0.260 ns             +0.260 ns
hold slack, every mode         +0.050 ns             +0.050 ns
electrical (slew, load,        46 of 46 items        46 of 46 items
fanout)
clocks                         70 of 70 items        70 of 70 items
cell area                      756,425 um2           757,980 um2
hold buffers                   4.58%                 4.57%
power (workload, typical)      93.84 mW              93.88 mW
static IR drop, VDD / VSS      0.75% / 0.76%         0.75% / 0.76%
router violations, DRC, LVS    0, clean, clean       0, clean, clean
synthesized cells              30,252                30,173
registers proved (equiv, rtl)  6,521                 6,537
cells added / removed          n/a                   55 / 0
cells moved / resized          n/a                   0 / 0
nets rerouted                  n/a                   246
scan chains                    2,653 or 2,652        2,655 or 2,654
longest scan hop               193 um                193 um
============================== ===================== =====================

The worst paths are those of 1.1 (``runs/worst_paths_1_2.rst``): the ECO touched none of them.
The 246 rerouted nets are the 124 that the plan touched, the repair buffers' nets and neighbours
that the router moved.

What failed on the way
----------------------

- The first plan took minutes in its balancing step, which tried every register of one chain
  against every hop of another; indexing hops by 190 um tiles gave the same moves in 25 s.
- The first edit list used a copy's net before creating it (``eco: no net
  u_fe_wr0.win_copy[0]``).
- New names were written with bare brackets, where the database holds released names with
  escaped ones. The floorplan check then found 16 scan flops outside every chain and 16 chain
  entries missing from the DEF. The ECO now escapes them as the released names are.
- Each new gate's output net had the gate's own name. The layout tools took it, but a netlist may
  not use one name for a wire and an instance, so sign-off's netlist reading stopped (rtl,
  structure, crossings, equiv, frozen, power and ir did not run) and 30 nets had no parasitics.
  Output nets are now named after the gate's pin.
- After that rename, the plan compared the write-enable gate's instance name with its net's, took
  the gate's own input for a load of the decode and wired the gate into a loop; the plan ran away
  and was stopped.
- The configuration's first ``[frozen]`` table excepted the fill cells, which matched no change.
- The patched bench had 18 runs, six over the sign-off command's 12. Each window run now follows
  a released run in the same simulation after a fresh power-up (``+then=``), and the 12 runs pass
  in both simulators.
