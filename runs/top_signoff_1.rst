Top sign-off, first partial run
===============================

The routed top of commit c6ed2f2 was given to the sign-off command with ``--only`` and twenty
checks: lock, design, size, placement, structure, grid, antenna, equiv, crossings, macros,
parasitics, electrical, corners, slack, exceptions, clocks, constrained, sdc, routing and rtl.
The bench, coverage, mutants, gatesim, power, ir, drc and lvs checks were left for the whole
run. Fifteen passed, among them slack (setup +0.239 ns, hold +0.042 ns over every mode and
corner), rtl and equiv.

::

    FAIL  structure    3 of 6 items passed
            fail latch: 75 latches not listed under [[allow]] what = "latch": scan_lockup_0_1, ...
            fail constant_output: 4 constant outputs ...: dec_data[60], dec_data[62], s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: 8 unread inputs ...: s_axi_arprot[0], ...
    FAIL  placement    2 of 3 items passed
            fail legal: check_placement: region placement (3): u_buf_rd0.g_lane[0].u_fifo.permit$_DFF_PP0_, ...
    FAIL  clocks       59 of 64 items passed
            fail slew/func/typ_1p20V_25C: 158.34 ps (at most 150), u_comb1.bank_req[3]$_DFF_PP0_/CLK; 8 of 6595 pins over
    FAIL  electrical   41 of 46 items passed
            fail slew/func/slow_1p08V_125C: 20 pins over; worst u_bank4.dout[40]$_DFF_PP0_/SCE 3.604 ns (at most 2.507)
    FAIL  crossings    11 of 17 items passed
            fail unlisted/capture: 718 crossings with no [[crossing]] entry ...
            fail reset/rst_core_n: in mode tap, rst_core_n reaches u_lane0.rst_core_n, which is no flip-flop ...
            fail synchroniser/u_fe_wr*.slot_full*: logic ahead of u_fe_wr0.u_idle_sync.stage1 joins
                 u_sched.g_carrier[0].u_carrier.carrier_idle, u_sched.g_carrier[1].u_carrier.carrier_idle and can glitch ...
                 ... stage 1 of 2 (u_fe_wr1.u_busy_sync.stage1[0]) must feed one flip-flop of its own clock and nothing else,
                 and feeds scan_lockup_4_20, u_fe_wr1.u_busy_sync.stage2[0]

Causes and fixes:

- Structure: the lockup latches, the header's constant bits, the AXI responses' constant bit 0
  and the ignored AXI inputs are what the specification asks for. They are listed under
  ``[[allow]]`` with reasons (commit 1b2b33a).
- Placement: three registers lay just outside the placement regions that guide the global
  placer, after the ECO's legalization. The finish stage now removes the regions, which have
  no further use (commit 1b2b33a).
- Clocks: one leaf net reached 158 ps of slew at the typical corner against 150 ps. The tree's
  slew bound at the slow corner went from 0.25 to 0.20 ns (commit 1b2b33a).
- Electrical: the scan enable is held by case analysis in every mode, so the flow's timer saw
  no slew on its tree after routing. The ECO now repairs limits with the scan enable free and
  puts the case analysis back for the timing repair (commit 1b2b33a).
- Crossings: the AND of the two carriers' idle flags crossed into ``clk_fe`` unregistered. It is
  now a register in ``sched`` (design review R-8, commit 8224380). Synthesis had mapped each
  reset synchronizer's test bypass as a mux with the consensus term ``rst_n_in & stage2``,
  through which the raw reset reached 240 to 310 registers in every mode. The bypass is now a
  kit mux cell that synthesis keeps (commit 45bf49a). The scan order no longer lets a lockup
  latch follow a synchronizer's first stage (commits 1b2b33a and 6ea2b6d). Capture mode, where
  one tester clock drives all three clock ports, the scan inputs outside the scan modes, and
  tap mode, which leaves test mode free and so has the reset bypass, got entries of their own.

A second run of the crossings check on the same netlist with the new entries left only the
idle-flag crossing and the reset bypass, which the two RTL changes remove. The next run is the
whole sign-off of ``make signoff`` from a clean checkout.
