Seventh clean make signoff: release 1.2 at its own commit
=========================================================

Commit 2f3ed46
--------------

``make signoff`` ran from a clean checkout of 2f3ed46, the release 1.2 commit, on a machine of
the same kind as that of ``runs/make_signoff_5.rst`` with nothing built on it, at THREADS=8 with
``SIGNOFF_JOBS=10``. It took 197 minutes, against 102 for 95c94d1's run: two CI runs of 21
minutes each ran beside it (at its start, and during the ECO level's sign-off), and the
sign-off's single-threaded layout rule check took most of each level's run. It ended::

    make signoff: SIGNED OFF, all 26 steps passed

This is the whole run at the release commit that ``runs/make_signoff_5.rst`` lacked: there, 25
steps ran at 95c94d1 and the IR-share check of the ECO level at 2f3ed46 on the same build. The
final DEFs have the same MD5 as in that run (lane ``c2af8a32...``, top ``45e9bb34...``, ECO
``0114f9bf...``), and every figure below equals that run's, so ``record`` passed at all three
levels.

The lane's sign-off reports ``lock`` as not applicable: the clone lay in a folder without the
locked limit files beside it, so the check compared nothing. They were put in place while the
top was being built, and the top's and the ECO level's sign-offs, and the release runs of all
three levels (``runs/release_1_2.rst``), each passed ``lock``.

====================== ======= =================================================================
Step                   Verdict Figures
====================== ======= =================================================================
lane-build             PASS    144 s
lane-signoff           PASS    SIGNOFF PASS, 29 checks passed (lock not applicable, above);
                               mutants 26 of 30 and 18 of 20 in control logic; setup +1.538 ns,
                               hold +0.052 ns, 11.74 mW, record 19 of 19; 1,384 s
top-build              PASS    1,907 s; release 1.1's top
top-signoff            PASS    SIGNOFF PASS, 31 checks passed; setup +0.260 ns, hold +0.050 ns,
                               93.84 mW, record 18 of 18; 3,173 s
eco-build              PASS    718 s: patched copy and its synthesis, plan, ECO, fill, stream,
                               picture
eco-signoff            PASS    SIGNOFF PASS, 32 checks passed (lock, frozen and levels among
                               them); setup +0.260 ns, hold +0.050 ns, 93.88 mW, IR 0.76%,
                               mutants 30 of 30 and 17 of 20 in control logic, coverage 99.8%
                               and 99.6%; 55 cells added, 0 removed, 0 moved, 0 resized, 246
                               nets rerouted, 0 router and 0 rule violations; record 18 of 18;
                               3,418 s
check-scan-lane        PASS    4 chains of 922 flops from the STIL, 0 mismatches
check-scan-top         PASS    8 chains of 2,653 and 2,652 flops, 0 mismatches
check-capture-lane     PASS    no unknown unloaded
check-capture-top      PASS    no unknown unloaded
check-xcheck           PASS    no unknown control output after reset
check-hold-share       PASS    lane 0.80%, top 4.58% of cell area (limit 10%)
check-ir-share         PASS    VDD 0.96%, VSS 0.97%, limit 2%
check-flat-timing      PASS    every mode and corner met, 0 unconstrained endpoints
floorplan-lane         PASS    utilization 0.545, longest hop 78 um
floorplan-top          PASS    utilization 0.540, chains of 2,653 and 2,652, longest hop 193 um
check-bist-tap         PASS    the 1.1 SVF's compare passes on the top's netlist
check-bist-tap-bad     PASS    planted faults decode to the documented macro and address; bad
                               inputs fail for their own reason
check-scan-eco         PASS    8 chains of 2,655 and 2,654 flops from the ECO's STIL, 0
                               mismatches
check-capture-eco      PASS    no unknown unloaded in 8 patterns
check-xcheck-eco       PASS    patched RTL and ECO netlist, no unknown control output after reset
check-hold-eco         PASS    2,403 hold buffers, 4.57% of cell area
check-ir-eco           PASS    VDD 0.96%, VSS 0.97%, limit 2%
check-flat-timing-eco  PASS    every mode and corner met, 0 unconstrained endpoints; worst
                               setup +0.185 ns (tap, slow), hold +0.050 ns (fast)
floorplan-eco          PASS    utilization 0.541, chains of 2,655 and 2,654, longest hop 193 um
check-bist-tap-eco     PASS    the ECO's SVF (IDCODE 2A3DE001) passes and finds a planted fault;
                               1.1's SVF fails on the ECO's netlist on its IDCODE alone
====================== ======= =================================================================

The excerpts in ``runs/excerpts/``, the ECO's routed picture and the worst paths in
``runs/worst_paths_1_2.rst`` are from 95c94d1's run; this run's layouts are the same files.
The bad-input targets, the hand-off and the release runs that followed in the same clone are in
``runs/release_1_2.rst``.
