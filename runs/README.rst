Runs
====

Each row is a run that decided something. Setup and hold are the worst slack over the modes
at the slow corner (setup) and at the slow and fast corners (hold), from the flow's own timing
unless the row says sign-off. Area is standard-cell area without fill. A record of each run
is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - eq_lane
     - bc56cc9
     - synthesis, N = 2, 3, 4, 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``lane_size.rst``
   * - eq_lane
     - f91d8bf
     - detailed placement
     - +1.313
     - 0
     - not run
     - not run
     - not run
     - 357,475 synthesized
     - ``lane_place.rst``
   * - izar_dem
     - 0859cc0
     - detailed placement, flat timing
     - -8.5 (bist, tap)
     - not read
     - not run
     - not run
     - not run
     - 530,266 synthesized
     - ``top_reset_recovery.rst``
   * - eq_lane
     - e240efd
     - detailed placement, scan check
     - +1.844
     - 0
     - not run
     - not run
     - not run
     - not read
     - ``lane_scan_hops.rst``
   * - eq_lane
     - a88503b
     - routed, GDS
     - +1.821
     - 0
     - +0.034
     - 0
     - 0 (router)
     - 431,341
     - ``lane_backend.rst``
   * - eq_lane
     - 90bc36e
     - whole sign-off
     - +1.833 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 16 (M1.e)
     - 431,340
     - ``lane_signoff_1.rst``
   * - izar_dem
     - 2f65dc3
     - detailed placement, scan check
     - -0.000
     - 0
     - not run
     - not run
     - not run
     - not read
     - ``top_scan_hops.rst``
   * - izar_dem
     - 099c2e5
     - global route
     - -5.91
     - -683
     - -0.006
     - 11,680 tracks
     - not run
     - 760,293
     - ``top_backend.rst``
   * - eq_lane
     - 56f7b2d
     - whole sign-off
     - +1.747 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 435,866
     - ``lane_signoff_2.rst``
   * - eq_lane
     - 2ee5a4b
     - whole sign-off, SIGNOFF PASS
     - +1.747 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 435,866
     - ``lane_signoff_2.rst``
   * - eq_lane
     - 659c532
     - whole sign-off, SIGNOFF PASS (rebuilt on a new machine)
     - +1.747 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 435,866
     - ``lane_signoff_2.rst``
   * - izar_dem
     - 3cb7fd9
     - global route, then detailed route
     - +0.232, then -0.286
     - 0, then -0.54
     - +0.046, then +0.040
     - 1,387 tracks over the adjusted capacity, then 67 shorts at the notch
     - 67 (router)
     - 750,207
     - ``top_backend_2.rst``
   * - izar_dem
     - a914c13
     - detailed route, ECO, GDS
     - +0.566 (flow, after ECO)
     - 0
     - +0.048
     - 0
     - 0 (router)
     - 745,708
     - ``top_backend_2.rst``
   * - izar_dem
     - c6ed2f2
     - sign-off, 20 checks (--only)
     - +0.239 (sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - not run
     - 745,710
     - ``top_signoff_1.rst``
   * - both
     - b7d85ae
     - clean make signoff (lane 29 passed, top 26 passed)
     - +1.488 lane, +0.038 top (sign-off)
     - 0
     - +0.062 lane, +0.037 top (sign-off)
     - 0
     - lane 0; top 36 (TM1.b, from the misplaced east lanes)
     - 430,241 lane, 748,836 top
     - ``make_signoff_1.rst``
   * - both
     - 8029ef7
     - clean make signoff (lane SIGNOFF PASS, top 29 passed)
     - +1.488 lane, +0.188 top (sign-off)
     - 0
     - +0.062 lane, +0.029 top (sign-off)
     - 0
     - 0 at both levels
     - 430,241 lane, 745,339 top
     - ``make_signoff_2.rst``
   * - izar_dem
     - db248a8 (with the flow of 9b6c985)
     - ECO on the routed top, by hand
     - +0.023 (flow, after ECO)
     - 0
     - +0.040
     - 0
     - not run
     - not read
     - ``top_electrical.rst``
   * - both
     - 5b5c115
     - clean make signoff (lane 28 passed; the top's ECO failed)
     - +1.538 lane (sign-off); top not reached
     - 0
     - +0.052 lane (sign-off)
     - 0
     - lane 0
     - 415,679 lane
     - ``top_scan_hops.rst``, ``make_signoff_3.rst``
   * - both
     - 838d7a2
     - rebuild of the top (the lane of 5b5c115), partial sign-off with --record
     - +1.538 lane, +0.219 top (sign-off)
     - 0
     - +0.052 lane, +0.035 top (sign-off)
     - 0
     - not run
     - 415,679 lane, 761,876 top
     - ``make_signoff_3.rst``
   * - both
     - b721610
     - clean make signoff, release 1.0 (lane 29 passed, mutants open; top 30 passed, levels open)
     - +1.538 lane, +0.219 top (sign-off)
     - 0
     - +0.052 lane, +0.035 top (sign-off)
     - 0
     - 0 at both levels
     - 415,679 lane, 761,876 top
     - ``make_signoff_3.rst``, ``release_1_0.rst``
   * - izar_dem
     - c9222b2
     - rebuild of the top from the stitch (the rest from b721610), whole top sign-off (29 passed;
       clocks failed on one leaf's slew, levels open)
     - +0.109 eco, sign-off slack passed
     - 0
     - +0.035 eco
     - 0
     - 0
     - 756,325 top
     - ``top_scan_hops.rst``
   * - izar_dem
     - 09cc71c
     - rebuild of the top from the ECO, whole top sign-off (29 passed; record failed on one
       count, levels open), then partial runs with --record
     - +0.122 eco, +0.260 top (sign-off)
     - 0
     - +0.035 eco, +0.050 top (sign-off)
     - 0
     - 0
     - 756,425 top
     - ``top_scan_hops.rst``
   * - eq_lane
     - ef7f7ba
     - mutants check alone with the third test-mode comparison (26 of 30, bar 26)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``../doc/verification.rst``
   * - both
     - c587764
     - clean make signoff, all 16 steps passed (SIGNOFF PASS: lane 30 checks, top 31), then
       make handoff and the release runs (SIGNOFF PASS at both levels), release 1.1
     - +1.538 lane, +0.260 top (sign-off)
     - 0
     - +0.052 lane, +0.050 top (sign-off)
     - 0
     - 0 at both levels
     - 415,679 lane, 756,425 top
     - ``make_signoff_4.rst``
   * - izar_dem_eco1
     - b4399a4
     - release 1.2 ECO on the routed top of c587764, then whole sign-off with --record (29 passed;
       design failed on the bench's 18 runs, levels open on a partial lane report)
     - +0.117 eco, +0.260 (sign-off)
     - 0
     - +0.035 eco, +0.050 (sign-off)
     - 0
     - 0
     - 757,980
     - ``eco_1_2.rst``
   * - all three
     - 95c94d1
     - clean make signoff with the ECO level, 25 of 26 steps passed (SIGNOFF PASS: lane 30
       checks, top 31, ECO 32); check-ir-eco failed on the level's name, passed at 2f3ed46 on the
       same build; then make handoff and the lane's release run (the machine stopped before the
       other two ended)
     - +1.538 lane, +0.260 top and ECO (sign-off)
     - 0
     - +0.052 lane, +0.050 top and ECO (sign-off)
     - 0
     - 0 at every level
     - 415,679 lane, 756,425 top, 757,980 ECO
     - ``make_signoff_5.rst``
   * - all three
     - 2f3ed46
     - clean make signoff of the release 1.2 commit on a new machine, all 26 steps passed
       (SIGNOFF PASS: lane 29 checks with lock not applicable, top 31, ECO 32), the same final
       DEFs as 95c94d1's; then the bad-input targets, make handoff and the release runs at the
       three levels, release 1.2
     - +1.538 lane, +0.260 top and ECO (sign-off)
     - 0
     - +0.052 lane, +0.050 top and ECO (sign-off)
     - 0
     - 0 at every level
     - 415,679 lane, 756,425 top, 757,980 ECO
     - ``make_signoff_6.rst``, ``release_1_2.rst``
   * - eq_lane_eco1
     - 518cc5a
     - release 1.3 spares on the routed lane of 2f3ed46, then whole sign-off with --record in the
       working build: SIGNOFF PASS, 30 checks
     - +1.538 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 422,684
     - ``spares_1_3.rst``
   * - izar_dem_eco2
     - 518cc5a
     - release 1.3 spares and strap joins on the routed top of 2f3ed46, then whole sign-off with
       --record in the working build beside the lane's; lvs failed there on the lane's run, which
       the lane's own rerun was rewriting, and passed with levels in a run of its own
     - +0.260 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (router); see the record for the kit's decks
     - 772,611
     - ``spares_1_3.rst``
   * - izar_dem
     - 71ecabd
     - release 1.4's RTL (four repairs), the top laid out anew with release 1.2's stitch, whole
       sign-off with --record in the working build: SIGNOFF PASS, 30 checks; the floorplan check
       failed on a 225 um scan hop
     - +0.514 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 808,232
     - ``release_1_4.rst``
   * - izar_dem
     - (working tree)
     - placement blockages over the gaps between side-by-side banks from the floorplan on; stopped
       in detailed routing
     - -6.344 (global route)
     - -121.128
     - +0.036
     - not read
     - not run
     - not read
     - ``release_1_4.rst``
   * - both
     - aa0efad
     - the stitch blocks the 60.48 um gaps between the bank columns before it legalizes: top
       SIGNOFF PASS, 30 checks, with --record in the working build, longest scan hop 191 um; then
       the clean make signoff of aa0efad, all 18 steps passed, the same final DEFs; the bad-input
       targets, the hand-off and the release runs, release 1.4
     - +1.538 lane, +0.140 top (sign-off)
     - 0
     - +0.052 lane, +0.035 top (sign-off)
     - 0
     - 0 at both levels
     - 415,679 lane, 805,802 top
     - ``release_1_4.rst``
   * - izar_dem
     - 0647f81
     - RTL with the read-answer repair, stitch as in release 1.4: routed to GDS; the floorplan check
       failed on a 215 um scan hop through the channel between bank 4 and lane 2, and its sign-off
       run was stopped
     - +0.325
     - 0
     - +0.049
     - 0
     - 0
     - not read
     - ``release_1_5.rst``
   * - both
     - c41c2c5
     - the stitch trades flops between chains where a hop is over scan_long_hop: top sign-off with
       --record in the working build, every check passed but levels (the working lane's report
       predated the RTL); then the clean make signoff of c41c2c5, all 18 steps passed, the same
       final DEFs, longest scan hop 173 um; the bad-input targets, the hand-off and the release
       runs, release 1.5
     - +1.538 lane, +0.151 top (sign-off)
     - 0
     - +0.052 lane, +0.051 top (sign-off)
     - 0
     - 0 at both levels
     - 415,679 lane, 807,996 top
     - ``release_1_5.rst``
