Memory BIST access sequence
===========================

The memory BIST of ``izar_dem`` is started and read through the block's IEEE
1149.1 TAP. The sequence is delivered as an SVF file (Serial Vector Format),
``build/handoff/izar_dem/izar_dem_bist.svf``, which ``make bist-svf`` writes
with ``scripts/bist_svf.py``. Its TDO values are those of a passing part, so
a tester that compares TDO under the SVF's masks passes a good part and fails
a part with a faulty SRAM at the status read. The status then tells you
which macro failed and at which word.

Conditions
----------

The SVF drives only the TAP pins (``tck``, ``trst_n``, ``tms``, ``tdi``) and
compares ``tdo``. While it runs you must:

- run ``clk_core`` at 106 MHz (9.434 ns), the bist mode of the timing
  constraints, with ``clk_axi`` as its synchronous half,
- keep ``rst_core_n`` released from before the sequence to its end, because
  the core reset also resets the BIST engines and the result,
- hold ``scan_en`` low and leave traffic stopped (both carriers disabled and
  the decoder stream idle), as ``integration.rst`` describes,
- run ``tck`` at 20 MHz (50 ns) or slower, as the SVF's ``FREQUENCY`` states.

``tdo`` and ``tdo_en`` are launched on the rising edge of ``tck`` at the
block's pins, and the chip's TAP link retimes them to the falling edge
(``integration.rst``, TAP). The SVF is written for the block's TAP alone
(``HIR``, ``TIR``, ``HDR`` and ``TDR`` are 0). Where the chip puts other
devices in the same chain, set those four headers and trailers to their
lengths.

The sequence
------------

================================= ======================= =========================================
SVF statement                     TDO of a passing part   What it does
================================= ======================= =========================================
``TRST ON``, 5 TCK in             -                       resets the TAP, which selects IDCODE and
Test-Logic-Reset, ``TRST OFF``                            clears ``test_mode`` and ``bist_en``
``STATE IDLE``                    -                       goes to Run-Test/Idle
``SDR 32``                        ``1A3DE001``            reads IDCODE
``SIR 4 TDI (9)``                 ``1``                   loads MBIST_CTRL; the IR captures ``0001``
``SDR 1 TDI (1)``                 ``0``                   sets ``bist_en``, which starts the run;
                                                          the capture shows ``bist_en`` still 0
``RUNTEST IDLE 2817 TCK``         -                       waits for the run (see below)
``SIR 4 TDI (A)``                 ``1``                   loads MBIST_STATUS
``SDR 17 TDI (00000)``            ``00001``               reads the status after the run
``SIR 4 TDI (9)``                 ``1``                   loads MBIST_CTRL
``SDR 1 TDI (0)``                 ``1``                   clears ``bist_en``, which ends BIST mode
``SIR 4 TDI (A)``                 ``1``                   loads MBIST_STATUS
``SDR 17 TDI (00000)``            ``00001``               reads the status again, which holds
``STATE RESET``, ``STATE IDLE``   -                       leaves the TAP with IDCODE selected
================================= ======================= =========================================

Every compare has a mask of all ones. Values are in SVF hexadecimal, whose
least significant bit is the first shifted out of ``tdo``.

The table gives the SVF of release 1.1. Release 1.2 changes the IDCODE to
``2A3DE001`` (*izar-dem specification*, Window lock, release 1.2), so the SVF
written for its netlist expects that value at the IDCODE read and is
otherwise the same.

The sequence overwrites every word of all 18 SRAMs. After it, software starts
every IR slot with a new-block descriptor, and no reset is needed.

The wait
~~~~~~~~

The specification limits the run to fewer than 15,000 core cycles, counted
from the Update-DR that sets ``bist_en`` to the Capture-DR of the status read.
One TCK period is 50 / 9.434 = 5.30 core cycles, so 15,000 core cycles
(141.51 us) hold 2,830 whole TCK periods. Loading MBIST_STATUS from
Run-Test/Idle takes 10 TCK and reaching its Capture-DR another 3, which leaves
2,817 TCK in Run-Test/Idle. The status is therefore captured 2,830 TCK
(14,999 core cycles) after the run starts, and a part whose BIST has not
finished by then reads ``done`` = 0 and fails.

The ``RUNTEST`` statement also gives the wait as a minimum time of 140.85 us,
so a faster ``tck`` still waits as long. If your tester runs ``clk_core``
slower than 106 MHz, the run takes proportionally longer, and the wait must
be at least 15,000 core periods divided by the TCK period, less 13. A March
C- run on the largest macro takes 10,240 core cycles, and the synchronizers
between ``tck`` and ``clk_core`` and the TAP's four-edge wait on the done
level (*Status register*) add about 70.

Status register
---------------

MBIST_STATUS (instruction ``1010``) captures 17 bits. It reads all zeros
until the run is done. The TAP samples the failure fields once it sees the
done level, which crosses from ``clk_core`` through two ``tck`` flops, and
shows done only after the level has stayed high for four more ``tck`` edges,
so every capture that shows done holds the fields that go with it. The
result holds until the next rise of ``bist_en`` or a core reset. A core reset
clears it: a capture in the three ``tck`` edges after the reset's assertion
reads the result before the reset or all zeros, and a later one all zeros.

====== ======= ==================================================================
Bits   Field   Meaning
====== ======= ==================================================================
0      done    1 when every macro has finished its March C- run
1      fail    1 when any compare failed
6:2    macro   number of the first failing macro (table below), 0 on a pass
16:7   address word address of the first failing read in that macro, 0 on a pass
====== ======= ==================================================================

The first failure is the first failing compare in time. All 18 engines start
in the same cycle, and the top delays its own engines' results by the two
registers on the lanes' result path, so the time of a failure is that of its
compare in every macro. When two macros fail in the same cycle, the lower
number is reported. A stuck bit at word ``A`` of an ``N``-word macro first
fails in the second March element, about ``N + 2A`` cycles into the run, if
it is stuck at 1, and in the third, about ``3N + 2A`` cycles in, if it is
stuck at 0. The address is then that of the faulty word.

Macro numbers
~~~~~~~~~~~~~

====== ===================== ================================== ===== =============
Number Instance              Macro                              Words Address bits
====== ===================== ================================== ===== =============
0 to 7 ``u_bank0`` to        RM_IHPSG13_1P_1024x64_c2_bm_bist   1024  9:0
       ``u_bank7``
8      ``u_buf0`` (carrier   RM_IHPSG13_2P_512x32_c2_bm_bist    512   8:0
       0)
9      ``u_buf1`` (carrier   RM_IHPSG13_2P_512x32_c2_bm_bist    512   8:0
       1)
10     ``u_lane0/u_surv``    RM_IHPSG13_1P_256x32_c2_bm_bist    256   7:0
11     ``u_lane0/u_mdiff``   RM_IHPSG13_1P_256x64_c2_bm_bist    256   7:0
12     ``u_lane1/u_surv``    RM_IHPSG13_1P_256x32_c2_bm_bist    256   7:0
13     ``u_lane1/u_mdiff``   RM_IHPSG13_1P_256x64_c2_bm_bist    256   7:0
14     ``u_lane2/u_surv``    RM_IHPSG13_1P_256x32_c2_bm_bist    256   7:0
15     ``u_lane2/u_mdiff``   RM_IHPSG13_1P_256x64_c2_bm_bist    256   7:0
16     ``u_lane3/u_surv``    RM_IHPSG13_1P_256x32_c2_bm_bist    256   7:0
17     ``u_lane3/u_mdiff``   RM_IHPSG13_1P_256x64_c2_bm_bist    256   7:0
====== ===================== ================================== ===== =============

Each instance is the macro's wrapper, and the macro itself is its
``u_macro``. The address bits above the ones listed read 0. A buffer is
written through port A and read through port B.

A failing part
~~~~~~~~~~~~~~

A part with a faulty SRAM reads ``done`` = 1 and ``fail`` = 1, so both status
reads give

   TDO = 3 + 4 x macro + 128 x address

and the tester's compare fails at the ``fail`` bit and at every bit of the
macro and address fields that is 1. Decode the value that the tester logged
with the table above. The other compares still pass. Other signatures point
elsewhere:

======================================= ===============================================
TDO seen                                Cause
======================================= ===============================================
status ``00000`` at both reads          the run did not finish: ``clk_core`` stopped or
                                        too slow, or the core reset asserted
a wrong IR capture or IDCODE            the TAP connection, not the memories. The IR
                                        captures ``1``, and the IDCODE is ``1A3DE001``
                                        in release 1.1 and ``2A3DE001`` in release 1.2
MBIST_CTRL capture of 0 before          ``bist_en`` was cleared during the wait (a TAP
clearing ``bist_en``                    reset)
======================================= ===============================================

Checking the sequence
---------------------

``make check-bist-tap`` plays the delivered SVF on the final netlists of the
top and the lane, and ``make check-bist-tap-bad`` plays it on parts with
planted faults. ``scripts/bist_tap.py`` turns the SVF into one vector a TCK
period (``trst_n``, ``tms``, ``tdi``, the expected ``tdo`` where the mask is
1, and the expected ``tdo_en``). The bench ``tb/bist_tap_tb.sv`` resets the
functional domains, runs ``clk_core`` at 106 MHz and ``tck`` at 20 MHz, and
plays the vectors on the falling edge of ``tck``, where it also compares
``tdo`` and ``tdo_en``. The script then reports the SVF's compare statement by
statement and decodes both status reads. It plays the SVF statements used
here (``TRST``, ``STATE``, ``SIR``, ``SDR``, ``RUNTEST`` with an ``ENDSTATE``,
``ENDIR``, ``ENDDR``, ``FREQUENCY``, and headers and trailers of length 0) and
fails on any other, and on a sequence whose status capture falls 15,000 or
more core cycles after the start.

A part without faults passes only by the SVF's own compare. A part with
planted faults passes the check only when the SVF's compare fails at the
status reads and both reads decode to the macro and address expected from
the table above. The SRAMs are the testbench's models, which plant stuck bits
(``+bist_fault``), and the cells are the kit's models without timing, so the
check covers the connections and the sequence, while the bist mode of
sign-off's timing covers speed.

Results on sign-off's final netlists of both levels, the same on those of
8029ef7 and of c587764 (``make signoff`` and ``make checks-bad`` of that
commit, ``runs/make_signoff_4.rst``) and on those of release 1.5 (the clean
``make signoff`` of c41c2c5, ``runs/release_1_5.rst``):

=============================================== ============= =============== ============== ========
Part                                            Expected      TDO read at     SVF compare    Check
                                                              both status
                                                              reads
=============================================== ============= =============== ============== ========
no fault                                        pass          ``00001``       passes         PASS
``u_lane2/u_mdiff`` word 77, bit 40 stuck at 1  macro 15,     ``026BF``       fails, 9 bits  PASS
                                                word 77                       a read
``u_buf1`` word 2 (bits 5 and 8 stuck at 1, 6   macro 9,      ``00127``       fails, 4 bits  PASS
and 7 at 0), ``u_lane1/u_surv`` word 255,       word 2                        a read
``u_bank6`` word 1000
=============================================== ============= =============== ============== ========

Each run plays 2,962 vectors and takes 3 to 5 s. ``check-bist-tap-bad`` must
also see the check fail, each time for its planted cause alone, on these
inputs:

=============================================== ==================================================
Bad input                                       Reported problems
=============================================== ==================================================
no top netlist                                  the netlist is missing
the lane fault above, with a pass expected      both status reads mismatch, and fail, macro and
                                                address differ in each
a top whose lane 2 has bits 1 and 0 of its      the address reads 78 where 77 is expected, in
failing address swapped                         both reads
(``tests/checks/break_bist.py``)
the SVF with its wait cut to 1,500 TCK (8,019   the status after the run reads ``00000``, done 0
core cycles)
the SVF with its wait stretched to 3,000 TCK    the status is read 15,969 core cycles after the
                                                start, before any simulation
=============================================== ==================================================

The SVF reader was also seen to refuse a ``RUNTEST`` without ``ENDSTATE``, a
value wider than its scan, a ``PIO`` statement, a missing ``;``, and a
``FREQUENCY`` below the bench's 20 MHz. An IDCODE expected as ``1A3DE002``
failed the compare at that statement alone, and vectors with a wrong
``tdo_en`` expectation made the bench report each of them.
