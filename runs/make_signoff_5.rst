Sixth clean make signoff: release 1.2 with its ECO level
========================================================

Commit 95c94d1
--------------

``make signoff`` ran from a clean checkout of 95c94d1 at THREADS=8 with ``SIGNOFF_JOBS=10`` and
took 102 minutes. Since release 1.1 (c587764) it also builds the release 1.2 ECO on the routed
top (``runs/eco_1_2.rst``), runs the ECO level's whole sign-off and runs every project check on
the ECO's final layout: 26 steps in all. The lane and the top came out as in release 1.1 (final
DEFs with the same MD5 as c587764's: lane ``c2af8a32...``, top ``45e9bb34...``), and the ECO's as
in the run from which its figures were recorded (``0114f9bf...``), so ``record`` passed at all
three levels.

The run ended ``NOT SIGNED OFF, 1 failed and 0 open of 26 steps``. The step that failed was the
project's IR-share check on the ECO level, and not for its drop: the check guards against a report
of the wrong level by its name, and it wanted ``izar_dem`` where the ECO level's report is
``izar_dem_eco1``::

    ir: VDD (0.0161 + 0.7527) x 1.25 = 0.9609%, limit 2.00%
    ir: VSS (0.0159 + 0.7633) x 1.25 = 0.9741%, limit 2.00%
    ir: build/signoff/izar_dem_eco1/report.json is the report of izar_dem_eco1, not of izar_dem
    ir share: FAIL

Commit 2f3ed46 gives the check the level to expect (``--top-level``) and changes nothing else that
``make`` reads for a build or a sign-off run. The clone was moved to 2f3ed46 while the run's last
three steps (flat timing, floorplan check and BIST through the TAP of the ECO) ran, whose commands
it leaves as they are. In that clone the step was run again on the same build by the step runner of ``make signoff``
(``scripts/signoff_steps.sh run build/signoff_steps check-ir-eco ...``) and passed, and the
summary of all 26 steps then read ``make signoff: SIGNED OFF, all 26 steps passed``. The check
still fails when the top's report is of another level than the one named, and on its bad input
(``make check-ir-bad``).

====================== ======= =================================================================
Step                   Verdict Figures
====================== ======= =================================================================
lane-build             PASS    83 s
lane-signoff           PASS    SIGNOFF PASS, 30 checks passed; mutants 26 of 30 (bar 26) and 18
                               of 20 in control logic; coverage 99.2% and 99.1%; setup
                               +1.538 ns, hold +0.052 ns, 11.74 mW, record 19 of 19
top-build              PASS    1,002 s; release 1.1's top again
top-signoff            PASS    SIGNOFF PASS, 31 checks passed; setup +0.260 ns, hold +0.050 ns,
                               93.84 mW, record 18 of 18
eco-build              PASS    354 s: patched copy and its synthesis, plan, ECO (clean after one
                               round), fill, stream, picture
eco-signoff            PASS    SIGNOFF PASS, 32 checks passed (frozen and levels among them);
                               setup +0.260 ns, hold +0.050 ns, 93.88 mW, IR 0.75% (VDD) and
                               0.76% (VSS), mutants 30 of 30 and 17 of 20 in control logic,
                               coverage 99.8% and 99.6%; 55 cells added, 0 removed, 0 moved, 0
                               resized, 246 nets rerouted; record 18 of 18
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
check-scan-eco         PASS    8 chains of 2,655 and 2,654 flops from the ECO's STIL, 0 mismatches
check-capture-eco      PASS    no unknown unloaded in 8 patterns
check-xcheck-eco       PASS    patched RTL and ECO netlist, no unknown control output after reset
check-hold-eco         PASS    4.57% of cell area
check-ir-eco           FAIL,   failed on the level's name at 95c94d1; at 2f3ed46 on the same
                       PASS    reports VDD 0.96%, VSS 0.97%, limit 2%
check-flat-timing-eco  PASS    every mode and corner met, 0 unconstrained endpoints; worst setup
                               +0.185 ns (tap, slow), hold +0.050 ns (fast)
floorplan-eco          PASS    utilization 0.541, chains of 2,655 and 2,654, longest hop 193 um
check-bist-tap-eco     PASS    the ECO's SVF (IDCODE 2A3DE001) passes and finds a planted fault;
                               1.1's SVF fails on the ECO's netlist on its IDCODE alone
====================== ======= =================================================================

Excerpts of the three sign-off reports are in ``runs/excerpts/``; ``runs/izar_dem_eco1_routed.png``
is the ECO's routed top from this run, reduced to 256 colours with ImageMagick's ``convert``.
The worst paths of the top and the ECO level are in ``runs/worst_paths_1_2.rst``.

The summary above joins 25 steps of 95c94d1 and one step of 2f3ed46 on one build. A whole
``make signoff`` from a clean checkout of 2f3ed46 ran later on another machine and passed all 26
steps with the same final DEFs (``runs/make_signoff_6.rst``).
