izar-dem interface
==================

This document gives every port and register of ``izar_dem`` and ``eq_lane``,
and the outcome wherever two requests can meet on one address or resource.
Formats and algorithms are in ``spec.rst``. The document describes release
1.2, and names release 1.1 where that differs. The two differ only in the
window lock and the identification values.

Top ports
---------

All ports are registered inside the block unless noted. The ready inputs
``dec_ready``, ``s_axi_rready`` and ``s_axi_bready`` drive the hold enable of
their channel's output registers.

================= ===== ====== ========= ======================================================
Port              Dir   Width  Clock     Meaning
================= ===== ====== ========= ======================================================
clk_core          in    1      -         core clock, 106 MHz
rst_core_n        in    1      async     core reset, active low
clk_axi           in    1      -         AXI clock, synchronous half of clk_core
rst_axi_n         in    1      async     AXI reset, active low
clk_fe            in    1      -         front-end clock, 52 MHz
rst_fe_n          in    1      async     front-end reset, active low
fe0_valid         in    1      clk_fe    carrier 0 sample valid
fe0_first         in    1      clk_fe    carrier 0 first sample of a burst, ignored while
                                         fe0_valid is low
fe0_data          in    24     clk_fe    carrier 0 sample, I in 23:12, Q in 11:0
fe1_valid         in    1      clk_fe    carrier 1 sample valid
fe1_first         in    1      clk_fe    carrier 1 first sample of a burst, ignored while
                                         fe1_valid is low
fe1_data          in    24     clk_fe    carrier 1 sample
dec_valid         out   1      clk_core  decoder beat valid
dec_data          out   64     clk_core  header or word beat
dec_last          out   1      clk_core  last word beat of an RLC block
dec_ready         in    1      clk_core  decoder ready
s_axi_awvalid     in    1      clk_axi   AXI4-Lite write address
s_axi_awready     out   1      clk_axi
s_axi_awaddr      in    16     clk_axi
s_axi_awprot      in    3      clk_axi   ignored
s_axi_wvalid      in    1      clk_axi   write data
s_axi_wready      out   1      clk_axi
s_axi_wdata       in    32     clk_axi
s_axi_wstrb       in    4      clk_axi   a write with any strobe low is ignored (Registers gives its response)
s_axi_bvalid      out   1      clk_axi   write response
s_axi_bready      in    1      clk_axi
s_axi_bresp       out   2      clk_axi   OKAY, or SLVERR for an unmapped address or a locked ``WINn``
s_axi_arvalid     in    1      clk_axi   read address
s_axi_arready     out   1      clk_axi
s_axi_araddr      in    16     clk_axi
s_axi_arprot      in    3      clk_axi   ignored
s_axi_rvalid      out   1      clk_axi   read data
s_axi_rready      in    1      clk_axi
s_axi_rdata       out   32     clk_axi
s_axi_rresp       out   2      clk_axi   OKAY, or SLVERR for an unmapped address
irq               out   1      clk_axi   interrupt, high while any enabled status bit is set
tck               in    1      -         TAP clock, 20 MHz
trst_n            in    1      async     TAP reset, active low
tms               in    1      tck
tdi               in    1      tck
tdo               out   1      tck       launched on the rising edge of tck
tdo_en            out   1      tck       high in Shift-DR and Shift-IR
scan_en           in    1      -         scan shift enable
scan_in           in    8      -         scan chain inputs
scan_out          out   8      -         scan chain outputs
================= ===== ====== ========= ======================================================

Lane ports
----------

=================== ===== ====== ==========================================================
Port                Dir   Width  Meaning
=================== ===== ====== ==========================================================
clk_core            in    1      core clock
rst_core_n          in    1      synchronized core reset from the top, active low
job_valid           in    1      job offered
job_ready           out   1      permit for the next cycle (see spec.rst, Lane links)
job_slot            in    2      buffer slot 0 to 2
job_tsc             in    3      training sequence code
job_mod             in    2      0 detect, 1 GMSK, 2 8PSK, 3 detect
job_win             in    8      samples, 148 to 170; others taken as the nearer bound
job_tag             in    4      burst number, returned with the soft bits
job_abort           in    1      one-cycle pulse: drop the current job and queued jobs
smp_req             out   1      sample read request
smp_slot            out   2      slot of the request
smp_addr            out   8      sample index in the slot, 0 to 169
smp_gnt             in    1      permit for the next request
smp_rvalid          in    1      read response, in request order
smp_rdata           in    24     sample
smp_release         out   1      one-cycle pulse: the job's slot is no longer read
soft_valid          out   1      soft value
soft_data           out   6      two's complement, -31 to 31
soft_last           out   1      last value of the burst
soft_tag            out   4      job_tag of the burst
soft_mod            out   1      1 for 8PSK
soft_ready          in    1      permit for the next cycle
stat_valid          out   1      one-cycle pulse when the estimate of a job is done
stat_tag            out   4      job_tag
stat_mod            out   1      modulation used, 1 for 8PSK
stat_toa            out   5      tau*
stat_energy         out   16     E(tau*) >> 8 (E < 2^24, see the specification)
bist_en             in    1      runs March C- on u_surv and u_mdiff while high
bist_done           out   1      run finished, held until bist_en falls
bist_fail           out   1      a compare failed
bist_fail_mem       out   1      first failing macro: 0 u_surv, 1 u_mdiff
bist_fail_addr      out   8      first failing address
test_mode           in    1      scan test mode
scan_en             in    1      scan shift enable
scan_in             in    4      scan chain inputs
scan_out            out   4      scan chain outputs
=================== ===== ====== ==========================================================

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Reads of unmapped or
misaligned addresses return 0 with SLVERR, and writes to them are ignored with
SLVERR whatever their strobes. Any other write with a strobe low is ignored
and answered OKAY, except a write to a locked ``WINn`` in release 1.2
(*Window lock* below). Writes to read-only registers are ignored and answered
OKAY. Reads of ``DESC0`` and ``DESC1`` return 0 with OKAY. A core event sets
its ``IRQ_STATUS`` bit at the fourth rising edge of ``clk_axi`` after it, and
``irq`` follows one cycle later; the event wins over a write-1-to-clear of the
same bit at that edge. ``DROPS0``, ``DROPS1``, ``BLOCKS`` and the
``LANEx_STAT`` registers are cleared only by ``rst_core_n``. The slave takes
one read at a time: it samples the register at the ``clk_axi`` edge that
performs the read and raises ``s_axi_rvalid`` at the fourth edge after that,
so a read that finds the slave idle is answered at the fifth edge after its
address handshake. A read of these registers or of ``QLEVEL`` taken as
``rst_core_n`` is asserted returns the value before the reset or 0, never a
mixture. Bits outside the listed fields read as 0, and writes to them are
ignored.

====== ============ ==== ==================================================================
Offset Name         Acc  Fields
====== ============ ==== ==================================================================
0x000  ID           RO   0x1A3D0002 in release 1.2, 0x1A3D0001 in release 1.1
0x004  CTRL         RW   bit 0 carrier 0 enable, bit 1 carrier 1 enable; reset 0
0x008  WIN0         RW   7:0 samples a burst on carrier 0, 148 to 170; reset 156; locked while
                         CTRL bit 0 is set (release 1.2)
0x00C  WIN1         RW   7:0 samples a burst on carrier 1; reset 156; locked while CTRL bit 1
                         is set (release 1.2)
0x010  IRQ_STATUS   W1C  bit 0 drop c0, bit 1 drop c1, bit 2 mismatch c0, bit 3 mismatch c1,
                         bit 4 block streamed, bit 5 descriptor queue overflow c0,
                         bit 6 overflow c1
0x014  IRQ_ENABLE   RW   same bits; reset 0
0x018  DROPS0       RO   15:0 bursts dropped on carrier 0, saturating, cleared by rst_core_n
0x01C  DROPS1       RO   15:0 bursts dropped on carrier 1
0x020  DESC0        WO   descriptor for carrier 0 (spec.rst, Descriptors); a write pushes it
0x024  DESC1        WO   descriptor for carrier 1
0x028  QLEVEL       RO   4:0 carrier 0 queue entries, 12:8 carrier 1 queue entries. A
                         descriptor stays in its queue until the scheduler pairs it, that
                         is until its burst is dispatched to the carrier's lane in turn or
                         a drop or a mismatch passes it on
0x02C  BLOCKS       RO   15:0 RLC blocks streamed, wrapping
0x040  LANE0_STAT   RO   0 mod (1 for 8PSK), 5:1 tau*, 21:6 energy, 25:22 tag (the burst
                         number), 31 valid, all of the latest job
0x044  LANE1_STAT   RO   as lane 0
0x048  LANE2_STAT   RO   as lane 0
0x04C  LANE3_STAT   RO   as lane 0
====== ============ ==== ==================================================================

A descriptor written into a full queue is discarded and sets the overflow
bit. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at the
second or third rising edge of ``clk_axi`` after ``rst_core_n`` falls, so
that a transfer is taken whole or not at all, and rise at the fourth rising
edge after the core reset's synchronized release. A descriptor write
performed while the core is in reset is answered OKAY and not queued.

Window lock
~~~~~~~~~~~

In release 1.2 ``WINn`` is locked while ``CTRL`` bit n is set: a write to it
leaves it unchanged and is answered SLVERR, whatever its strobes. The bit is
the one in the register when the write is taken. Each front end uses its own
copy of ``WINn``, loaded only while its synchronized carrier enable is low
(*izar-dem specification*, Window lock, release 1.2). Reads of ``WINn``
return the register, not that copy. The rules combine as follows.

====================================== ============== ======== ==========================
Write                                  Strobes        Response Effect
====================================== ============== ======== ==========================
unmapped or misaligned address         any            SLVERR   nothing written
``WINn``, ``CTRL`` bit n set           any            SLVERR   ``WINn`` unchanged
``WINn``, ``CTRL`` bit n clear         all four       OKAY     ``WINn`` written
``WINn``, ``CTRL`` bit n clear         any one low    OKAY     ``WINn`` unchanged
any other register                     all four       OKAY     as in the register table
any other register                     any one low    OKAY     nothing written
====================================== ============== ======== ==========================

In release 1.1 nothing locks ``WINn``, so a ``WINn`` write with ``CTRL`` bit
n set behaves as one with the bit clear. The front end then reads ``WINn`` at
a burst's first sample, so you must change it only while the carrier is
disabled.

Test timing
-----------

In shift and capture the tester drives ``clk_core``, ``clk_axi`` and
``clk_fe`` from one 25 MHz clock (specification, Clocks and modes) and drives
and strobes every other port against it, the functional ports as well as the
scan ports. Each input changes no sooner than the clock edge at the block's
registers and is stable 18 ns after it; each output is strobed 18 ns before the
next edge and is held from the edge until the strobe. The sample ports are
timed on ``clk_fe``, the AXI ports and ``irq`` on ``clk_axi``, and
``scan_in``, ``scan_out``, ``dec_ready`` and the decoder outputs on
``clk_core``, the clocks of the registers behind them. The constraints are
``constraints/izar_dem/scan.sdc`` and ``constraints/izar_dem/scan_functional.sdc``;
the TAP ports keep their own timing in every mode.

TAP
---

The instruction register has 4 bits and captures ``0001`` in Capture-IR.
``trst_n`` or Test-Logic-Reset loads IDCODE and clears ``test_mode`` and
``bist_en``. Update-IR and Update-DR take effect on the rising edge of
``tck``. ``MBIST_STATUS`` reads all zeros until the run is done.

====== ============== ===== ===========================================================
Code   Instruction    DR    Meaning
====== ============== ===== ===========================================================
0001   IDCODE         32    0x2A3DE001 in release 1.2, 0x1A3DE001 in release 1.1
1000   TEST_MODE      1     capture: test_mode, update sets it
1001   MBIST_CTRL     1     capture: bist_en, update sets it, and a rise starts a run
1010   MBIST_STATUS   17    capture: 0 done, 1 fail, 6:2 macro, 16:7 address (bit 0 first out)
1111   BYPASS         1     and every other code
====== ============== ===== ===========================================================

Where requests meet
-------------------

=============================================== ============================================
Case                                            Outcome
=============================================== ============================================
Two updates to one IR word                      Both are added, in reception order. Only
                                                one carrier writes a slot, because the
                                                carriers must use disjoint IR slots.
Both combiners and the stream-out on one bank   Round robin on each even cycle; losers retry
                                                at the next even cycle.
Two lanes on one buffer read port               Round robin each cycle; responses return in
                                                request order to each lane.
A dropped burst against its descriptor          The descriptor with the dropped number goes
                                                to the combiner marked empty.
A clear and a stream-out of one slot            The clear waits for the stream-out to end.
Both combiners' stream-out requests             Served in turn. The two blocks of a request
                                                leave back to back.
The TAP against a running BIST                  MBIST_STATUS reads done = 0 until the end;
                                                MBIST_CTRL = 0 stops the run and leaves the
                                                result undefined.
A descriptor write and a queue pop in one cycle Both take effect.
An AXI write and read in one cycle              Both are served. The read returns the value
                                                before the write, unless an earlier read
                                                still waits for its response. Then the
                                                order is free.
``CTRL`` bit n cleared, then ``WINn`` written   In release 1.2 the ``WINn`` write is
                                                accepted, since the bit is already clear in
                                                the register. The front end keeps its copy
                                                until its synchronized enable falls and then
                                                loads the new value, so a burst accepted in
                                                between takes the old length in full.
``WINn`` written, then ``CTRL`` bit n set       ``WINn`` is written, and in release 1.2 the
                                                front end's copy takes it before the
                                                carrier can accept a burst.
``rst_axi_n`` and an unanswered DESCn write     The descriptor is queued, with the written
                                                value, if the write was performed up to
                                                the ``clk_axi`` edge at which the slave
                                                sees the reset and its readys fall, the
                                                second or third after the assertion. A
                                                transfer not performed by then is dropped
                                                without a response.
``rst_core_n`` and AXI transfers                Transfers taken before the readys fall
                                                complete with their responses. Descriptor
                                                writes performed during the core reset are
                                                not queued.
``rst_axi_n`` and a marker, carrier enabled     In release 1.2 a marker accepted before the
                                                front end's synchronized enable falls takes
                                                the front end's copy in full. In release
                                                1.1 it reads ``WINn`` as the reset sets it
                                                to 156, and can take a length of neither
                                                value.
=============================================== ============================================
