Second clean make signoff
=========================

``make signoff`` ran from a clean checkout of commit 8029ef7, which carries the fixes that the
first run called for (``make_signoff_1.rst``): the stream's placement of mirrored blocks, 25% of
each limit kept in hand in the ECO, test mode held at 0 in tap mode, and renewed recorded
figures. It took 68 minutes on 8 threads and ended ``NOT SIGNED OFF, 3 failed and 0 open of 13
steps``. The lane is signed off at its level on the frozen RTL. An excerpt of each level's
sign-off report is in ``runs/excerpts/``.

==================== ======= =================================================================
Step                 Verdict Figures and failing items
==================== ======= =================================================================
lane-build           PASS    101 s
lane-signoff         PASS    SIGNOFF PASS, 30 checks; setup +1.488 ns, hold +0.062 ns, 12.67 mW,
                             IR 0.026%
top-build            PASS    811 s; flow's final timing +0.296 ns setup, +0.040 ns hold
top-signoff          FAIL    29 passed; electrical and record failed
check-scan-lane      PASS    4 chains of 959 and 960 flops, no mismatch
check-scan-top       PASS    8 chains of 2,728 and 2,729 flops with 47 lockup latches, no
                             mismatch
check-xcheck         PASS    no unknown control output after reset, RTL and netlists
check-hold-share     PASS    lane 0.73%, top 4.30% of cell area
check-ir-share       PASS    VDD (0.026% + 0.778%) x 1.25 = 1.00%, VSS 0.90%, limit 2%
check-flat-timing    FAIL    every mode and corner met (setup +0.178 ns, hold +0.029 ns);
                             53 unconstrained endpoints in shift and capture
floorplan-lane       PASS    utilization 0.559 after the tree, longest hop 66 um
floorplan-top        FAIL    longest hop 269 um against 200 um
check-bist-tap       PASS    10,288 cycles; planted faults reported by macro and address
==================== ======= =================================================================

The top's sign-off passed slack (setup +0.188 ns, hold +0.029 ns over five modes and three
corners), lvs, drc (main rules; the extra rules are left out at this size, as at a release),
levels, crossings, rtl, equiv, gatesim, bench, coverage, mutants (96.7%, control 85%), power
(95.8 mW with the four lanes), ir, routing, antenna, clocks and the timing checks. It failed::

    FAIL  electrical   41 of 46 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap18546/X 302.8 fF (at most 300)
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 29044, recorded as 29154 (within 0.02)

The recorded count of excepted endpoints had been written on a local build of the same RTL with
another placement. It was written again with ``--record`` on this run's layout. The load
miss is 0.9% over the limit on one buffer that the ECO's reroute lengthened after its repair;
the ECO already keeps 25% in hand and does not see loads that the reroute adds. It stays open,
as do the scan hop and the flat-timing endpoints, in ``signoff/pending``.

The placement of this run differs from the first run's, because the tap-mode constraints go
into synthesis. The longest scan hop moved from 243 um to 269 um, between the burst buffers'
capture registers and the scheduler.
