Third and fourth clean make signoff, the record and release 1.0
==============================================================

Run 3: commit 5b5c115
---------------------

``make signoff`` ran from a clean checkout of 5b5c115 at THREADS=8 with the closure work of
this round: the dead logic removed (db248a8, 68367fd), the functional ports timed in the scan
modes (9e96515), the ECO's closed loop with the LEF's cut resistances (9b6c985) and the buffer
capture region. The lane built in 119 s; its sign-off passed 28 checks and failed ``mutants``
(25 of 30, 83.3% against 85%, a new draw after the RTL changes) and ``record`` (figures of the
new RTL). The top placed with a longest scan hop of 165 um, but its ECO stopped after three
rounds with 6 setup and 3 limit misses, three of the setup misses at the buffer capture
registers (``runs/top_scan_hops.rst``), so the top was not built and the run was stopped.

Rebuild and record: commit 838d7a2
----------------------------------

In the clone of run 3 the top was rebuilt from synthesis with the region taken out, the ECO's
runs taken apart in its first round only and its port buffers freed for the limit repair
(ba750f9, 838d7a2); the lane of run 3 was kept, whose inputs had not changed. The ECO was clean
after two rounds. Partial sign-off runs of the checks that make the recorded figures, with
``--record``, wrote ``runs/signoff.csv`` (b721610); the top's run passed ``electrical`` (46 of
46 items), ``slack`` (setup +0.219 ns, hold +0.035 ns) and ``sdc`` (50 items, the scan-mode port
budgets included).

Run 4: commit b721610, the release
----------------------------------

``make signoff`` ran from a clean checkout of b721610 at THREADS=8 and took 75 minutes. It
ended ``NOT SIGNED OFF, 1 failed and 2 open of 16 steps``:

==================== ======= =================================================================
Step                 Verdict Figures and items that did not pass
==================== ======= =================================================================
lane-build           PASS    148 s
lane-signoff         OPEN    29 passed; open: mutants (25 of 30, 83.3% against 85%, pending
                             with a tool reason); setup +1.538 ns, hold +0.052 ns, 11.74 mW,
                             IR 0.016%, record passed
top-build            PASS    1,255 s; ECO clean after two rounds; flow's final timing
                             +0.328 ns setup, +0.040 ns hold
top-signoff          OPEN    30 passed (electrical, slack, sdc, drc, lvs, record among
                             them); open: levels, because the lane is open; setup +0.219 ns,
                             hold +0.035 ns, 93.73 mW, IR 0.79% (VDD) and 0.76% (VSS)
check-scan-lane      PASS    4 chains of 922 flops from the STIL, no mismatch
check-scan-top       PASS    8 chains of 2,653 and 2,652 flops with 36 lockup latches, test
                             mode set and cleared through the STIL's TAP sequence
check-capture-lane   PASS    3,688 cells unloaded in each of 8 patterns, no unknown
check-capture-top    PASS    21,222 cells unloaded in each of 8 patterns, no unknown
check-xcheck         PASS    no unknown control output after reset
check-hold-share     PASS    lane 0.80%, top 4.68% of cell area (limit 10%)
check-ir-share       PASS    VDD (0.0161 + 0.7949) x 1.25 = 1.01%, VSS 0.97%, limit 2%
check-flat-timing    PASS    every mode and corner met, 0 unconstrained endpoints (tap slow
                             setup +0.278 ns, hold +0.031 ns at the fast corner)
floorplan-lane       PASS    utilization 0.545, longest hop 78 um
floorplan-top        FAIL    longest hop 203 um against 200 um (u_lockup2 to
                             u_mbist.lane_fail_addr_in[11]); every other rule passes
check-bist-tap       PASS    the SVF's compare passes; status done 1, fail 0
check-bist-tap-bad   PASS    planted faults decode to the documented macro and address
==================== ======= =================================================================

Excerpts of both sign-off reports are in ``runs/excerpts/``. The picture
``runs/izar_dem_routed.png`` is the routed top of this run.

Two builds, one layout
----------------------

The lane of run 3 (5b5c115) and that of run 4 (b721610), and the top of the rebuild (838d7a2)
and that of run 4, were built at THREADS=8 from the same inputs in separate clones. Their final
DEFs have the same SHA-256 (lane ``fb88eff9...``, top ``4b124ee2...``), and KLayout's layout
comparison finds their streams identical; the streams' bytes differ only in the time stamps
that a stream carries. The recorded figures of the rebuild therefore passed ``record`` in run
4 at both levels (19 and 18 items).
