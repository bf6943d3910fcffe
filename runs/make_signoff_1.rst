First clean make signoff
========================

``make signoff`` ran from a clean checkout of commit b7d85ae: both levels rebuilt to GDS, the
whole sign-off of each level, and the project's checks on the final layouts. It took 61
minutes on 8 threads and ended ``NOT SIGNED OFF, 4 failed and 0 open of 13 steps``.

==================== ======= =================================================================
Step                 Verdict Figures and failing items
==================== ======= =================================================================
lane-build           PASS    112 s
lane-signoff         FAIL    29 passed; record: setup slack 1.488 ns recorded as 1.747, 20,852
                             cells recorded as 21,521, wire length 1.1365e6 um recorded as
                             1.1114e6
top-build            PASS    734 s; flow's final timing +0.123 ns setup, +0.045 ns hold
top-signoff          FAIL    26 passed; electrical, lvs, drc, levels, record failed
check-scan-lane      PASS    4 chains of 959 and 960 flops, no mismatch
check-scan-top       PASS    8 chains of 2,728 and 2,729 flops with 58 lockup latches, no
                             mismatch
check-xcheck         PASS    no unknown control output after reset, RTL and netlists
check-hold-share     PASS    lane 0.73%, top 4.99% of cell area
check-ir-share       PASS    VDD (0.026% + 0.756%) x 1.25 = 0.98%, VSS 1.02%, limit 2%
check-flat-timing    FAIL    tap mode, slow corner: -1.759 ns; 53 unconstrained endpoints in
                             shift and capture
floorplan-lane       PASS    utilization 0.559, longest hop 66 um
floorplan-top        FAIL    longest hop 243 um against 200 um
check-bist-tap       PASS    10,288 cycles; planted faults reported by macro and address
==================== ======= =================================================================

The top's sign-off passed slack (setup +0.038 ns, hold +0.037 ns in every mode and corner),
crossings, rtl, equiv, gatesim, bench, coverage (99.8% of lines, 99.5% of branches), mutants
(96.7%, control 85%), power (96.0 mW with the four lanes), ir (0.80%), routing, antenna, clocks
and the timing checks. Its failures::

    FAIL  electrical   41 of 46 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _25515_/A2 2.577 ns (at most 2.507), _25281_/A2 2.522 ns (at most 2.507)
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 4 cells differ between the GDS and the database: u_lane2 (eq_lane) is not at (2302.56, 618.03) in the GDS, ...
    FAIL  drc          2 of 4 items passed
            fail gds/cells: (as lvs)
            fail rule/TM1.b: 36 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (1882.00, 19.39) in izar_dem, ...
    FAIL  levels       0 of 1 items passed
            fail eq_lane: build/signoff/eq_lane/report.json says FAIL
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for izar_dem: run once with --record, and commit it

Causes and fixes:

- Record, at both levels, and so levels at the top: the RTL freeze and the frozen outline moved
  the lane's figures, and the top had none. Both were written with ``--record`` on this run's
  layouts and committed (8029ef7).
- LVS and DRC: the layout stream put the two mirrored east lanes one lane height below their
  places, which also made the TopMetal1 spacing markers along the bottom edge. The stream now
  places every block by its DEF place and LEF size (aa83ec8). A rerun of the two decks on the
  restreamed GDS was stopped to make room for the second clean run, which checks it.
- Electrical: three pins 2.8% over the slew limit after the ECO's reroute. With 25% of each
  limit kept in hand in the ECO, the electrical check passes on a rebuilt ECO (cb519ab).
- Flat timing in tap mode: with test mode free, the core reset ran through each lane's test
  bypass at 106 MHz. Test mode is never set while the functional clocks run at speed, so tap
  mode now holds it at 0 (d7d149d).
- The unconstrained endpoints of flat timing in the scan modes (the sample registers behind
  ``fe0_*``) and the longest scan hop were not fixed. The hop limit fails where the placement
  leaves a gap of about 200 um without a flop that several chains must cross (the passage
  between the lower corner banks and lane 2, the buffer channel's mouth).
