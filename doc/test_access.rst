Test access
===========

``izar_dem`` is tested by full scan and by memory BIST. Every flop of both
levels is a mux-D scan flop (``sg13g2_sdfrbpq``) that captures on the rising
edge of its clock, except the 51 flops of the TAP, which set test mode and
must keep it while you shift. The top has eight chains and each lane has
four. Every top chain starts with two chains of one lane, passes a lockup
latch and ends on flops of the top, so you load and unload every scan flop
of the block through the top's eight chains. Counting the lanes', they held
21,222 scan flops in release 1.1 and 21,238 in release 1.2. The tops of
releases 1.4 and 1.5 are laid out anew, and their counts are given in
``runs/release_1_4.rst`` and ``runs/release_1_5.rst``.

For each level ``make test-files`` writes the chain description in STIL
(IEEE 1450) to ``build/handoff/LEVEL/LEVEL_scan.stil``, from the stitch's
chain file and the level's latest netlist, and ``make handoff`` writes the
same file from sign-off's netlist. This document gives the same facts for
reading. Where the two differ, the STIL file of your build is right.

Modes
-----

In shift and capture the tester drives one 25 MHz clock into ``clk_core``,
``clk_axi`` and ``clk_fe``. Test mode bypasses the reset synchronizers, so
the reset ports drive the flops directly and you must hold them high.

============== ========= ======= =============================== ====== ================
Mode           test_mode scan_en clk_core, clk_axi, clk_fe       resets TAP
============== ========= ======= =============================== ====== ================
shift          1         1       one pulse each 40 ns cycle      high   Run-Test/Idle,
                                                                        ``tck`` low
capture        1         0       one pulse for each capture      high   as in shift
test_setup,    changing  0       stopped low                     high   ``tck`` at 20 MHz
test_exit
============== ========= ======= =============================== ====== ================

At the top ``test_mode`` is a TAP register. At the lane it is a port, and you
set it directly.

Entering and leaving test mode
------------------------------

Test mode is set and cleared through the TAP while the functional clocks are
stopped. The STIL procedure ``test_setup`` holds the functional clocks low,
asserts ``trst_n`` for one TCK cycle and then walks the TAP as below. TDI is
sampled on the rising edge of ``tck`` in the state shown, and the instruction
is shifted least significant bit first.

===== ===== ===== ======================================================
Cycle TMS   TDI   TAP state during the cycle
===== ===== ===== ======================================================
0     1     0     Test-Logic-Reset, ``trst_n`` low, no ``tck`` pulse
1     0     0     Test-Logic-Reset
2     1     0     Run-Test/Idle
3     1     0     Select-DR-Scan
4     0     0     Select-IR-Scan
5     0     0     Capture-IR
6-8   0     0     Shift-IR, instruction bits 0 to 2
9     1     1     Shift-IR, instruction bit 3 (TEST_MODE is ``1000``)
10    1     0     Exit1-IR
11    0     0     Update-IR
12    1     0     Run-Test/Idle
13    0     0     Select-DR-Scan
14    0     0     Capture-DR
15    1     1     Shift-DR, the 1-bit TEST_MODE register
16    1     0     Exit1-DR
17    0     0     Update-DR, ``test_mode`` rises at this cycle's edge
18    0     0     Run-Test/Idle
===== ===== ===== ======================================================

Cycle 18 keeps the functional clocks stopped for one more TCK period after
Update-DR. The first functional clock edge then comes at least 135 ns after
``test_mode`` changes. To leave test mode, ``test_exit`` starts from
Run-Test/Idle with the functional clocks stopped, repeats cycles 2 to 18 with
TDI 0 in cycle 15, and leaves the TAP in Run-Test/Idle with ``test_mode`` low.
A TAP reset (``trst_n`` low, or five TCK cycles with TMS high) also clears
``test_mode``, but it clears ``bist_en`` too.

At the lane, ``test_setup`` sets ``test_mode`` with the clock stopped and holds
it for two 40 ns cycles before the first clock edge, and ``test_exit`` clears
it in the same way.

Scan timing
-----------

Each shift is one 40 ns tester cycle. The top's scan ports are timed with
18 ns of tester budget each way against the rising clock edge, so inputs must
change no later than 18 ns after an edge and outputs are valid from 22 ns
after the edge that launched them until the next edge. The lane's scan ports
have 20 ns each way, so the same cycle serves both levels with more margin at
the lane. The margins below are those of the top.

=================================== ================= ============================================
Event                               Time in the cycle Margin against the scan port budget
=================================== ================= ============================================
inputs applied (``scan_in``,        0 ns              15 ns after the previous edge, 3 ns inside
``scan_en`` and every other input)                    the 18 ns input budget
outputs strobed                     15 ns             30 ns after the launching edge, 8 ns after
                                                      the outputs are valid
clock rises                         25 ns
clock falls                         35 ns             lockup latches open 10 ns after the edge
=================================== ================= ============================================

The clock pulse is 10 ns wide so that the cycle can begin with the inputs.
Timing assumes a 50% duty cycle, and the shorter pulse only opens the lockup
latches earlier, which gives their paths more time. The TAP cycle is 50 ns,
with TMS and TDI applied at 0 ns and ``tck`` high from 30 ns to 45 ns, so TMS
and TDI change 20 ns after the previous edge, inside their 25 ns budget.

``scan_out`` is strobed before the clock edge of the same cycle. The first
strobe of an unload therefore reads the last cell of each chain as captured,
and the strobe in shift cycle ``n`` reads the bit applied to ``scan_in`` in
cycle ``n - L``, where ``L`` is the chain's length. ``load_unload`` begins with
one cycle that raises ``scan_en`` with the clocks stopped, because the change
of ``scan_en`` is not timed.

Chains
------

The table gives the chains of release 1.1. Release 1.2 changed only the top
chains' lengths, as described in the next section. The lane chains are the
same in every release, since the lane's layout is. Release 1.4's top is
stitched anew from its own placement, so its top chains keep the structure
below (two lane chains, a lockup latch, then top flops with a latch at each
change of clock) but not the cell numbers. Those of your build are in its
segment table.

===== ======= ============ ============ ===== ========================== =======
Level Chain   Scan-in      Scan-out     Cells Lane chains                Lockup
                                                                         latches
===== ======= ============ ============ ===== ========================== =======
top   0       scan_in[0]   scan_out[0]  2,653 u_lane0 chains 0 and 1     1
top   1       scan_in[1]   scan_out[1]  2,653 u_lane0 chains 2 and 3     1
top   2       scan_in[2]   scan_out[2]  2,653 u_lane1 chains 0 and 1     1
top   3       scan_in[3]   scan_out[3]  2,653 u_lane1 chains 2 and 3     1
top   4       scan_in[4]   scan_out[4]  2,653 u_lane2 chains 0 and 1     10
top   5       scan_in[5]   scan_out[5]  2,653 u_lane2 chains 2 and 3     7
top   6       scan_in[6]   scan_out[6]  2,652 u_lane3 chains 0 and 1     5
top   7       scan_in[7]   scan_out[7]  2,652 u_lane3 chains 2 and 3     10
lane  0       scan_in[0]   scan_out[0]  922   -                          0
lane  1       scan_in[1]   scan_out[1]  922   -                          0
lane  2       scan_in[2]   scan_out[2]  922   -                          0
lane  3       scan_in[3]   scan_out[3]  922   -                          0
===== ======= ============ ============ ===== ========================== =======

Every lane chain runs on ``clk_core`` inside the lane, which has a clock tree
of its own. Where a top chain leaves a lane, and wherever it passes from one of
the top's clocks to another, a lockup latch (``sg13g2_dllrq``) clocked by the
clock of the flops before it holds the bit for half a cycle. The latch is
transparent while its clock is low, so it adds no shift cycle, and the cells
after it are counted on without a gap. The table below gives every segment of
the top chains. Cell numbers count scan flops from the scan input, starting
at 1, and every flop captures on the rising edge.

===== ============ ======== ====== =================================
Chain Cells        Clock    Edge   Element
===== ============ ======== ====== =================================
0     1 to 922     clk_core rising u_lane0 chain 0
0     923 to 1844  clk_core rising u_lane0 chain 1
0     after 1844   clk_core low    lockup latch ``u_lockup0.u_cell``
0     1845 to 2653 clk_core rising izar_dem flops
1     1 to 922     clk_core rising u_lane0 chain 2
1     923 to 1844  clk_core rising u_lane0 chain 3
1     after 1844   clk_core low    lockup latch ``u_lockup1.u_cell``
1     1845 to 2653 clk_core rising izar_dem flops
2     1 to 922     clk_core rising u_lane1 chain 0
2     923 to 1844  clk_core rising u_lane1 chain 1
2     after 1844   clk_core low    lockup latch ``u_lockup2.u_cell``
2     1845 to 2653 clk_core rising izar_dem flops
3     1 to 922     clk_core rising u_lane1 chain 2
3     923 to 1844  clk_core rising u_lane1 chain 3
3     after 1844   clk_core low    lockup latch ``u_lockup3.u_cell``
3     1845 to 2653 clk_core rising izar_dem flops
4     1 to 922     clk_core rising u_lane2 chain 0
4     923 to 1844  clk_core rising u_lane2 chain 1
4     after 1844   clk_core low    lockup latch ``u_lockup4.u_cell``
4     1845 to 2108 clk_core rising izar_dem flops
4     after 2108   clk_core low    lockup latch ``scan_lockup_4_1``
4     2109 to 2167 clk_fe   rising izar_dem flops
4     after 2167   clk_fe   low    lockup latch ``scan_lockup_4_2``
4     2168 to 2228 clk_core rising izar_dem flops
4     after 2228   clk_core low    lockup latch ``scan_lockup_4_3``
4     2229 to 2260 clk_fe   rising izar_dem flops
4     after 2260   clk_fe   low    lockup latch ``scan_lockup_4_4``
4     2261 to 2374 clk_core rising izar_dem flops
4     after 2374   clk_core low    lockup latch ``scan_lockup_4_5``
4     2375 to 2458 clk_fe   rising izar_dem flops
4     after 2458   clk_fe   low    lockup latch ``scan_lockup_4_6``
4     2459 to 2465 clk_core rising izar_dem flops
4     after 2465   clk_core low    lockup latch ``scan_lockup_4_7``
4     2466 to 2492 clk_fe   rising izar_dem flops
4     after 2492   clk_fe   low    lockup latch ``scan_lockup_4_8``
4     2493 to 2652 clk_core rising izar_dem flops
4     after 2652   clk_core low    lockup latch ``scan_lockup_4_9``
4     2653 to 2653 clk_axi  rising izar_dem flops
5     1 to 922     clk_core rising u_lane2 chain 2
5     923 to 1844  clk_core rising u_lane2 chain 3
5     after 1844   clk_core low    lockup latch ``u_lockup5.u_cell``
5     1845 to 2184 clk_core rising izar_dem flops
5     after 2184   clk_core low    lockup latch ``scan_lockup_5_10``
5     2185 to 2228 clk_axi  rising izar_dem flops
5     after 2228   clk_axi  low    lockup latch ``scan_lockup_5_11``
5     2229 to 2235 clk_fe   rising izar_dem flops
5     after 2235   clk_fe   low    lockup latch ``scan_lockup_5_12``
5     2236 to 2248 clk_core rising izar_dem flops
5     after 2248   clk_core low    lockup latch ``scan_lockup_5_13``
5     2249 to 2345 clk_axi  rising izar_dem flops
5     after 2345   clk_axi  low    lockup latch ``scan_lockup_5_14``
5     2346 to 2613 clk_core rising izar_dem flops
5     after 2613   clk_core low    lockup latch ``scan_lockup_5_15``
5     2614 to 2653 clk_fe   rising izar_dem flops
6     1 to 922     clk_core rising u_lane3 chain 0
6     923 to 1844  clk_core rising u_lane3 chain 1
6     after 1844   clk_core low    lockup latch ``u_lockup6.u_cell``
6     1845 to 2090 clk_core rising izar_dem flops
6     after 2090   clk_core low    lockup latch ``scan_lockup_6_16``
6     2091 to 2140 clk_fe   rising izar_dem flops
6     after 2140   clk_fe   low    lockup latch ``scan_lockup_6_17``
6     2141 to 2167 clk_core rising izar_dem flops
6     after 2167   clk_core low    lockup latch ``scan_lockup_6_18``
6     2168 to 2171 clk_axi  rising izar_dem flops
6     after 2171   clk_axi  low    lockup latch ``scan_lockup_6_19``
6     2172 to 2652 clk_core rising izar_dem flops
7     1 to 922     clk_core rising u_lane3 chain 2
7     923 to 1844  clk_core rising u_lane3 chain 3
7     after 1844   clk_core low    lockup latch ``u_lockup7.u_cell``
7     1845 to 2161 clk_core rising izar_dem flops
7     after 2161   clk_core low    lockup latch ``scan_lockup_7_20``
7     2162 to 2169 clk_axi  rising izar_dem flops
7     after 2169   clk_axi  low    lockup latch ``scan_lockup_7_21``
7     2170 to 2244 clk_core rising izar_dem flops
7     after 2244   clk_core low    lockup latch ``scan_lockup_7_22``
7     2245 to 2356 clk_axi  rising izar_dem flops
7     after 2356   clk_axi  low    lockup latch ``scan_lockup_7_23``
7     2357 to 2413 clk_core rising izar_dem flops
7     after 2413   clk_core low    lockup latch ``scan_lockup_7_24``
7     2414 to 2422 clk_fe   rising izar_dem flops
7     after 2422   clk_fe   low    lockup latch ``scan_lockup_7_25``
7     2423 to 2423 clk_axi  rising izar_dem flops
7     after 2423   clk_axi  low    lockup latch ``scan_lockup_7_26``
7     2424 to 2513 clk_core rising izar_dem flops
7     after 2513   clk_core low    lockup latch ``scan_lockup_7_27``
7     2514 to 2515 clk_fe   rising izar_dem flops
7     after 2515   clk_fe   low    lockup latch ``scan_lockup_7_28``
7     2516 to 2652 clk_core rising izar_dem flops
===== ============ ======== ====== =================================

``make test-files`` generates this table for your build in
``build/checks/scan_segments_LEVEL.rst``, and the one above is copied from the
build of commit b721610 (release 1.0, whose chains release 1.1 keeps). The
lane chains are ``clk_core`` flops from cell 1 to 922, with no latch.

Chains of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds 16 scan flops at the top, the window copies
``u_fe_wr0.win_copy[7:0]`` and ``u_fe_wr1.win_copy[7:0]`` (*izar-dem
specification*, Window lock, release 1.2), made by the ECO level
``izar_dem_eco1`` at commit 2f3ed46. The ECO places each copy in the
chain hop between two front-end registers on ``clk_fe`` that it lengthens
least, so carrier 0's copies go into chain 4 and carrier 1's into chain 6,
both in existing ``clk_fe`` segments. It then moves 13 registers between
chains where two chains meet, each into a hop between two registers of its
own clock, until every chain holds 2,654 or 2,655 flops. No lockup latch is
added, and every chain passes its latches and clocks in the same order as in
release 1.1. Only the cell numbers change:

===== ===== ==================================================================
Chain Cells Lockup latches after cell
===== ===== ==================================================================
0     2,655 1844
1     2,655 1844
2     2,655 1844
3     2,655 1844
4     2,655 1844, 2102, 2162, 2223, 2262, 2376, 2460, 2467, 2494, 2654
5     2,654 1844, 2185, 2229, 2236, 2249, 2346, 2614
6     2,655 1844, 2087, 2145, 2172, 2176
7     2,654 1844, 2161, 2169, 2244, 2356, 2413, 2422, 2423, 2515, 2517
===== ===== ==================================================================

The latches are those of the table above, in the same order. The lane chains
are unchanged. At commit 5198894 the ECO's ``make test-files-eco`` wrote the
full segment table of release 1.2 to
``build/checks/scan_segments_izar_dem_eco1.rst``, and the figures above come
from it on the ECO level's flow netlist. On the ECO level's flow layout the
floorplan and scan check passed, with the longest hop at 193 um as in release
1.1.

Spare flops of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's levels, built at commit e2a42e4 and never released, add spare
scan flops (``spare_*``, 39 in each lane and 96 at the top) for a later
metal-only fix (*izar-dem specification*, Spare cells). They are in no chain:
their clock and scan enable are tied low and their reset high, so they never
capture or shift, and the chains, the STIL file and the BIST sequence are
release 1.2's, cell for cell. At that commit the floorplan and scan check
leaves them out of the chains, counts them, and fails if one is in a chain or
has a pin off its tie cell. A fix that uses a spare flop changes the chains
and needs new test files. Release 1.4 holds no spare flops.

The STIL file
-------------

Each file holds the level's signals (every port bit, with ``ScanIn`` and
``ScanOut`` on the scan ports), the signal groups that the procedures use, the
waveform tables above (``scan_timing`` and, at the top, ``tap_timing``), one
``ScanChain`` block for each chain and the procedures ``test_setup``,
``load_unload`` (with its ``Shift`` block) and ``test_exit``. It holds no
patterns and no capture procedure.

Cell names in ``ScanCells`` are instance paths with ``/`` between levels of
hierarchy, such as ``u_lane2/u_chest.energy[9]$_DFFE_PN0P_``. Dots and brackets
belong to the flattened instance names of the netlist. ``ScanCells`` lists
scan flops only, so its length equals ``ScanLength``. Each lockup latch and
each segment is given in an ``Ann`` of the chain in this form::

    Ann {* cells 1 to 922, clk_core, rising edge, u_lane2 chain 0 *}
    Ann {* lockup latch "u_lockup4.u_cell" after cell 1844, clk_core, transparent low *}

The procedures give every input a value. Inputs that test does not use are
held at 0 in the group ``held_inputs``, and outputs other than the scan
outputs are not compared.

How the description is checked
------------------------------

``make check-scan-lane`` and ``make check-scan-top`` first write the STIL file
of the level and then simulate the final netlist from it alone. The script
``scripts/scan_shift.py`` reads the file with a STIL reader of its own and
rejects it if its signals differ from the netlist's port bits, if a chain's
``ScanLength`` differs from its cells, or if a cell or lockup latch is not a
scan flop or latch of the netlist. It then builds a testbench that applies
``test_setup``, ``load_unload`` with twice the longest chain's length in
shifts, and ``test_exit`` event by event at the waveform tables' times. The
four-state simulator runs it with the kit's cell models and every cell
starting unknown. The testbench compares each scan output with the pattern
delayed by the chain's length, probes every cell and lockup latch in the 64
shifts after the chain is full, and reads test mode after ``test_setup`` (1)
and after ``test_exit`` (0). The netlist has no delays in this simulation, so
the event times are checked against the scan port budgets only by the
derivation above.

``make check-scan-bad`` and ``make check-scan-bad-top`` must fail on three
broken copies of the description: one with two cells of chain 1 swapped,
chain 2 one cell short and, at the top, the first lockup latch of chain 3 one
cell late (each of those chains must fail), one whose ``test_setup`` and
``test_exit`` set test mode the wrong way (both must fail), and one cut off
after 2,000 lines, which must fail to read.

The release 1.1 results below are from the final netlists of commit
c587764, where both levels pass (the same figures as on those of b721610).
The ECO's ``make check-scan-eco`` ran the same check on release 1.2 from its
own STIL file. Its row comes from the ECO level's flow netlist
(``build/izar_dem_eco1/final.v``) of commit 5198894, not from sign-off's
netlist. On the sign-off netlists of the clean ``make signoff`` of 95c94d1
(``runs/make_signoff_5.rst``) it passed with 0 mismatches in every chain. Test mode reads 1 after
``test_setup`` and 0 after ``test_exit`` in every run. The results of
release 1.4's top are in ``runs/release_1_4.rst``.

=========== ====== ============== ================ ============== ==========
Level       Chains Cells a chain  Shifts compared  Element probes Mismatches
                                  after the length
=========== ====== ============== ================ ============== ==========
lane        4      922            926              236,032        0
top, 1.1    8      2,652 to 2,653 2,657 to 2,658   1,360,512      0
top, 1.2    8      2,654 to 2,655 2,659 to 2,660   1,361,536      0
=========== ====== ============== ================ ============== ==========

On that build (``make checks-bad`` after the clean ``make signoff`` of
c587764) each broken copy failed as it must at both levels, and every chain of
the top failed without test mode, so the top's shift depends on
``test_setup``; the same held on the layout of 8029ef7. No ATPG tool has read the files.

On the ECO level's flow netlist of commit 5198894 the four-state capture run
of release 1.2 (the ECO's ``make check-capture-eco``) found no unknown among
the 21,238 cells unloaded in each of eight patterns (*Verification*,
Four-state capture run).

Memory BIST access
------------------

Memory BIST access is described in ``bist_access.rst``. The sequence that
``make bist-svf`` writes from the TAP's RTL,
``build/handoff/izar_dem/izar_dem_bist.svf``, expects the IDCODE of release
1.2 (``2A3DE001``), which release 1.4 keeps, and is otherwise the sequence of
release 1.1. ``make check-bist-tap`` plays it on the top's netlist with the
lane's netlist at each lane instance. The ECO's ``make check-bist-tap-eco``
played release 1.2's file,
``build/handoff/izar_dem_eco1/izar_dem_eco1_bist.svf``, on the ECO level's
netlist. On the flow netlist of commit 5198894 the part without faults
passed, and the planted fault in ``u_lane2/u_mdiff`` word 77 read as macro 15,
word 77. The target also played the release 1.1 sequence on the same netlist,
which must fail on its IDCODE alone, and it did::

    SVF line 20: SDR 32 of IDCODE read 2A3DE001, expected 1A3DE001
