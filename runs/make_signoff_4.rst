Fifth clean make signoff: both levels signed off
================================================

Commit c587764
--------------

``make signoff`` ran from a clean checkout of c587764 at THREADS=8 and took 68 minutes. Since
release 1.0 (b721610, ``runs/make_signoff_3.rst``) the head lockup latches of the top's chains
sit between their lane's scan-out pin and their first flop (c9222b2), the top's ECO checks and
splits clock nets whose routed wire slows register clock pins past the tree's bound (09cc71c),
the testbench compares the carriers' test-mode runs after a core reset pulsed with the clocks
stopped (ef7f7ba), and the top's recorded figures were renewed from the rebuilt layout
(c587764). The RTL is that of release 1.0. The run ended ``SIGNED OFF, all 16 steps passed``:

==================== ======= =================================================================
Step                 Verdict Figures
==================== ======= =================================================================
lane-build           PASS    102 s
lane-signoff         PASS    SIGNOFF PASS, 30 checks passed; mutants 26 of 30 (bar 26) and 18
                             of 20 in control logic; setup +1.538 ns, hold +0.052 ns,
                             11.74 mW, record 19 of 19
top-build            PASS    1,034 s; ECO clean after two rounds, one clock leaf split in each
top-signoff          PASS    SIGNOFF PASS, 31 checks passed (levels, clocks 70 items,
                             electrical 46, slack 114, drc, lvs, record 18 of 18 among them);
                             setup +0.260 ns, hold +0.050 ns, 93.84 mW, IR 0.75% (VDD) and
                             0.76% (VSS)
check-scan-lane      PASS    4 chains of 922 flops from the STIL, 0 mismatches
check-scan-top       PASS    8 chains of 2,653 and 2,652 flops, test mode set and cleared
                             through the STIL's TAP sequence, 0 mismatches
check-capture-lane   PASS    no unknown unloaded in 8 patterns
check-capture-top    PASS    no unknown unloaded in 8 patterns
check-xcheck         PASS    no unknown control output after reset
check-hold-share     PASS    lane 0.80%, top 4.58% of cell area (limit 10%)
check-ir-share       PASS    VDD (0.0161 + 0.7524) x 1.25 = 0.96%, VSS 0.97%, limit 2%
check-flat-timing    PASS    every mode and corner met, 0 unconstrained endpoints (worst setup
                             +0.190 ns in tap at the slow corner, hold +0.050 ns at the fast)
floorplan-lane       PASS    utilization 0.545, longest hop 78 um
floorplan-top        PASS    utilization 0.540, chains of 2,653 and 2,652, longest hop 193 um
check-bist-tap       PASS    the SVF's compare passes; status done 1, fail 0
check-bist-tap-bad   PASS    planted faults decode to the documented macro and address
==================== ======= =================================================================

Excerpts of both sign-off reports are in ``runs/excerpts/``; the pictures
``runs/izar_dem_routed.png`` and ``runs/eq_lane_routed.png`` are the routed levels of this run,
reduced to 256 and 128 colours with ImageMagick's ``convert``.

Same layout as the rebuild
--------------------------

The final DEFs of this run have the same MD5 as those of the rebuild in which the figures were
recorded (lane ``c2af8a32...``, the lane of b721610 unchanged; top ``45e9bb34...``, the rebuild of
09cc71c), so ``record`` passed at both levels with the renewed figures.

Bad inputs, hand-off and release runs
-------------------------------------

In the same clone, after ``make signoff``:

- ``make checks-bad`` (exit 0): the scan shift failed on each broken chain, the wrong test mode
  and the cut description at both levels; the capture run failed on the capture registers of
  ``u_surv`` (lane) and ``u_bank5`` (top) alone; the unknown-output check failed on
  ``job_ready`` of the broken lane; the hold-share, IR-share and flat-timing checks failed on
  their bad inputs; BIST through the TAP failed without a top netlist, with a fault planted and
  none expected, on a broken lane connection and with the wait cut or stretched.
- ``make check-floorplan-bad`` (exit 0): the floorplan check failed on each broken rule.
- ``make handoff`` (8 minutes, exit 0): 15 files for the lane and 30 for the top in their
  ``MANIFEST.tsv``, with commit c587764. The top's stream has 476 cells; its LEF matched the
  final DEF (the L as one ``OVERLAP`` polygon, 269 pins on their edges, the 67 notch pins
  reachable, the ten feed points on the supply pins); the routing trial routed all 67 decoder
  pins with no router violation; the delivered constraints gave sign-off's slack within 5 ps in
  24 of 24 lane figures and 30 of 30 top figures.
- ``make handoff-check-bad`` (exit 0): the stream and abstract checks failed on each bad copy.
- ``signoff run signoff/eq_lane.toml --release --out build/release/eq_lane``: SIGNOFF PASS, 30
  checks passed.
- ``signoff run signoff/izar_dem.toml --release --out build/release/izar_dem``: SIGNOFF PASS, 31
  checks passed.

With nothing open at either level under the release bars, commit c587764 is release 1.1. Its
RTL is that of release 1.0 (b721610).
