izar-dem specification
======================

izar-dem demodulates two GSM/EDGE downlink carriers at once. Each carrier's
samples are written into a burst buffer on the front-end clock. Four
identical equalizer lanes, two for each carrier on alternate bursts, estimate
the channel, derotate, run an 8-state reduced-state trellis and emit 6-bit
max-log soft bits. The incremental-redundancy (IR) combiner at the top
de-punctures the soft bits, adds them with saturation into eight interleaved
1024x64 banks and streams combined RLC blocks to the channel decoder.
Production test is part of the design: full scan with clock gating, March
memory BIST on all 18 SRAMs, and an IEEE 1149.1 TAP that sets test mode and
starts and reads the BIST.

The kit is IHP SG13G2. Setup is signed off at the slow corner
(1.08 V, 125 C), hold at the slow and fast corners, and power at the typical
corner. Ports and registers are specified in ``interface.rst``. This document
gives the data formats, the algorithms that the reference model in
``model/`` implements bit for bit, the floorplan and the clocking.

The document describes release 1.5. Release 1.1 (commit c587764) is the
first signed-off release. Release 1.2 (commit 2f3ed46) adds a lock on each
carrier's burst length, made as an ECO on release 1.1's routed top
(*Window lock, release 1.2*). Release 1.3 (commit e2a42e4) added spare cells
to release 1.2's routed lane and top (*Floorplan*, Spare cells), and was
never signed off nor released. Release 1.4's RTL in ``rtl/`` is release 1.2's
function with four repairs: waiting drops are kept in marker order,
descriptor data survives ``rst_axi_n``, the AXI slave sees the core reset
at ``clk_axi`` edges, and it sees its own reset at those edges too, while the
front ends' slot and drop data is held through every reset. Release 1.4 (commit aa0efad)
lays out the top anew from that RTL. Release 1.5's RTL adds one repair: the AXI slave's
answers to reads of the core's registers, and the TAP's MBIST_STATUS, give the value before a
core reset or the reset value, never a mixture (*What each reset does alone*, *Memory BIST*).
``make`` builds the lane, whose layout is that of releases 1.1 to 1.4, and lays out the top
anew from that RTL. Releases 1.4 and 1.5 hold no spare cells. Where the releases differ, the
text names the release that it describes.

Levels
------

============== =========== ================================ =======================
Level          Module      Placed                           Sign-off configuration
============== =========== ================================ =======================
top            izar_dem    once, L-shaped                   signoff/izar_dem.toml
lane partition eq_lane     four times (u_lane0 to u_lane3)  signoff/eq_lane.toml
============== =========== ================================ =======================

``make signoff`` builds and signs off these two levels. Release 1.2's ECO
level (``izar_dem_eco1``) and release 1.3's spare levels (``eq_lane_eco1``
and ``izar_dem_eco2``) have their own sign-off configurations, and are built
at their commits, 2f3ed46 and e2a42e4 (*Implementation flow*, Release 1.2 ECO
and Release 1.3 spares).

Lanes 0 and 1 serve carrier 0 and sit in the north arm. Lanes 2 and 3 serve
carrier 1 and sit in the east arm.

Memories
--------

================== ================================== ===== ========================================
Instance           Macro                              Count Use
================== ================================== ===== ========================================
u_buf0, u_buf1     RM_IHPSG13_2P_512x32_c2_bm_bist    2     burst buffer, three slots of 170 samples
u_lane*/u_surv     RM_IHPSG13_1P_256x32_c2_bm_bist    4     survivor decisions and traceback results
u_lane*/u_mdiff    RM_IHPSG13_1P_256x64_c2_bm_bist    4     metric differences, 8 states x 8 bits
u_bank0..u_bank7   RM_IHPSG13_1P_1024x64_c2_bm_bist   8     IR store, ten 6-bit values a word
================== ================================== ===== ========================================

Every macro sits behind a wrapper. The wrapper ties ``*_DLY`` to 1, connects
the BIST port to its engine and registers ``DOUT`` at the macro pins. In test
mode a static mux in front of that capture register replaces ``DOUT`` with a
value built from the macro's inputs, so that no unknown reaches a scan cell.

The slow-corner clock-to-output of the 1024x64 is 7.35 ns. Against
9.434 ns less 3% uncertainty and a 5% late derate, about 1.4 ns is left for
wire, skew and setup, so the bank's capture register sits at its pins and
nothing else shares that cycle. The 2P 512x32 (6.62 ns) leaves 2.2 ns and
the 256-word macros (5.2 ns) leave 3.7 ns. BIST compares are made one cycle
after the capture.

In test mode each wrapper's capture register takes the value below, built
from the signals that drive the macro's pins (functional port A inputs, BIST
inputs and, for the buffer, the port B read address). The signals are those
present in the capture cycle, one cycle after the read, so a value names the
next access's address rather than the one read. The BIST inputs are whatever
the engines drive then, which this document does not fix.

============ ====================================================================
Wrapper      Test-mode read value
============ ====================================================================
u_surv       ``din ^ bist_din ^ {4{addr ^ bist_addr}}``
u_mdiff      ``din ^ bist_din ^ {8{addr ^ bist_addr}}``
u_buf0, 1    ``bist_din ^ {bist_addr, 14'd0, read_addr}``
u_bank0..7   ``{men, wen, ren, 1'b0, din} ^ {4'd0, {6{addr}}}``
============ ====================================================================

Clocks, modes and resets
------------------------

============ ====================== ================ ==========================================
Clock        func, bist, tap        shift, capture   Relation
============ ====================== ================ ==========================================
clk_core     9.434 ns (106 MHz)     40 ns            reference
clk_axi      18.868 ns (53 MHz)     40 ns            synchronous half of clk_core, rising edges
                                                     aligned at the block pins
clk_fe       19.231 ns (52 MHz)     40 ns            asynchronous
tck          50 ns (20 MHz)         50 ns            asynchronous
============ ====================== ================ ==========================================

Setup uncertainty is 3% of each clock's period and hold uncertainty 50 ps.
In shift and capture the tester drives one 25 MHz clock into ``clk_core``,
``clk_axi`` and ``clk_fe``. There is no clock mux in the block.

========= =========================================== ==============================
Mode      Case analysis                               Purpose
========= =========================================== ==============================
func      test_mode = 0, scan_en = 0, bist_en = 0     normal operation
shift     test_mode = 1, scan_en = 1                  scan load and unload at 25 MHz
capture   test_mode = 1, scan_en = 0                  scan capture at 25 MHz
bist      bist_en = 1, test_mode = 0, scan_en = 0     March test at 106 MHz
tap       test_mode = 0, scan_en = 0                  TAP at 20 MHz
========= =========================================== ==============================

At the top, ``test_mode`` and ``bist_en`` are TAP register outputs, so their
case analysis is set on those register pins. The lane has them as ports and
has the modes func, shift, capture and bist. ``test_mode`` is set and cleared
only while the functional clocks are stopped, and the clocks start no sooner
than one TCK period after the Update-DR that changed it. Test mode is never set
while the functional clocks run at speed, so tap mode holds it at 0 as the
functional modes do.

``rst_core_n``, ``rst_axi_n`` and ``rst_fe_n`` are asserted asynchronously
and released through a two-flop synchronizer in their own domain. The lanes
get the synchronized core reset and release it again through a synchronizer
of their own, so that the release reaches each lane's reset tree from a local
register. In test mode each synchronizer is bypassed,
so the port drives the flops directly. ``trst_n`` resets only the TAP.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ================================================================================
Reset       Effect
=========== ================================================================================
rst_core_n  Resets the lanes, the scheduler, both combiners, the bank pipelines, the stream
            output, the BIST engines and the core side of both slot handshakes. The
            front-end side of the handshakes is reset through a synchronized copy, so both
            buffers empty and burst numbers restart at 0. Queued descriptors are flushed.
            Bank contents are kept but undefined: software starts every IR slot again with
            a new-block descriptor. The AXI slave sees the reset at ``clk_axi`` edges: its
            ready outputs fall at the second or third rising edge of ``clk_axi`` after the
            assertion and rise at the fourth after the synchronized release, so a transfer
            is taken whole or not at all. A descriptor write performed in between is
            answered OKAY and not queued, and a core event in the last two ``clk_axi``
            cycles before the assertion may set no interrupt status bit. ``dec_valid``
            stays low while it is asserted. In release 1.2 the front ends' window copies
            are cleared with the rest of ``fe_wr`` and loaded again before a burst is
            accepted.
rst_axi_n   Resets the AXI slave, the configuration and interrupt registers. The slave
            sees the reset at ``clk_axi`` edges, as it sees the core reset: its ready outputs
            fall at the second or third rising edge of ``clk_axi`` after the assertion, its
            registers and its other outputs take their reset values at the next edge, and
            the readys rise at the fourth edge after the synchronized release. Both carriers
            are disabled by the reset, so new bursts are dropped and counted until software
            enables them again. A descriptor write performed up to the edge at which the
            readys fall is queued with the written value, whether or not it was answered, and
            a later one is not performed. A core event before
            the first ``clk_axi`` edge after the synchronized release sets no status bit. Jobs and blocks already accepted complete. In release 1.2
            a marker that a front end accepts before its synchronized enable falls takes
            the window that the front end held before the reset. In release 1.1 that burst
            reads ``WIN`` while the reset changes it.
rst_fe_n    Resets both ``fe_wr`` units. A synchronized copy in the core domain cancels
            every lane job (``job_abort``), discards the soft bits of the cancelled bursts,
            flushes both descriptor queues and restarts burst numbers on both sides.
            ``fe_wr`` accepts samples again only after the core reports both carriers idle,
            and then only from the next first-sample marker. In release 1.2 both window
            copies are cleared and loaded again before a burst is accepted. A stream-out
            already requested is completed.
trst_n      Resets the TAP. ``test_mode`` and ``bist_en`` fall, which stops a running BIST.
=========== ================================================================================

No port accepts a transfer while the logic behind it is in reset. The AXI
slave takes both its own reset and the core reset, which does not reset it, at
``clk_axi`` edges, so neither reset's assertion reaches the descriptor data
and push toggles that the slave hands to the core between two edges. A read of
``DROPS0``, ``DROPS1``, ``BLOCKS``, ``QLEVEL`` or a ``LANEn_STAT`` register
answers the value before the reset or the reset value, 0, never a mixture: the
slave samples a read at the ``clk_axi`` edge that performs it and answers at
the fourth edge after that, and it answers 0 for these registers if it saw
the core reset at any of those five edges, which it does for every reset
asserted before the edge after the sample. Samples
that arrive while the ``clk_fe`` or ``clk_core`` logic is in reset, or before
``fe_wr`` is re-armed, are discarded. They take no burst number and are not
counted. A burst cut short by a reset is not handed to a lane and is not
counted as a drop.

After ``rst_fe_n`` or ``rst_core_n`` ends, ``fe_wr`` is re-armed by the eighth
rising edge of ``clk_fe`` at the latest, the first edge after the release
counting as the first. A marker that the sample port holds at that edge or
later is taken, that is accepted, or refused and counted (*Sample input and
burst framing*). The bound adds up the stages on the way at the rated clocks,
with each crossing's wire at its constrained limit and the worst phase at each
synchronizer:

- The release reaches the slot reset synchronizers within one ``clk_core``
  period (9.434 ns, the limit on the reset ports' wire), and the first stage
  in the core domain takes it within one more period.
- Five more ``clk_core`` edges follow: the second stage, the two stages of
  the flush synchronizer in ``sched`` (``u_slot_sync``), ``carrier_idle`` and
  ``core_idle``. ``core_idle`` rises at most 7 x 9.434 = 66.04 ns after the
  release.
- ``core_idle`` reaches the idle synchronizer in ``fe_wr`` within one
  ``clk_fe`` period (19.231 ns, the limit on the wire from ``clk_core`` to
  ``clk_fe``), and its first stage takes it within one more period. Its
  second stage and ``armed`` take two more edges, 4 x 19.231 = 76.92 ns in
  all.

``armed`` is therefore set at most 142.96 ns (7.43 ``clk_fe`` periods) after
the release, at the eighth edge at the latest. The front end's own reset
synchronizer releases ``fe_wr`` within 47.90 ns, and its enable, BIST and
busy synchronizers settle before ``armed`` is set. With no wire delay the same
count gives 114.30 ns and the sixth edge.

Sample input and burst framing
------------------------------

Each carrier's stream carries 24-bit samples (I in [23:12], Q in [11:0],
two's complement) with ``fe*_valid`` and a first-sample marker
``fe*_first``. A burst is the sample marked first and the ``win - 1`` valid
samples that follow it, where ``win`` is the carrier's window (148 to 170),
set in its ``WIN`` register. In release 1.2 ``fe_wr`` takes the window from
its own copy of ``WIN``, which it loads only while the carrier is disabled
(*Window lock, release 1.2*). In release 1.1 it reads ``WIN`` at the marker,
so you must change ``WIN`` only while the carrier is disabled. Valid samples
after the burst's last and before the next marker are ignored. A marker that
arrives before ``win`` samples are written cuts the burst short: that burst is
dropped and counted, and a new burst starts at the marker. After any reset
``fe_wr`` discards samples until a marker arrives. This realigns framing at
the next burst whatever happened before.

``fe_wr`` writes a burst into the next free slot (slot ``s`` holds word
addresses ``170 s`` to ``170 s + 169``). When the last sample is written it
sends the slot's full event, with the burst's 4-bit number, to the core. A
burst that finds no free slot at its marker, whose carrier is disabled, or
that an early marker cuts short, is dropped: its number still advances, the
drop is sent to the core with its number, the carrier's drop counter counts it
and the drop interrupt is raised. A front end sends its drops to the core one
at a time in marker order, and the scheduler keeps each until its descriptor
arrives. Up to 65,535 drops of a carrier wait in the scheduler, and further
drops wait in the front end, which holds up to 65,535. While 65,534 wait
there, a first-sample marker on that carrier is ignored with its sample: it
starts or cuts no burst, takes no number and is not counted.

Slot handshake
~~~~~~~~~~~~~~

Each slot has a four-phase handshake between ``clk_fe`` and ``clk_core``
made of levels, each through a two-flop synchronizer: ``fe_wr`` raises
``full[s]`` when the slot is written and the core has acknowledged every drop
of an earlier burst, the core raises ``busy[s]`` when it
has taken the slot, ``fe_wr`` then lowers ``full[s]``, and the core lowers
``busy[s]`` when the slot's lane has released it. ``fe_wr`` writes into slot
``s`` only while both ``full[s]`` and the synchronized ``busy[s]`` are low.
The burst number and drop events travel as data held stable while their
level is up. A reset of either domain clears both sides, because each side
also takes the other side's reset through a synchronizer. The held data
itself, each slot's burst number and window and the drop's number, has no
reset: a reset clears the levels at once and leaves the data that the core
may be taking at that moment as it is. ``fe_wr`` writes a slot's data only
when it accepts a burst into the free slot, and the drop's number only when it
raises the drop level, both while the core does not read them.

Descriptors and scheduling
--------------------------

Software writes one 32-bit descriptor for each burst, in reception order,
into the carrier's descriptor queue (16 entries, in the core domain).

======== ====== ===============================================================
Bits     Field  Meaning
======== ====== ===============================================================
2:0      tsc    training sequence code 0 to 7
4:3      mod    0 detect, 1 force GMSK, 2 force 8PSK, 3 detect
8:5      mcs    modulation and coding scheme, passed to the decoder in the header
10:9     ps     puncturing scheme 1 to 3 (0 is taken as 1)
16:11    slot_a IR slot of the first RLC block, 0 to 43
22:17    slot_b IR slot of the second RLC block, 0 to 43
23       newblk the burst starts a new radio block: clear both IR slots first
25:24    pos    position of the burst in its radio block, 0 to 3
29:26    num    burst number, equal to fe_wr's count modulo 16
31:30    -      written as 0, read as 0
======== ====== ===============================================================

The scheduler (``sched``) pairs each full slot (burst number ``b``) with the
head descriptor of its carrier. If the head's ``num`` equals ``b`` the burst
goes to the carrier's next lane in turn (lanes 0, 1 for carrier 0 and 2, 3 for
carrier 1, alternating). If it differs, the mismatch interrupt is raised and
the head descriptor is passed to the combiner marked empty, and the next head
is tried. If the queue is empty the slot waits for a descriptor. A drop event
with number ``b`` passes the head descriptor with ``num = b`` to the combiner
marked empty (waiting for it in the same way), so pairing never slips. The
scheduler takes bursts and drops in marker order, so this holds however many
wait, also when two of them carry the same number. After
``rst_core_n`` or ``rst_fe_n`` each carrier's first burst goes to its even lane
(0 or 2), and a dropped burst takes no turn. A slot is freed when its lane
releases it (``smp_release``) or its job is aborted.

The combiner of a carrier takes descriptors and bursts strictly in reception
order. ``slot_a`` may equal ``slot_b``: both RLC blocks then add into that
slot, which is cleared twice and streamed twice. A descriptor marked empty
still clears its slots if ``newblk`` is set and, at position 3, starts the
stream-out, but adds nothing.

Lane
----

The lane takes one job at a time. It reads the burst's samples from its
carrier's buffer, estimates six complex taps with a timing search, decides
the modulation, derotates, equalizes the right half forward and the left half
backward from the midamble, and emits soft bits in symbol order.

Burst layout
~~~~~~~~~~~~

Symbols ``k = 0`` to ``147`` of a normal burst: tail 0 to 2, data 3 to 60,
training 61 to 86, data 87 to 144, tail 145 to 147. Symbol ``k`` is received
in sample ``tau + k`` of the slot, where ``tau`` is the timing offset found by
the search. The search covers ``tau = 0`` to ``T - 1`` with ``T = win - 147``.

Training sequences
~~~~~~~~~~~~~~~~~~

The eight normal-burst training sequence codes of 3GPP TS 45.002 (Multiplexing
and multiple access on the radio path), subclause 5.2.3, written as 26 bits
with bit 0 first in the most significant position:

=== ==========
TSC Bits (hex)
=== ==========
0   0970897
1   0B778B7
2   10EE90E
3   11ED11E
4   06B906B
5   13AC13A
6   29F629F
7   3BC4BBC
=== ==========

Training bit ``b_k`` (k = 0 to 25) gives the symbol ``t_k = +1`` for 0 and
``-1`` for 1, for both modulations. In the trellis, +1 is 8PSK point 0 and -1
is point 4.

Derotation
~~~~~~~~~~

Sample ``n`` of the slot (``r = rI + j rQ``) is derotated by the angle
``-2 pi m / 16`` with ``m = (4 n) mod 16`` for GMSK and ``m = (3 n) mod 16``
for 8PSK. With ``C_m = round(1024 cos(2 pi m / 16))`` and
``S_m = round(1024 sin(2 pi m / 16))``::

    yI = sat12((rI * C_m + rQ * S_m + 512) >>> 10)
    yQ = sat12((rQ * C_m - rI * S_m + 512) >>> 10)

``>>>`` is an arithmetic shift and ``sat12`` clamps to -2048 .. 2047.

Channel estimate and timing search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each modulation the correlation over the 16 central training symbols is::

    g(u) = sum over k = 5..20 of y(61 + u + k) * t_k,      u = 0 .. T + 4
    h(u) = g(u) >>> 4              (each component)
    e(u) = hI(u)^2 + hQ(u)^2
    E(tau) = e(tau) + e(tau+1) + ... + e(tau+5)

``tau*`` is the first ``tau`` with the largest ``E``, and the taps are
``h_i = h(tau* + i)`` for ``i = 0..5``. The modulation is 8PSK if the job
forces it, GMSK if the job forces it, and otherwise 8PSK when the largest
8PSK ``E`` is strictly greater than the largest GMSK ``E``. The lane then uses
that modulation's ``tau*``, taps and derotation.

``E`` is kept in 24 bits and ``stat_energy`` is ``E(tau*) >> 8`` with no limit.
Of 12-bit samples, one window of six taps reads 21, and since
``|g >>> 4| <= (|g| + 15) / 16``, ``E`` is at most twice the largest value of a
convex function of those samples, which a corner of the sample range gives.
Over all 2^21 corners the bound is at most 0.869 of 2^24 (training sequence 1
or 3), so ``E`` fits in 24 bits and a limit on ``stat_energy`` could never act
(``tests/model/test_energy_bound.py``, which also shows the bound passing 2^24
with 13-bit samples). An earlier RTL carried 26-bit sums and a limit at 65535,
which no input could reach, and was narrowed for that reason.

Trellis
~~~~~~~

The 8PSK point ``l`` (0 to 7) is ``exp(j 2 pi l / 8)``. ``ROT(h, l)`` is the tap
``h`` times point ``l``: for even ``l`` an exact rotation by ``l/2`` quarter
turns; for odd ``l`` a rotation by ``(l-1)/2`` quarter turns to ``(a, b)`` and
then ``((a - b) * 181 + 128) >>> 8``, ``((a + b) * 181 + 128) >>> 8``.

The state is the previous symbol. Each state ``p`` keeps its survivor's four
earlier symbols. In the right half, step ``k`` (87 to 147) uses sample
``y(tau* + k)`` and the taps ``h_0 .. h_5``. In the left half, step ``k``
(60 down to 0) uses sample ``y(tau* + k + 5)`` and the taps in reverse order,
``h_5 .. h_0``. With ``c_i`` the taps of the half, the prediction for the
branch from state ``p`` to symbol ``x`` is::

    pred(p, x) = ROT(c_0, x) + ROT(c_1, p) + sum over i = 2..5 of ROT(c_i, s_(i-1)(p))
    BM(p, x)   = |yI - predI| + |yQ - predQ|

where ``s_1(p)`` .. ``s_4(p)`` are the survivor's symbols one to four steps
before ``p``. The new metric of state ``x`` is the least
``PM(p) + BM(p, x)`` over ``p``, the lowest ``p`` winning a tie; that ``p`` is
the decision. The metric difference of ``x`` is the second least sum minus the
least, shifted right by 3 and limited to 255. After each step the least new
metric is subtracted from all, and metrics saturate at 2^20 - 1.

In GMSK only the points 0 and 4 are symbols: other new states get the metric
2^20 - 1 and are never a best predecessor. Sums are compared before
saturation.

The left half sees each new symbol only through the last tap ``h_5``, because
the backward recursion has no prefilter. Its decisions are therefore reliable
only where the channel's late taps carry energy. On a channel whose energy is
in the first taps the left half's soft values are small and often wrong, while
the right half is unaffected. This is a known limit of the design.

The right half starts in state ``x_86 = t_25`` with metric 0 (others
2^20 - 1) and survivor ``t_21 .. t_24``. The left half starts in state
``x_61 = t_0`` with survivor ``t_1 .. t_4``. At the end of each half the
state with the least metric (lowest index on a tie) is traced back.

Soft bits
~~~~~~~~~

The reliability of symbol ``k`` is the metric difference stored at the next
step of its half (``k + 1`` in the right half, ``k - 1`` in the left half) for
the traced-back state there. The soft magnitude is
``min(D >>> 2, 31)``. 8PSK symbol ``l`` carries three bits by the Gray map of
3GPP TS 45.004 (Modulation), subclause on 8PSK symbol mapping:

== ===== == =====
l  bits  l  bits
== ===== == =====
0  111   4  001
1  011   5  101
2  010   6  100
3  000   7  110
== ===== == =====

A GMSK symbol carries one bit: 0 for point 0 and 1 for point 4. A bit of 0
gives ``+magnitude`` and a bit of 1 gives ``-magnitude``, so soft values lie in
-31 .. 31. The lane emits the data symbols 3 to 60 and then 87 to 144, bits of
a symbol in the order listed, so a burst gives 348 values in 8PSK and 116 in
GMSK. ``soft_last`` marks the burst's last value and ``soft_mod`` is 1 for
8PSK throughout the burst.

Lane memories
~~~~~~~~~~~~~

The two halves step in turn (right step 0, left step 0, right step 1 and so
on), each step ``ceil(64 / N)`` cycles, and each step writes one word to each
memory. After the last step the soft output traces back both halves, keeps
the right half's results in the survivor memory's upper addresses, and emits
the left half's values as they are traced.

======== =========== ===================================================================
Memory   Address     Content
======== =========== ===================================================================
u_surv   s (0..60)   right step s (k = 87 + s): bits 3x+2..3x hold the decision of state x
u_surv   64 + s      left step s (k = 60 - s), same layout
u_surv   128 + w     right results for symbols 87 + 4w .. 90 + 4w, a byte each holding the
                     traced symbol (bits 7:5) and soft magnitude (bits 4:0)
u_mdiff  s, 64 + s   byte x holds the metric difference of state x at that step
======== =========== ===================================================================

Path metrics are kept modulo 2^18 without normalization. The sums of one step
lie within 77,696 of each other, so every decision, difference and best state
equals the normalized and saturated result above. The first step of each half
stores a difference of 255 for every state.

Throughput
~~~~~~~~~~

``BMU_COUNT`` (N, set to 3, accepted 2 to 8) branch-metric units each
compute one branch metric a cycle. A burst takes at most
``1100 + 10000 / N`` cycles from job acceptance to the last soft bit. The
testbench prints ``FIGURE burst_cycles`` (the worst burst) and
``FIGURE bmu_units``.

The first synthesis of the lane at the slow corner, before scan and with the
two SRAMs and the buffers counted, gave these sizes:

===== ======
N     Cells
===== ======
2     20,696
3     20,668
4     21,484
8     24,489
===== ======

N = 3 brings the lane nearest to the planned 17,000 cells, so ``BMU_COUNT`` is
3 and a burst takes at most 4,433 cycles. The lane stays about 3,700 cells
above the estimate at any N, because the derotator and the channel estimator
are larger than planned. The floorplan is sized from the synthesized area, not
from the estimate.

Combiner
--------

De-puncturing
~~~~~~~~~~~~~

The sizes follow MCS-9 of 3GPP TS 45.003 (Channel coding): a radio block of
four bursts carries two RLC data blocks, each a rate-1/3 mother code of 1,836
values sent in one of three puncturing schemes of 612 values each. The
position rule below is the block's own regular rule, not the standard's
table. GMSK bursts use the same rule at one third of the size.

For a burst with ``S`` values (348 in 8PSK, 116 in GMSK), ``H = S * 42 / 348``
header values and ``D = S - H`` data values, value ``v`` of the burst at
position ``pos``:

- ``v < H`` is a header value and is not combined;
- otherwise ``d = D * pos + (v - H)``, the RLC block is ``d mod 2``
  (0 to ``slot_a``, 1 to ``slot_b``) and ``j = d div 2``;
- the mother position is ``m = 3 j + (ps - 1)``, the word is ``m div 10`` and
  the field is ``m mod 10``.

An IR slot holds 184 words (``10 x 184 = 1,840`` values, the last four
unused). Slot ``q``, word ``w`` has the linear address ``a = 184 q + w``,
lives in bank ``a mod 8`` at bank address ``a div 8``. Field ``f`` of a word
is bits ``6f + 5 .. 6f``; bits 63 to 60 are 0.

Update pipeline
~~~~~~~~~~~~~~~

Each bank has one port, shared by the phases of a free-running parity bit:
reads start only in even cycles, writes happen only in odd cycles. An update
is read at issue (cycle 0), captured at the pins (cycle 1), added and
forwarded (cycle 2) and written (cycle 3). The last written word and its
address are held until the next write. If the word being added to in cycle 2
has the held address, the held data replaces the captured data. Stream-out
reads pass through the same forwarding mux. Because the next read of a bank is
at least two cycles after an issue, this single entry covers every case: an
update or a stream-out read at the next issue includes the first update.

The add is ``sat(old + soft)`` into -31 .. 31 for the one field. A clear
(new block) is an update that writes zero to all fields. Updates from both
combiners, clears and stream-out reads all request the bank's read slots,
and the winner is chosen round robin. Winning a read slot also reserves the
write slot three cycles later, so a clear never collides with an update.
Losers stall and retry.

Order
~~~~~

Bursts of one carrier are combined in reception order. A clear or an update
of a slot that the carrier's pending stream-out names starts only after the
last read of that stream-out has been granted. You must give the two carriers
disjoint IR slots. A slot that both use gives undefined blocks, because each
combiner waits only for its own carrier's stream-out.

After ``job_abort`` the combiner drops its current descriptor and discards
every value that arrives on either lane link for 32 cycles. A lane sends
nothing later than that, so no value of a cancelled burst is combined into the
next one. A front-end reset cancels the stream-out of a combiner that has
finished its position-3 burst but has not made its request yet, because its
previous request still stands. A stream-out already requested is streamed in
full, and so is a block on the port.

Stream-out
~~~~~~~~~~

After the burst at position 3 is combined (or passed empty), the combiner asks
``dec_out`` to stream ``slot_a`` and then ``slot_b``. Each RLC block is one
header beat and 184 word beats; ``dec_last`` is set on the last word beat.

========= =====================================
Bits      Header field
========= =====================================
63:60     0xA, header marker
51:48     mcs of the position-3 descriptor
45:40     IR slot
36        carrier
33:32     ps of the position-3 descriptor (0 sent as 1)
31:0      0
========= =====================================

Header bits not listed are 0.

Word beats carry the bank word (bits 59:0, ten fields). Word reads are issued
one at a time, at most one every two cycles, into a four-entry buffer in front
of the decoder port. A header can follow a block's last word in the next
cycle. After ``dec_ready`` has been low, up to six beats can leave back to
back: the beat held at the port, the four buffered beats and a header that
enters behind them. A decoder that cannot take a beat in every cycle must
pace the port with ``dec_ready``.

Lane links
----------

The job, sample-request, sample-response, soft-bit and status ports are
registered at both ends. A ready on these links is a permit: the sender
launches a beat only in a cycle in which its permit input register is high.
On the sample-request, soft-bit and status links the receiver writes each beat
from its input register into an 8-entry FIFO and loads its permit register
from the fill that the FIFO will have in the next cycle.

The job link has one holding register in the lane instead of a FIFO, and its
permit is that register's emptiness in the next cycle. A lane never has a job
waiting behind another: the scheduler dispatches only while its descriptor
register is free, it dispatches to a carrier's two lanes in turn, and the
combiner takes a descriptor only when idle, that is, after the last soft value
of the burst before. So the job after lane ``A``'s job ``N`` waits until the
combiner has taken lane ``B``'s descriptor ``N + 1``, which follows the last
soft value of job ``N``; by then lane ``A`` is idle. An aborted job empties the
register with everything else. An assertion in the lane fails on a job that
arrives while one waits, and holds in every testbench run. An
earlier RTL gave the job link an 8-entry FIFO whose second entry was never
filled; it was removed for that reason.

On the FIFO links, a beat reaches the FIFO four cycles after the sender launches it (sender
output register, pipeline register, receiver input register, FIFO write),
and the permit reaches the sender two cycles after the permit register
(pipeline register, sender permit input register). Up to 6 beats therefore
arrive after the last cycle in which the permit was loaded high, so the
permit is high only while at least 6 entries are free, and the two further
entries keep it high while the receiver reads every cycle.

Sample responses have no ready: the lane keeps at most 16 sample requests
outstanding and takes every response in the cycle it arrives.

Test
----

Scan flops replace every flop except the TAP's. Each lane has four chains
balanced to within one flop. Top chain ``k`` (0 to 7) enters at
``scan_in[k]``, passes through lane ``k / 2`` by its chains ``2 (k mod 2)``
and ``2 (k mod 2) + 1``, which the top joins pin to pin, then through a lockup
latch into a segment of top flops ordered by placement, and leaves at
``scan_out[k]``. A lockup latch also sits wherever a top segment passes
between the ``clk_core``, ``clk_axi`` and ``clk_fe`` trees. Clock gates take
``scan_en`` on their test enable. No chain ends on a synchronizer's first
stage.

Memory BIST
~~~~~~~~~~~

March C- (10 operations a word) runs on every macro in parallel when
``bist_en`` rises: 10,240 cycles for a bank, 5,120 for a buffer and 2,560 in
a lane. A buffer is written through ``A_BIST_*`` and read through
``B_BIST_*``, both on ``clk_core``. ``fe_wr`` holds port A idle around each
change of ``bist_en``. Results hold until the next rise of ``bist_en``. A
core reset, during a run or after it, resets the engines and the result. If
``bist_en`` is still set when the reset ends, the run starts again. The TAP
samples the failure fields once it sees the done level high, and shows done
only after the level has stayed high for four more ``tck`` edges, so a
Capture-DR of ``MBIST_STATUS`` after ``rst_core_n``'s assertion reads the
result before the reset or all zeros, never a done bit without its fields.

========== ======================================
Macro      Number
========== ======================================
u_bank0..7 0 to 7
u_buf0, 1  8, 9
lane i     10 + 2i (u_surv), 11 + 2i (u_mdiff)
========== ======================================

The result is pass or fail and the first failing macro and word address in
time, the lowest number winning a tie.

Floorplan
---------

The lane is a rectangle. The top is an L, its bounding box less the
northeast quarter, which belongs to the channel decoder. Each arm holds two
lanes side by side (lanes 0 and 1 in the north arm, 2 and 3 in the east arm),
and the corner quarter holds the rest of the top. ``floorplan_top.rst`` places
the top's macros and pins. ``flow/floorplan.py`` (lane) and
``flow/izar_dem/floorplan.py`` (top) derive each outline from the synthesized
netlist at every run and write their sums to ``build/eq_lane/outline.rpt`` and
``build/izar_dem/outline.rpt``. The figures below come from the netlists
synthesized at commit 4a61b20.

Utilization is a level's own standard cells and SRAMs over its core less the
lane outlines, measured after placement and before the clock tree. The target
is 54% in the lane and 52% at the top, and the floorplan check accepts
3 points either way. Scan flops replace the flops after the floorplan, so the
outline counts their area in advance: a scan flop is 3.84 um wider than the
flop it replaces, 14.515 um2 more. Areas are the LEF footprints of the cells
and SRAMs, which run slightly above the Liberty areas that synthesis reports
(354,015 against 353,871 um2 of standard cells in the lane).

Lane outline
~~~~~~~~~~~~

The lane's core width is fixed at 861.12 um and its height follows from the
area. The width was chosen so that two lanes fill an arm of the estimated
1.79 mm quarter: two lane dies of 868.80 um, 19.20 um between them, 15.12 um
at each side of the arm and the top's 3.84 um margins make 1,794.72 um.

================================================================== ============================================
Item                                                               Value
================================================================== ============================================
standard cells, synthesized (21,521 cells)                         354,015 um2
scan flops, 3,839 x 14.515 um2                                     55,724 um2
SRAMs, 256x32 (416.64 x 118.78 um) and 256x64 (784.48 x 118.78 um) 142,669 um2
own area                                                           552,408 um2
core needed, 552,408 / 0.54                                        1,022,978 um2
core height, 1,022,978 / 861.12 = 1,187.96 um, up to whole rows    315 rows of 3.78 um, 1,190.70 um
core                                                               861.12 x 1,190.70 um, 1,025,336 um2
margins                                                            3.84 um (8 sites) in x, 3.78 um (1 row) in y
die                                                                868.80 x 1,198.26 um, 1,041,048 um2
utilization at this core, 552,408 / 1,025,336                      53.9%
utilization after placement                                        55.2%
================================================================== ============================================

Top outline
~~~~~~~~~~~

The lanes count at their die outline, which is all that the top sees of them.

============================================================================== ==============
Item                                                                           Value
============================================================================== ==============
standard cells, synthesized (30,187 cells, 8 lockup latches among them)        530,578 um2
scan flops, 6,469 x 14.515 um2 (every flop but the TAP's 51)                   93,899 um2
SRAMs, 8 x 1024x64 (784.48 x 336.46 um) and 2 x 2P 512x32 (685.49 x 219.77 um) 2,412,869 um2
own area                                                                       3,037,346 um2
core outside the lanes, 3,037,346 / 0.52                                       5,841,050 um2
lane outlines, 4 x 868.80 x 1,198.26 um                                        4,164,193 um2
core needed                                                                    10,005,243 um2
============================================================================== ==============

The core is the die's L inset by the margins on every edge, the two notch
edges included. For a die quarter of side ``q`` the core's bounding box is
therefore ``(2q - 7.68) x (2q - 7.56)`` um and its notch ``q x q``. The
smallest square quarter whose core covers 10,005,243 um2 is 1,831.30 um. The
script searches upward from ``sqrt(10,005,243 / 3) = 1,826.22`` um in 1 um
steps and snaps the result up to the site (0.48 um) in x and to the row
(3.78 um) in y. Its area test deducts a notch of ``(q + 3.84) x (q + 3.78)``,
larger than the real one, so it stops at 1,833.22 um instead of 1,832.22 um.
That costs 0.96 um in x, and it is why ``outline.rpt`` prints a core of
10,014,806 um2 and 51.9%, where the core that is drawn has the figures below.

=============================================== =================================================
Item                                            Value
=============================================== =================================================
die quarter                                     1,833.60 x 1,833.30 um
die bounding box                                3,667.20 x 3,666.60 um
die notch, the northeast quarter                from (1,833.60, 1,833.30) to the far corner
die area, 13,446,156 - 3,361,539                10,084,617 um2
margins                                         3.84 um in x, 3.78 um in y, on every edge
core bounding box                               3,659.52 x 3,659.04 um, from (3.84, 3.78)
core notch                                      1,833.60 x 1,833.30 um, from (1,829.76, 1,829.52)
core area, 13,390,330 - 3,361,539               10,028,791 um2
core less the lane outlines                     5,864,598 um2
utilization at this core, 3,037,346 / 5,864,598 51.8%
utilization after placement                     53.2%
=============================================== =================================================

An arm must also hold two lanes side by side (1,794.72 um of width, as
above) and a lane over its bank strip. Both fit within this quarter, so the
area sets the size. ``floorplan_top.rst`` describes the arm check.

The utilization after placement is measured by ``scripts/check_floorplan.py``
on ``placed.def`` of the same build, and includes the buffers that timing
repair adds during placement.

Against the estimates
~~~~~~~~~~~~~~~~~~~~~

================================= ========================= =================================
Item                              Estimate                  Synthesized
================================= ========================= =================================
lane cells                        17,000                    21,521
lane cell area, scan included     0.43 mm2                  0.410 mm2
lane SRAMs                        0.143 mm2                 0.143 mm2
lane core at 54%                  1.06 mm2 (0.87 x 1.22 mm) 1.025 mm2 (0.861 x 1.191 mm)
top cells                         15,000                    30,187
top cell area, scan included      0.36 mm2                  0.624 mm2
top SRAMs                         2.41 mm2                  2.41 mm2
top core outside the lanes at 52% 5.33 mm2                  5.84 mm2
L core with the lanes             about 9.6 mm2             10.01 mm2 needed, 10.03 mm2 drawn
quarter                           about 1.79 x 1.79 mm      1.834 x 1.833 mm (die)
bounding box                      about 3.58 x 3.58 mm      3.667 x 3.667 mm (die)
cells in all                      about 83,000 placed       116,271 before placement
================================= ========================= =================================

The lane is close to its estimate. It has 27% more cells than the 17,000
estimated, but smaller ones on average, so its cell area with scan is
0.410 mm2 against 0.43 mm2 and its core 1.025 mm2 against 1.06 mm2. It keeps
the estimated width and is 1,190.70 um tall instead of about 1.22 mm.

The top departs far from its estimate. It has twice the estimated cells, and
its cell area with scan is 0.624 mm2 against 0.36 mm2, 73% more. Its
6,520 flops alone take 0.41 mm2 with scan. At 52% the extra 0.26 mm2 needs
0.51 mm2 more core. The four lanes come out 0.08 mm2 smaller than estimated,
so the L needs 10.01 mm2 of core instead of about 9.6 mm2. Each die quarter
grows from about 1.79 mm to 1.834 x 1.833 mm, and the bounding box from about
3.58 mm to 3.667 x 3.667 mm. The lane width, set from the estimated quarter,
now leaves 38.88 um to spare in each arm.

Cell ceilings
~~~~~~~~~~~~~

The sign-off limits give each level a planned cell count, 34,000 for the lane
and 30,000 for the top, and the size check passes a synthesized netlist with at
most 1.5 times that many logic cells (buffers and ties aside). The planned count
is a ceiling on synthesis, not the estimate: it is twice each level's estimate
(17,000 and 15,000), because the same RTL gives counts far apart under
different synthesis settings (flat or hierarchical mapping, the mapping script,
buffer removal, kept registers), and a ceiling at the estimate would judge the
settings rather than the design. The size against the estimates is judged in
the table above, which gives each level's departure and its cause.

Spare cells
~~~~~~~~~~~

Release 1.3 added spare cells to the routed lane and to release 1.2's routed
top, so that a later fix could be made in the metal and via layers alone. Its
levels were built at commit e2a42e4 and never signed off nor released, and
releases 1.4 and 1.5 hold no spare cells, because the plan below was made for release
1.2's layouts. The figures of this section are those of release 1.3's build.
The lane with spares is the level ``eq_lane_eco1``, whose cell keeps the name
``eq_lane``. The top with spares is ``izar_dem_eco2``, release 1.2's top
(``izar_dem_eco1``) with the lanes of ``eq_lane_eco1``. Function, ports, pins,
outline, the place of every released cell, the clock trees, the scan chains
and the constraints stay as in release 1.2. The joins of short supply straps
to the mesh that release 1.3 made with its spares are part of the top grid of
releases 1.4 and 1.5 (*Implementation flow*, Stages).

A spare cluster holds one cell of each kind in the table, and a pool holds
enough for a change of release 1.2's size. That change added 16 scan flops,
16 multiplexers, 13 other gates, two clock-leaf buffers and, in repair, eight
fanout buffers (*Implementation flow*, Release 1.2 ECO). A pool therefore
holds 16 flops, 16 multiplexers, 30 gates in five kinds and 10 buffers.

====================== ==================== ====== ======= ====
Kind                   Cell                 Inputs Cluster Pool
====================== ==================== ====== ======= ====
scan flop with reset   ``sg13g2_sdfrbpq_1`` 5      1       16
2:1 multiplexer        ``sg13g2_mux2_1``    3      1       16
NAND2                  ``sg13g2_nand2_1``   2      1       6
NOR2                   ``sg13g2_nor2_1``    2      1       6
inverter               ``sg13g2_inv_1``     1      1       6
AOI22                  ``sg13g2_a22oi_1``   4      1       6
XOR2                   ``sg13g2_xor2_1``    2      1       6
buffer                 ``sg13g2_buf_8``     1      1       10
tie-high               ``sg13g2_tiehi``            1       2
tie-low                ``sg13g2_tielo``            3       24
all                                                12      98
====================== ==================== ====== ======= ====

The flop is the scan flop with reset that the chains use, so a spare can
replace any released register. The buffer is strong enough to drive a clock
leaf of eight sinks, and the released trees' leaves use ``sg13g2_buf_2`` to
``sg13g2_buf_16``. A tie cell drives at most eight inputs, the kit's fanout
limit. A cluster has one reset input and 19 other inputs, so it needs one
tie-high and three tie-lows. A pool has 16 reset inputs and 188 others, so it
needs 2 tie-highs and 24 tie-lows.

Every spare input is tied. The flop's ``RESET_B`` is tied high, so the reset
is inactive, and its clock and scan enable are tied low, as is every other
input. Outputs are left open, and spare and tie cells are marked don't-touch.
A spare flop with a tied clock is no clock sink, so the clock trees, their
skew and their clock power stay as released. Spare flops are in no chain, so
the chains, the STIL description and the SVF of release 1.2 stay valid. Every
spare and tie cell is named ``spare_*``, which is how the frozen check, the
floorplan check and the layout and flat timing checks tell spares from
released cells.

Spare and tie cells take 2% of a level's released standard cells, fill
excluded. At the top the three pools are counted first, and the grid takes
the rest in clusters of 12, rounded to the nearest cluster. The lane gets
464 / 12 = 38.7, so 39 clusters, and the top gets (865 - 294) / 12 = 47.6, so
48. The counts and the pitch below are those of the plan reports of the first
build of both levels.

=================================== ============== ==============
Item                                Lane           Top
=================================== ============== ==============
released standard cells             23,212         43,256
2% of them                          464            865
pools of 98 cells                   none           3 (294 cells)
grid clusters of 12 cells           39             48
spare and tie cells                 468            870
share of the released cells         2.02%          2.01%
grid pitch                          138 um         169 um
spare and tie cell area             7,005 um2      14,631 um2
utilization of release 1.2          0.545          0.541
utilization with spares             0.551          0.543
=================================== ============== ==============

Utilization with spares is measured by the floorplan check on the final DEF
of each level, and that of release 1.2 in the same way on its final DEFs. Both
levels stay within the check's 3 points of the specified 54% and 52%.

The top's pools sit beside the register block (``u_regs``) and each front end
(``u_fe_wr0``, ``u_fe_wr1``). Each pool is centred on the median place of its
block's registers. A change like release 1.2's falls in these blocks, and
its new flops join the chains that pass them, so every pool flop must lie well
within a 200 um scan hop of its block. The farthest pool flop lies 34.4 um
from the nearest register of its block (``u_fe_wr0``), measured against
release 1.2's final DEF. An even grid over the whole top would leave the
front ends without enough spare flops in reach (*Design review*, Spare cells,
release 1.3).

A sparse grid of clusters covers the rest of each level. A grid point is kept
only if it lies on a row, at least the clearance beyond every macro's halo
(10 um in the lane and 20 um at the top, so that pin access and channels stay
free) and at least half a pitch from a pool. At least 8 registers must lie
within about 30 um of it in x and y, so that points fall in the logic and not
in channels. The pitch is the widest, in whole micrometres, that gives at least
as many points as clusters. Of those points, the ones with the fewest cells
round them are dropped. Each point is labelled with the module that has the
most registers round it.

The flow writes the place of every spare into ``build/LEVEL/spare_map.tsv``,
with its name, cell, pool, target and the distance that legalization moved it.
The tables below sum the maps of the first build of both levels. Grid points
are grouped by their label, and gates are the five gate kinds together, the
same number of each.

================= ====== ===== ===== ===== ======= ==== ===== ==========
Lane place        Points Flops Muxes Gates Buffers Ties Cells Farthest
                                                              moved (um)
================= ====== ===== ===== ===== ======= ==== ===== ==========
grid u_trellis    18     18    18    90    18      72   216   28.2
grid u_chest      10     10    10    50    10      40   120   22.6
grid u_derot      3      3     3     15    3       12   36    14.2
grid u_softout    3      3     3     15    3       12   36    14.5
grid u_lane_ctl   2      2     2     10    2       8    24    22.4
grid u_surv       2      2     2     10    2       8    24    16.5
grid smp_rdata_in 1      1     1     5     1       4    12    8.5
all               39     39    39    195   39      156  468   28.2
================= ====== ===== ===== ===== ======= ==== ===== ==========

================= ====== ===== ===== ===== ======= ==== ===== ==========
Top place         Points Flops Muxes Gates Buffers Ties Cells Farthest
                                                              moved (um)
================= ====== ===== ===== ===== ======= ==== ===== ==========
pool u_regs       1      16    16    30    10      26   98    27.6
pool u_fe_wr0     1      16    16    30    10      26   98    48.5
pool u_fe_wr1     1      16    16    30    10      26   98    40.5
grid u_rmw*       16     16    16    80    16      64   192   19.7
grid u_sched      12     12    12    60    12      48   144   15.2
grid u_mbist      9      9     9     45    9       36   108   11.9
grid u_comb*      5      5     5     25    5       20   60    16.4
grid g_lane       3      3     3     15    3       12   36    5.1
grid u_dec_out    2      2     2     10    2       8    24    17.7
grid u_regs       1      1     1     5     1       4    12    9.0
all               51     96    96    330   78      270  870   48.5
================= ====== ===== ===== ===== ======= ==== ===== ==========

Release 1.3 also mends the top's supply grid where it breaks the kit's current
limits. The specification's IR target holds at 1.25 times the peak workload,
and at that power the DC current in every supply wire and via must stay within
the technology's limits (SG13G2 process specification, Maximum Current
Densities: 1 mA per um of width on Metal1, 0.4 mA a via on Via1 to Via4). In
release 1.2 the VDD strap of the west channel beside the north lanes ended
one row above the core's straps, so a single 0.44 um Metal1 rail at
y 2441.88 um carried the current between the north arm's grid and the rest,
0.506 mA against its 0.44 mA limit. The spare top extends each TopMetal1
strap that ends short of its net's next TopMetal2 wire, where no other metal
or macro is in the way, and joins it there with the grid's own via. Three
straps qualify, the two VDD channel straps beside the north lanes and one VSS
strap west of the east lanes. The rail's current then falls to 0.524 of its
limit in the first sign-off of ``izar_dem_eco2``.

Window lock, release 1.2
------------------------

In release 1.2 a burst's length can no longer change under an enabled
carrier. Each front end (``fe_wr``, one for each carrier, on ``clk_fe``)
keeps its own 8-bit copy of its carrier's window, ``win_copy``, and the
registers refuse a write to ``WINn`` while ``CTRL`` bit n is set.

Front-end copy
~~~~~~~~~~~~~~

``win_copy`` is cleared by the front end's reset. At every ``clk_fe`` edge at
which the carrier's synchronized enable ``enable_sync`` (the output of the
two-flop synchronizer of ``CTRL`` bit n) is low, it is loaded from ``WINn``.
While ``enable_sync`` is high it holds. A burst's first sample is accepted
only while ``enable_sync`` is high, and both the length that ends the burst and
the length stored with its slot (``slot_win``, which the lane gets as
``job_win``) come from the copy. A burst therefore takes the value that
``WINn`` held when the carrier's synchronized enable last rose, and keeps it to
its last sample.

The copy may be loaded while ``WINn`` is being written, because the carrier is
disabled then. Such a load is never used: the copy is read only while
``enable_sync`` is high, that is, after its last load, which the timing below
places on a settled ``WINn``.

Register rule
~~~~~~~~~~~~~

A write to ``WINn`` while ``CTRL`` bit n is set leaves ``WINn`` unchanged and
is answered SLVERR, whatever its strobes. With the bit clear, the write
follows the strobe rule of release 1.1. The interface document (*izar-dem
interface*, Registers) gives the outcome of every combination. Reads of
``WINn`` return the register, not the front end's copy.

The bit is the one held in the registers when the write is taken, and the
registers take one write at a time. A ``WINn`` write right after a write that
clears ``CTRL`` bit n is therefore accepted. The front end keeps its frozen
copy until its synchronized enable falls, two or three ``clk_fe`` edges after
the clear, and then loads the new value. A burst accepted in between takes the
old length in full.

Why the lock
~~~~~~~~~~~~

In release 1.1 the front end read ``WINn`` directly, without a synchronizer,
in the cycle that accepted a burst's first sample, and relied on software to
change ``WINn`` only while the carrier was disabled. Nothing enforced that. A
``WINn`` write that lands as a marker is accepted on an enabled carrier can
give the burst a length made of bits of both values. So can ``rst_axi_n``
alone, which sets ``WINn`` to 156 and clears ``CTRL`` at once while the front
end still sees the carrier enabled for two or three ``clk_fe`` edges. A change
from 170 to 156 can give 138, for example, which is below the range.

Gating ``WINn`` writes on a flag returned from the front end to the AXI side
would not close the hazard. After an enable pulse, or after ``rst_fe_n`` or
``rst_core_n`` alone, the returned flag is stale while the front end's own
enable is already high, and the flag would add a crossing from ``clk_fe`` to
``clk_axi``. The copy needs nothing returned.

Resets
~~~~~~

``win_copy`` is reset with the rest of ``fe_wr`` by the front end's reset,
``rst_core_n`` AND ``rst_fe_n`` synchronized to ``clk_fe``. The enable
synchronizer is reset by it too, so after either reset ends ``enable_sync``
is low at the first two ``clk_fe`` edges and the copy is loaded from ``WINn``
at both, before the carrier can accept a burst. If the carrier is enabled,
``WINn`` cannot change in that time, so the copy takes a settled value.

``rst_axi_n`` alone sets ``WINn`` to 156 and clears ``CTRL`` at one
``clk_axi`` edge, the edge after the slave sees the reset, but does not
reach the copy. A marker that the front end accepts before its synchronized
enable falls takes the old length in full. Once the enable falls the copy
loads 156, and later markers are refused as on any disabled carrier until
software enables it again.

Crossing
~~~~~~~~

``WINn`` (``clk_axi``) into ``win_copy`` (``clk_fe``) is a qualified
crossing. ``WINn`` is held while the carrier is enabled, and the copy's load
enable follows from the two-flop synchronizer of ``CTRL`` bit n, a signal of
the same ``clk_axi`` domain. Release 1.1 listed ``WINn`` as static. The
argument below rests on two facts of the registers and one constraint:

- ``WINn`` changes only while ``CTRL`` bit n is clear (or at the edge where
  the slave takes ``rst_axi_n``, which clears the bit at that edge too).
- The registers take at most one write every two ``clk_axi`` cycles
  (37.736 ns), because a write waits until the previous response is taken.
- The released constraints (``constraints/izar_dem/crossings_fe.sdc``) bound
  every path from ``clk_axi`` to ``clk_fe`` to one ``clk_fe`` period
  (19.231 ns).

The copy's last load before it is used is at the ``clk_fe`` edge at which the
synchronizer's second stage rises. That edge is at least one ``clk_fe``
period after the first stage saw the enable, so at least 19.231 ns after the
``CTRL`` write. The last ``WINn`` write lands at least 37.736 ns before the
``CTRL`` write and has settled at the copy's input at least 18.505 ns before
it. So ``WINn`` has been stable for at least 37.736 ns, about two ``clk_fe``
periods, at that edge. A single ``clk_axi`` cycle between the two writes
would still leave 18.868 ns.

An enable pulse followed by a write (``CTRL`` bit n set, cleared, then
``WINn`` written) is the other case. The ``WINn`` write lands at least four
``clk_axi`` cycles (75.472 ns) after the enable was set. The enable reaches
the first stage within 19.231 ns of the set and stays there at least
37.736 ns, so the first stage has taken it by its second edge, and the second
stage rises at most two ``clk_fe`` periods after it arrived. The last load is
therefore at most 57.693 ns after the set, 17.779 ns before the new ``WINn``
can leave its register.

Around any change of ``WINn`` the enable stays low at the synchronizer's
input for at least four ``clk_axi`` cycles, longer than three ``clk_fe``
periods, so the synchronized enable always falls and the copy takes the new
value before the carrier runs again.

No new crossing is added: the path from ``WINn`` into the front end existed in
release 1.1 and is already bounded to one ``clk_fe`` period. The ECO kept
release 1.1's constraint files, and the ECO level's own sign-off
configuration lists the crossing as qualified.

Identification
~~~~~~~~~~~~~~

============================= ============= =============
Value                         Release 1.1   Release 1.2
============================= ============= =============
``ID`` register               0x1A3D0001    0x1A3D0002
TAP IDCODE                    0x1A3DE001    0x2A3DE001
============================= ============= =============

The IDCODE's version field (bits 31:28) goes from 1 to 2, and the rest of it
is unchanged. Releases 1.4 and 1.5 keep release 1.2's values, so neither
register tells them apart.

Implementation
~~~~~~~~~~~~~~

Release 1.2 is release 1.1's RTL with ``eco/izar_dem_eco1/rtl.patch``
applied to a copy, and is made as an ECO on the routed top of release 1.1,
the level ``izar_dem_eco1`` with its own sign-off configuration and the same
limits. The ECO adds 16 scan flops (eight for each carrier) and the gates of
the write lock, its response and the two identification values. No cell of
release 1.1 moves or is removed. The new flops are spread over the top's
eight chains so that each chain grows by exactly two: the chains that pass
the front ends take them, and where two chains meet registers move from one
to the other, so the chains stay within one flop of each other.

Everything else is as in release 1.1: the outline, the pins, the power grid,
the lane partition, the clocks and modes, the constraint files, the memory
BIST, and every other port and register.

The ``rtl/`` of releases 1.4 and 1.5 holds the patch, and their tops are laid
out anew, so there the window copies are synthesized and stitched like any other flop.
