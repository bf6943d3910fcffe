Verification
============

The top-level testbench (``tb/izar_dem_tb.sv``) drives ``izar_dem`` at its ports only: two sample
streams, the AXI4-Lite port, the TAP and the decoder port, with random AXI valid delays and random
decoder ready. It checks every decoder beat, the registers and the TAP against cases that the
reference model writes (``tests/cases/``). Where the specification fixes an outcome but no case
can give its value, the testbench compares two runs that must agree, such as the two carriers in
test mode. The lane's sign-off uses the same testbench with ``dut.u_lane0`` as its instance.

You run it with ``make bench``, which builds it once and makes the twelve runs that
``design.json`` lists, and ``make bench-4state`` makes them in the four-state simulator. Release
1.1's twelve runs took about 15 to 18 seconds of simulation together (the sign-off runs of
c587764).

The testbench holds the six window runs and the assertion of release 1.2's window lock (Window
lock runs, below). The sign-off command takes at most twelve runs, so each window run follows
another run in the same simulation after a fresh power-up (``+then=NAME``): ``win_reset_core``,
``win_reset_axi`` and ``win_reset_fe`` behind the reset run of the same name, ``win_lock`` behind
``reset_tap``, ``win_enable_pulse`` behind ``conflict`` and ``win_disable`` behind ``overflow``. The
``drop_runs`` run follows ``reuse`` in the same way. ``design.json`` lists those twelve runs, and
``+test=NAME`` still runs a chained run alone.
``eco/izar_dem_eco1/bench.patch`` keeps the same change as release 1.2's ECO applied it to release
1.1's testbench.

Runs
----

================= ===============================================================================
Run               Content
================= ===============================================================================
workload          16 bursts a carrier with all four lanes busy, descriptors written as the bursts
                  come, decoder ready 90%; prints the burst time and the BMU count
reset_core        ``rst_core_n`` in carrier 0's third burst, AXI accesses held over it, counters
                  after it, then the ``fresh`` case
reset_axi         ``rst_axi_n`` during a write, reset values, the carriers enabled again; a second
                  reset that leaves every burst dropped; then ``fresh``
reset_fe          ``rst_fe_n`` in a burst, a burst offered at the first edge after the release, two
                  more resets with both lanes of carrier 0 in their trellis, then ``fresh``
reset_tap         ``trst_n`` in an IDCODE shift during traffic and in a BIST run, then ``fresh``
conflict          both combiners on the same banks with decoder ready 35%, then three bursts back
                  to back on each carrier
reuse             a GMSK block cleared into a slot that an 8PSK block used
drop_runs         ``fresh`` on both carriers with runs of dropped bursts before, between and after
                  its first three bursts, sent before any descriptor, so that four runs of drops
                  wait in the scheduler at once; the descriptors are then written in order, and
                  the queues must empty with no mismatch and every drop counted. A fifth run and
                  the last burst follow, with burst numbers past 15
overflow          a burst that finds no free slot; a burst cut short; three radio blocks of dropped
                  bursts while the decoder holds ``dec_ready`` low, so that stream-out requests
                  queue; a burst cut short by a marker that the disabled carrier refuses, then
                  three bursts back to back to show that its slot is free again
bist              ``fresh`` first, then the BIST through the TAP with its length; the result must
                  hold while test mode is set, and after ``bist_en`` falls
bist_fault (two)  stuck bits planted in SRAM models; the failing macro and address must be the
                  first in time, the lowest number winning a tie. The second then runs
                  ``bist_reset_read``: five MBIST_STATUS reads, each after a new BIST run, with
                  ``rst_core_n`` asserted 1 to 4 TCK rises before the capture and released 3 to
                  20 core cycles later; each must read the failing result before the reset (a
                  capture in the three rises after the assertion) or 0, and 0 at the next read
access            TAP register lengths, pauses, Test-Logic-Reset, a Capture left through Exit1;
                  register reset values, strobes, unmapped addresses, a write and a read in one
                  cycle, a queue overflow, ``DESC0`` and ``DESC1`` read as 0; the three test-mode
                  comparisons below; a descriptor with a wrong number; the ``gmsk`` and ``forced``
                  cases
================= ===============================================================================

Window lock runs (release 1.2)
------------------------------

Release 1.2 keeps a copy of each carrier's window in its front end and refuses a ``WINn`` write
while ``CTRL`` bit n is set (*izar-dem specification*, Window lock, release 1.2). The testbench
tests this with six runs:

==================== ==========================================================================
Run                  Content
==================== ==========================================================================
win_lock             every line of the ``WINn`` write table (*izar-dem interface*, Registers)
                     on both carriers, with ``CTRL`` at each of its four values and strobes
                     ``1111``, ``1110``, ``0111``, ``0001`` and ``0000``; each response, both
                     windows and ``CTRL`` are read back, and an unmapped write must stay SLVERR.
                     Then a ``CTRL`` write and a ``WINn`` write posted back to back in both
                     orders, and a ``WIN1`` write in the first cycle after ``rst_axi_n``
win_enable_pulse     ``CTRL`` bit n set, cleared and ``WINn`` written, posted back to back; a
                     marker at every ``clk_fe`` rise from the ``CTRL`` set to past the ``WINn``
                     write (nine rises), with the clear landing about 19 ns, 9.6 ns and 3 ns
                     before a ``clk_fe`` rise
win_disable          ``CTRL`` bit n cleared and ``WINn`` written at once; a marker at every rise
                     from the clear to past the write (seven rises), the clear placed as above
win_reset_axi        ``rst_axi_n`` for three ``clk_axi`` cycles with both carriers enabled,
                     asserted about 19 ns or 9.6 ns before a ``clk_fe`` rise; a marker at each
                     of the ten rises from the assertion, and both windows written again in the
                     first cycle after the release
win_reset_fe         ``rst_fe_n`` for four ``clk_fe`` periods with both carriers enabled and a
                     ``WINn`` write during the reset, which must be answered SLVERR; a marker
                     at each rise from one before the assertion to 14 after it, and one 75
                     after
win_reset_core       the same with ``rst_core_n``
==================== ==========================================================================

Each trial of the five marker runs enables the carrier with 148 in ``WIN0`` or 170 in ``WIN1``,
places one first-sample marker on a chosen ``clk_fe`` rise and tries to change the window to
the other value. The two enable runs try each carrier alone, the reset runs both together. The
bench records when each ``CTRL`` write lands and works out from that whether the synchronized
enable at the marker's rise must be high, must be low, or may be either, since it follows
``CTRL`` as sampled two or three rises before. Around ``rst_fe_n`` and ``rst_core_n`` a marker
may also be lost to the reset. Every burst that is taken must have the length that ``WINn`` held
when the carrier was enabled.

The bench judges that length at the ports alone:

- A refused marker adds one to the carrier's drop counter at once.
- A burst that ends goes to a lane, whose status register then shows the burst's number.
- After the trial the carrier is disabled and given one more marker. That marker is refused,
  and it also cuts a burst that is still open, so the drop counter then grows by two instead of
  one.

Each marker position is tried with a full and a short burst. A full burst has as many samples
as the expected length, so a longer length shows as a cut burst. A short burst has one sample
fewer, so a burst of the expected length is cut and one with a shorter length shows as ended.
A marker passes only with an outcome that its timing allows. Each run also fails if, on either
carrier, no marker that must be taken came after the write or reset that changed or tried to
change ``WINn``, since the run then missed the case that it is for.

An assertion in ``tb/tb_win_copy_check.sv``, bound into ``fe_wr``, watches each front end's copy
from inside. At every ``clk_fe`` edge it fails if ``win_copy`` differs from its value at the edge
before while ``enable_sync`` was high there, and a front-end reset between the two edges ends the
hold. The bench script builds it in with ``tb/tb_test_mode_check.sv`` (Test mode, below), and the
sign-off's bench leaves it out, since that bench sees the ports alone and a netlist has no
``fe_wr`` module to bind to. It was seen to fail in Verilator on a copy of the patched RTL whose
front end loads the copy at every edge: in ``win_disable`` and ``win_reset_axi`` the copies of
both front ends changed between 148 and 170 while ``enable_sync`` was high, and ``win_reset_axi``
also found a burst that had to take 148 still open after 148 samples.

Each of the six runs, alone, failed on the 1.1 RTL with the release 1.2 bench, and passed on the
patched RTL in Verilator and in the four-state simulator (commit ac0c91f). In the twelve runs of
commit 5664d55 they passed in both simulators too. Run in the same simulation without the fresh
power-up, ``win_reset_axi``, ``win_enable_pulse`` and ``win_disable`` found no burst ended or
refused after the earlier run's state, which is why each starts from one.

Release 1.2 also changed runs that release 1.1 had, in the top bench and the unit tests, and the
tree keeps those changes:

========================================= ==================================================
Change                                    Reason
========================================= ==================================================
``ID`` 0x1A3D0002 and IDCODE 0x2A3DE001   the values of release 1.2, in the top bench and in
                                          the TAP and register unit tests
the register unit test's model answers    the write lock
a ``WINn`` write with its ``CTRL`` bit
set with SLVERR and keeps ``WINn``
``CTRL`` cleared before a case's          these runs wrote ``WINn`` with a carrier enabled,
configuration writes, before each         which release 1.2 refuses
test-mode run writes its window, and
before both windows are set back to 156
after the test-mode status checks
========================================= ==================================================

Unit tests
----------

Eleven benches in ``tests/unit/`` drive one unit each at its own ports (``regs`` in two, ``tap``, ``mbist``,
the March engine, the bank's read-modify-write, the burst buffer's read side, the combiner, the
front-end scheduler, the scheduler queue and the link FIFO). ``make unit`` runs each in the
four-state simulator, and CI runs ``make unit``. ``regs_tb`` and ``tap_tb`` hold release 1.2's
``ID``, IDCODE and write lock. A bench passes only when the simulator exits 0 and the bench's own
closing line reads ``N passed, 0 failed`` with N above 0; ``scripts/unit_tests.sh`` fails a bench
that ends without that line. The eleven took about eight seconds. At commit c717d4c the ECO's
``make eco-unit-bad`` ran release 1.1's ``regs_tb`` and ``tap_tb`` on release 1.2's patched copy,
and both failed, on ``ID`` 0x1A3D0002 and IDCODE 0x2A3DE001 against the values of 1.1.

Five more benches drive the whole block at its ports, for cases that pass through the front end,
the scheduler and the registers together. They share ``tests/unit/block_harness.svh``: the
clocks, an AXI4-Lite master that keeps its valid high from one transfer to the next, the sample
inputs, and a decoder monitor that checks each block's header, its 184 words and ``dec_last``.
Each bench prints ``NAME: PASS`` or ``NAME: FAIL`` before its closing line and ends with
``$error`` when it fails. ``make unit`` runs them with the others, one to three seconds each.

===================== ============================================================================
Bench                 What it asserts
===================== ============================================================================
drops_sched_tb        Seventeen bursts dropped on a disabled carrier before any descriptor, then
                      17 descriptors (num 0 to 15, then 0): ``DROPS0`` reads 17 and ``QLEVEL`` 0
                      after 20,000 core cycles. Then 32 drops and their 32 descriptors, written as
                      the queue makes room, the last 16 at position 3 with IR slot 8 as slot_a
                      and slot_b: the queue empties, slot 8 streams 32 times as zeros and
                      ``BLOCKS`` reads 32. A burst on the enabled carrier must then wait for its
                      own descriptor (no block, no lane status, ``QLEVEL`` 0 for 15,000 cycles),
                      and after it is written streams IR slots 20 and 21 from lane 0 with tag 0
drops_fe_tb           40 markers on consecutive ``clk_fe`` cycles on a disabled carrier count 40
                      in ``DROPS0``, and runs of 200 markers, one every 1, 2, 4, 6 and 8 cycles,
                      200 each (a core reset before each run). On the enabled carrier, 24
                      markers on consecutive cycles, a descriptor for each of their numbers and
                      a radio block of four bursts: the block streams IR slots 30 and 31,
                      ``QLEVEL`` reads 0, ``DROPS0`` 24, and lanes 0 and 1 show tags 10 and 11
reset_axi_desc_tb     Both carriers enabled, four ``DESC0`` writes posted back to back and
                      ``rst_axi_n`` for five AXI cycles, asserted 1 to 10 cycles after the writes,
                      2 ns or 12 ns after the edge (20 trials). ``QLEVEL`` counts every answered
                      write and at most those taken but not answered when the reset was asserted,
                      which the slave may perform until it sees the reset, and every entry is the
                      descriptor written: the dropped burst of its number streams its own two IR
                      slots, with no mismatch. The trials follow one another, so ``DROPS0``,
                      ``BLOCKS`` and the burst numbers must also survive each AXI reset
reset_core_axi_tb     Every event toggle of the core left odd, ``IRQ_STATUS`` cleared and every
                      interrupt enabled, then ``rst_core_n`` 1, 4, 8 or 12 ns before a ``clk_axi``
                      edge while the master holds reads, or writes, back to back. The master sees
                      each ready 9 ns after the port, within the AXI port budget (*Integration
                      notes*, Port budgets). The readies change only at ``clk_axi`` edges and are
                      low from the third edge of the reset, each transfer that the master saw
                      taken is answered, ``irq`` stays low and ``IRQ_STATUS``, ``BLOCKS``,
                      ``DROPS0``, ``DROPS1`` and ``QLEVEL`` read 0 after the reset
reset_edge_tb         ``rst_axi_n`` asserted 0.5, 6, 12 and 18.768 ns (0.1 ns before the next edge)
                      after a ``clk_axi`` edge, 1 to 4 cycles after two ``DESC0`` writes (16
                      trials), and ``rst_fe_n`` and ``rst_core_n`` 0.5, 9 and 19.131 ns after a
                      ``clk_fe`` edge while both carriers write bursts (6 trials). The slave's
                      ``write_go``, ``aw_addr`` and ``w_beat``, from which the descriptor hand-off
                      takes its next state, change only at ``clk_axi`` edges, and the front ends'
                      slot numbers, windows and drop numbers only at ``clk_fe`` edges; each must
                      have changed at least once. ``QLEVEL`` after each AXI reset is at least the
                      writes answered and at most two
===================== ============================================================================

A ready that the core reset clears between two edges shows no lost handshake in a simulation
without delays, because the master then sees it fall at once. The 9 ns view of the readies in
``reset_core_axi_tb`` shows the lost transfer, and the check that the readies change only at edges
shows the fault at any lead. The AXI slave takes the assertions of the core reset and of its own
reset at a ``clk_axi`` edge, so a handshake may still complete at the first edges after
``rst_core_n`` or ``rst_axi_n`` falls. The top-level testbench's check of the ports during either
reset, and ``regs_tb``, therefore accept a ready at the first two of them; the testbench's AXI
master accepts ``s_axi_bvalid`` and ``s_axi_rvalid`` at the first three edges of an AXI reset, and
``irq`` may stay high for three. The window run ``win_reset_axi`` takes ``CTRL`` and ``WINn`` as
changing at the third or the fourth ``clk_axi`` edge after the reset's assertion, where release 1.2's
bench took them at the assertion.

A value that a reset clears between two edges, and that a register of another reset takes,
shows no fault in a simulation without delays either: each register takes the whole old value or
the whole new one. In a layout the nets reach the registers with their own delays, so the taking
register can get a mixture, or a push toggle without its data. ``reset_edge_tb`` therefore checks
the cause, a change between edges, and the reset crossing check (*Reset crossings*) lists every
such path in the RTL. On the RTL of commit e4865bb ``reset_edge_tb`` fails: the hand-off's inputs
change between edges 16 times, once in each AXI trial, and the slot data 6 times, once in each
front-end trial, 0.5 to 19.131 ns after an edge. On the RTL of this release it passes, having seen
80 changes of the hand-off's inputs and 2 of the slot data, all at edges.

A read answer that the core reset tears shows no fault in such a simulation either. The AXI slave
samples a read at the edge that performs it and answers four edges later, 0 for a core register if
it saw the core reset in between, and the TAP captures the BIST failure fields only from a sample
that has aged four ``tck`` edges with the done level high (*izar-dem specification*, What each
reset does alone, Memory BIST). ``read_reset_tb`` drives ``regs`` alone, with the core's registers
held in bench registers that the core reset clears, the bits of 0xA5A5A5A5 4 ns after the others,
so that a ``clk_axi`` edge can find a register half cleared (``DROPS0`` 0x00FF reads 0x00A5 for
4 ns). It reads each of the eight core registers and four of the slave's own (``ID``, ``CTRL``,
``WIN0``, ``IRQ_ENABLE``) with ``rst_core_n`` asserted at 138 offsets, 1 ns apart, from 37 ns
before to 100 ns after the edge that performs the read (1,656 trials). A core register must
answer OKAY with the value before the reset or 0, and 0 when the reset came before the edge after
the sample; each must have been sampled half cleared at least once; the slave's registers must
answer their values throughout. On the RTL of commit 53a7970 it fails: every core register
answers a mixture four times (``DROPS0`` 0x00A5, ``LANE0_STAT`` 0x81A5A5A5), and a read whose
reset came 0.25 ns after the sample answers the old value. On the RTL of this release it passes
with 3,371 checks; each core register answered its value 63 times, 0 75 times, and was sampled
half cleared 4 times. The top-level run ``bist_reset_read`` (*Runs*) fails on the RTL of commit
53a7970 in three of its five trials, each reading 0x00001 (done without the failure fields), and
passes on this release's, with three reads of the result before the reset and two of 0. Run alone
with the fault of a stuck bit at word 50 of macro 11, ``+test=bist_reset_read
+bist_fault=u_lane0*u_mdiff:50:0:1001 +bist_expect=11:50``, it behaves the same with 0x0192F.

On the RTL of commit 75f0a20 the first four benches fail:

===================== ============================================================================
Bench                 Result
===================== ============================================================================
drops_sched_tb        ``QLEVEL`` 1 after the 17 descriptors. ``QLEVEL`` 16 after the 32, no block
                      streamed. The burst on the enabled carrier takes the stale descriptor of
                      number 0 and streams IR slot 8 twice, and ``QLEVEL`` reads 15
drops_fe_tb           ``DROPS0`` 21 after 40 markers, and 41, 65, 113 and 157 after 200 markers one
                      every 1, 2, 4 and 6 cycles (200 at 8). After the 24 markers, ``DROPS0`` 20,
                      ``QLEVEL`` 10 and the radio block never streamed
reset_axi_desc_tb     In the four trials whose reset fell 2 ns after a write was performed and
                      before its response, the last entry holds zeros: no block for it, and a
                      mismatch where it stands behind a written entry
reset_core_axi_tb     In all eight trials the readies fall 1 to 12 ns before an edge. At leads of
                      1, 4 and 8 ns the master's last read or write is never answered (13 of 14)
===================== ============================================================================

Reset crossings
---------------

``make check-reset-crossings`` reads the top's RTL with Yosys (``read_slang``, ``proc``,
``flatten``; the kit's cells and the SRAMs as black boxes) and lists every register and macro
input that takes a value, through logic, from a register that a reset clears which does not
clear it (``scripts/reset_crossings.py``). Each register's resets are the reset ports whose
assertion clears it asynchronously, traced through the reset synchronizers and gates, with the
test bypass's select left out. A clock gate counts as a register with the resets common to all
that it clocks. A synchronizer's first stage is built to take a change at any time and is
sorted out as such. Every other crossing must match an entry with its reason in
``constraints/izar_dem/reset_crossings.toml``, or the check fails; an entry that matches nothing
fails it too. On the RTL of this release it lists 22,091 registers and macro pins and 11,810
crossing bits in 487 groups: 17 synchronizer first stages and 470 listed, in eight entries:

- the AXI slave's sample of a read of the core's counters and lane status, and the TAP's sample
  of the BIST failure fields, each answered or captured only after the core reset has been seen
  not to come for four edges (*izar-dem specification*, What each reset does alone, Memory BIST);
- the front ends' slot and drop data, which no reset clears, written only while the core does not
  read it;
- ``test_mode`` into the macros' test paths (static);
- the contents of the IR banks, the burst buffers and the lanes' path memories, which the
  resets leave undefined or discard.

``make check-reset-crossings-bad`` undoes this release's repair of the AXI slave and the front
ends in a copy of the RTL (``tests/checks/reset_crossings_bad.patch``) and must fail with the
descriptor hand-off and the core's slot window among the unlisted crossings; it does, with 36
unlisted groups. ``make check-reset-crossings-reads-bad`` puts back release 1.4's read path
(``tests/checks/read_answers_bad.patch``): the slave loads ``s_axi_rdata`` from the core's
registers at the edge that performs the read, and the TAP captures the failure fields straight
into its data register. The check must then fail with ``s_axi_rdata`` from each of the four
counter groups and ``u_tap.dr_shift`` from the three failure fields among the unlisted
crossings; it does, with 10 unlisted groups. The lane's RTL is read flat with the top's. The check follows the functional
paths; the scan paths of the test modes are not judged. Each run takes about a minute.

Test mode
---------

In test mode a memory wrapper's capture register takes the value that ``spec.rst`` (Memories)
builds from the macro's pins, so the lanes see samples and read survivors that no reference model
gives. The testbench therefore compares the carriers, whose logic is the same:

- Both carriers get the same two bursts at the same ``clk_fe`` edges, and lanes 2 and 3 must
  report the status of lanes 0 and 1.
- Each carrier in turn runs two 8PSK bursts in test mode from a core reset, with ``clk_fe``
  stopped and started again 2,000 core cycles after the release, so that both runs see the same
  cycles. Their soft values add into IR slots 36 and 37. Test mode then ends, and a burst that is
  dropped because the carrier is disabled passes its position-3 descriptor, which streams both
  slots. The two streams must be equal but for the header's carrier bit.
- The same comparison is made a second time with each carrier's run started from a core reset
  asserted and released while every functional clock is stopped, as a tester pulses it to test
  the flops' asynchronous resets with the synchronizers bypassed. Before it, the carrier's first
  burst is started as above and its clocks stopped 450 core cycles after ``clk_fe`` restarts,
  while the burst's lane fetches samples from the buffer; after the release the clocks start
  with no other reset. A register that the reset misses, or a sample left in a pipeline, then
  shows as a lane that does not finish or a run that differs from the other carrier's.

The second comparison reaches the survivor and metric-difference reads of every lane, since a
wrong bit in a value read during the traceback changes the soft values, and each bank write in
test mode carries the word of the write before it.

The third comparison is there to reset a sample in a lane's first derotation stage, which no
reset with the clocks running finds there. A check in ``tb/tb_test_mode_check.sv`` therefore
reads the four lanes' derotators when the core reset falls in test mode with the clocks stopped,
prints their stages and fails the run if no lane holds a sample in its first stage. At the stop
of 450 core cycles that stage holds a sample in lane 0 for carrier 0 and in lane 2 for carrier 1.
You can move the stop with ``+test_mode_stop_cycles=N`` to see the check fail (table below). The
``access`` run with the check passes at 450 with 2,015 checks in Verilator and in the four-state
simulator (commit 46acbde).

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``bist`` and ``access`` runs set and clear ``test_mode`` through one task,
``set_test_mode``, which follows the sequence of the specification (Clocks, modes and resets):

1. Stop the functional clocks low. ``clk_core`` and ``clk_axi`` stop after a falling edge of
   ``clk_core`` that finds ``clk_axi`` low, and ``clk_fe`` after its own falling edge, so every
   pulse keeps its full width.
2. Load ``TEST_MODE`` through the TAP and pass Update-DR.
3. Start the clocks again two TCK periods (100 ns) after the TCK edge that enters Update-DR.
   ``test_mode`` loads on the edge that leaves it, so the clocks start one TCK period after the
   change at the earliest. Each clock starts with a full low phase, and ``clk_axi`` rises with
   ``clk_core`` as before.

``tb/tb_test_mode_check.sv``, bound into ``izar_dem``, also watches the TAP's ``test_mode``
output. It fails a change of ``test_mode`` while any functional clock is high or has had an edge
in the TCK period before, and any functional clock edge in the TCK period after a change. It also
fails any pulse of a functional clock shorter than 99% of its half period. ``make bench`` and
``make bench-4state`` build it in. The sign-off's bench check builds the testbench from
``design.json``, which leaves this file out, because that check lets a testbench see only the
ports and a netlist has no ``test_mode`` net or derotator register under those names.

These checks were seen to fail in Verilator on a bad sequence, a bad clock and a misplaced stop.
None of the runs below is in ``design.json``.

=============================================== ==========================================================
Run                                             Result
=============================================== ==========================================================
``+test=access +test_mode_clocks_running``      The clock stop is left out. The first change of
                                                ``test_mode`` fails: edges of all three clocks 1.3 to
                                                3.2 ns before it, ``clk_core`` high, and clock edges in
                                                the 50 ns after it.
``+test=access +period_ns=4``                   Every ``clk_core`` pulse of 2 ns fails.
``+test=access +test_mode_stop_cycles=1500``    The core reset of both carriers' runs finds no lane
                                                with a sample in its first derotation stage.
``+test=access +test_mode_stop_cycles=300``     The same failure on both carriers.
=============================================== ==========================================================

Coverage
--------

Coverage counts every run together, with each module's instances counted once.

===== ======================== ======================
Level Lines                    Branches
===== ======================== ======================
top   2,210 of 2,214 (99.8%)   968 of 973 (99.5%)
lane  1,171 of 1,175 (99.7%)   445 of 448 (99.3%)
===== ======================== ======================

These are the figures of release 1.1. Release 1.2's ECO level, over the twelve runs on the
patched RTL, covered 2,234 of 2,238 lines (99.8%) and 979 of 983 branches (99.6%) in the clean
``make signoff`` of 95c94d1 (``runs/make_signoff_5.rst``). The branches that it left are in
``lane_ctl.sv`` (lines 121 and 123), ``comb.sv`` (line 240) and ``sched_carrier.sv`` (line 331).
The figures of release 1.4, whose RTL adds the four repairs, are in ``runs/release_1_4.rst``.

These branches are not reached in release 1.1:

========================================== ===========================================================
Branch                                     Why no run reaches it
========================================== ===========================================================
``lane_ctl.sv``, job window clamp          The top passes ``WIN`` to the lane, and the specification
                                           gives ``WIN`` only from 148 to 170.
``comb.sv``, drain waiting for a grant     A bank request would have to wait 32 cycles for its
                                           grant, and none waits more than 6 (``ordering.rst``).
``sched_carrier.sv``, drop count limit     65,535 drops take far longer than a run.
========================================== ===========================================================

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic at each level. At the
lane level every lane instance carries the mutant, so a comparison between lanes cannot show it
there, while at the top level the mutant sits in one instance.

===== ============ ================
Level All          Control logic
===== ============ ================
top   30 of 30     17 of 20
lane  26 of 30     17 of 20
===== ============ ================

The figures are from the clean ``make signoff`` of c41c2c5 (``runs/release_1_5.rst``), release
1.5. The draw follows the RTL that a level's configuration reads, and the lane's reads the top's
RTL too, so release 1.5's repair drew new mutants at both levels. Release 1.1 caught 30 and 17 at
the top and 26 and 18 at the lane (clean ``make signoff`` of c587764, ``runs/make_signoff_4.rst``),
release 1.2's ECO level 30 and 17 (``runs/make_signoff_5.rst``), and release 1.4's figures are in
``runs/release_1_4.rst``. The top's three control survivors are those of release 1.2:
``comb.sv`` line 193 (``u_comb0.row`` never reset), ``lane_ctl.sv`` line 130 (``released``
inverted) and ``lane_ctl.sv`` line 110 (``phase == IDLE`` stuck at 1 in ``take_job``). The first
draw of release 1.5's RTL also left ``sched_carrier.sv`` line 377 (bit 2 of drop run 1's start
number inverted), because no run left more than one run of drops waiting; the ``drop_runs`` run
catches it (*Runs*). The lane's control survivors are ``trellis.sv`` line 824 and ``softout.sv``
line 236, which the table below explains, and ``march_engine.sv`` line 115, new in this draw.

Before the third test-mode comparison the lane missed its bar of 26 of 30 by one
mutant: ``derot.sv`` with ``stage1_valid`` not reset survived, because every reset with the
clocks running loads it from a register that is itself held in reset. A reset pulsed in test
mode with the clocks stopped, which the specification allows, leaves it set in the mutant, and
the lane then counts one more response than it requested and never finishes (Test mode,
above). The sign-off command's own equivalence proof does not settle survivor 32
below, which ``make formal-mutant32`` proves equivalent.

Two lane-level survivors change the soft values in test mode, but no run checks them:
``sram_surv.sv`` with bit 8 of the test-mode value stuck at 1, and ``sram_mdiff.sv`` with
``din[54]`` inverted in that value. A check would need the values of the macro pins in each
capture cycle, which the specification leaves to the RTL, and the carrier comparison cannot see a
change that all four lanes share. The same kind of mutant in one lane (``sram_surv.sv`` with
``bist_addr[5]`` inverted, drawn at the top level) fails the ``access`` run.

The other survivors change nothing that the ports can show in any use that the specification
allows, so no test is written for them:

================================================ =====================================================
Mutant                                           Why the ports cannot show it
================================================ =====================================================
``lane_ctl.sv``: a held job is taken while       The scheduler offers a job only once the combiner
the lane is busy                                 has taken the descriptor of the step before, so the
                                                 combiner has already taken the last soft value of
                                                 the lane's previous job. The lane is then idle, and
                                                 no job waits in its holding register while it is
                                                 busy (specification, Lane links).
``lane_ctl.sv``: ``released`` inverted           The flag then toggles while it holds, so the lane
                                                 returns to idle at most one cycle late. Its next job
                                                 comes several cycles after that, as above.
``comb.sv``: ``row`` not reset                   ``row`` is set to 0 on the way into every clear.
``march_engine.sv``: ``run_end`` ignored in the  The engine keeps its read enable after its last
read enable at the end of a run                  read and compares the held read data while
                                                 ``bist_en`` stays set. In test mode the wrapper
                                                 returns a value built from its pins, so the
                                                 compares fail and the core's failure fields change
                                                 after done (seen in a scratch run of ``bist`` with
                                                 the mutant: ``result_fail`` rose in test mode).
                                                 But the TAP shows the fields that it sampled when
                                                 it first saw done, and the result holds until the
                                                 next rise of ``bist_en`` (*Memory BIST access
                                                 sequence*, Status register), which clears them, so
                                                 no port shows the change. Release 1.4's TAP took
                                                 the fields at each capture, and the ``bist`` run's
                                                 read after test mode would have shown it.
``trellis.sv``: ``mem_write`` ignores            The extra write after ``job_abort`` goes to a step
``job_abort`` and the start                      word that the next job writes again before its
                                                 traceback reads it. A start never meets a step
                                                 capture, because the trellis starts only after the
                                                 channel estimate of a new job.
``trellis.sv``: one sample FIFO entry clocked on The entry loads the same value half a cycle early.
the falling edge                                 No entry is read in the cycle that writes it,
                                                 because a read needs an entry written before.
``trellis.sv``: bit 6 of unit 2's branch number  Branch ``8p + x`` runs from old state ``p`` to new
stuck at 0 where it selects new state 0          state ``x``. With three units a step issues the
                                                 branches 0 to 65 three at a time, and bit 6 drops
                                                 the unused 64 and 65. Unit 2 carries the branches
                                                 2, 5 .. 65, so its bit 6 is set only at 65, which
                                                 selects state 1. The term for state 0 is 0 with and
                                                 without the mutant. At 4 to 8 units, unit 2 would
                                                 need branch 64 in a cycle that starts at 62, which
                                                 is a multiple of none of them.
                                                 ``make formal-mutant32`` proves this by induction
                                                 on the trellis with every input free after reset,
                                                 at 3 units and at 4 to 8 (21 s). The same proof on
                                                 unit 1's term, which reaches branch 64, fails at
                                                 the 43rd clock edge (``make formal-mutant32-bad``,
                                                 55 s).
``softout.sv``: a pending result write cleared   Writes come first, so a pending write is granted in
in every cycle                                   the cycle after it is set. It waits only when
                                                 ``job_abort`` meets a returning right-half read.
                                                 The traceback is then idle, and the next job's start
                                                 clears the write before the traceback runs again.
================================================ =====================================================

Four-state capture run
----------------------

The scan rules require that no unknown reaches a scan cell. ``make check-capture-lane`` and
``make check-capture-top`` show this on the final netlist of each level, with the kit's cell
models and the SRAM models in ``tb/models``. The top runs with the lane's netlist at each lane
instance. ``scripts/scan_capture.py`` writes a bench that sets test mode (at the top through the
TAP), loads every chain with random bits, drops ``scan_en`` for one capture edge of every
functional clock, and unloads every chain. Each unloaded bit that is ``x`` or ``z`` is mapped
back to its cell, and the run fails on any of them. Eight patterns run in one simulation.

Between the load and the capture edge the bench writes ``x`` into every word of every SRAM
model and into its read registers, through hierarchical references to the model's arrays. The
models have no option of their own for this. The macros' contents are therefore unknown at
capture, as they are on a tester. Resets are held inactive and the TAP stays in Run-Test/Idle.
Every other input is given a random known value for each pattern.

The run also fails in these cases:

- A flop is unknown after the load.
- A macro does not read back as unknown after the fill.
- A chain has no cell that changed in the capture.
- A chain misses part of the marker, a random tail shifted in behind the unload, which must come
  out after exactly the chain's length.

On the sign-off netlists of commit c587764 (``runs/make_signoff_4.rst``) both levels of
release 1.1 pass, with the same figures as on those of b721610 (release 1.0).
The ECO's ``make check-capture-eco`` ran the same check on release 1.2. Its row comes from the
ECO level's flow netlist of commit 5198894 (``build/izar_dem_eco1/final.v``), not from sign-off's.
On the sign-off netlist of the clean ``make signoff`` of 95c94d1 it passed too, with no unknown
unloaded in 8 patterns (``runs/make_signoff_5.rst``). Release 1.4's rows are in
``runs/release_1_4.rst``.

=========== ======= ============== ======================= ===============
Level       Chains  Cells a chain  Cells unloaded, total   Unknown
=========== ======= ============== ======================= ===============
lane        4       922            3,688 x 8 patterns      0
top, 1.1    8       2,652 to 2,653 21,222 x 8 patterns     0
top, 1.2    8       2,654 to 2,655 21,238 x 8 patterns     0
=========== ======= ============== ======================= ===============

``make check-capture-bad`` shows that the run can fail. ``tests/capture/break_wrapper.py``
copies a netlist and ties every test-mode input in front of one wrapper's capture registers to
its functional value, so those registers take the macro's output in test mode. The check passes
only if the capture run then fails and names exactly those registers. These are the 32 of
``u_surv`` in the lane and the 64 of ``u_bank5`` at the top, in all eight patterns, on the
netlists of 8029ef7 and of c587764 (``make checks-bad`` after its clean ``make signoff``);
``make signoff`` itself does not run this bad input.
