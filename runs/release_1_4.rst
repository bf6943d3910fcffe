Release 1.4
===========

Release 1.4 is release 1.2's function with four repairs, and a new layout of the top made from
that RTL; the lane is release 1.2's, with the same layout (final DEF MD5 ``c2af8a32...``):

- Waiting drops are kept as runs in marker order in each front end and in the scheduler (up to
  65,535 a carrier), so no drop merges with another (commits f618018, 9208ddb; benches
  ``drops_sched_tb`` and ``drops_fe_tb``).
- Descriptor data is cleared only by the core reset, so ``rst_axi_n`` after a write never queues
  zeros (``reset_axi_desc_tb``).
- The AXI slave takes the core reset at ``clk_axi`` edges (``reset_core_axi_tb``).
- The AXI slave takes its own reset at ``clk_axi`` edges too, and the front ends' slot and drop
  data has no reset, so no reset's assertion reaches the descriptor hand-off or the core's copies
  of the slot data between two edges (commit 71ecabd; ``reset_edge_tb`` and the reset crossing
  check, ``doc/verification.rst``).

Each repair's bench failed on the RTL before it and passes on this one. ``ID`` and the IDCODE keep
release 1.2's values.

Layouts of the top
------------------

All at THREADS=8 in the working build, from ``make top-gds``:

#. RTL of 71ecabd, stitch as in release 1.2: flow's final setup +0.546 ns, hold +0.037 ns.
   ``signoff run signoff/izar_dem.toml --record``: SIGNOFF PASS, 30 checks (setup +0.514 ns, hold
   +0.053 ns, 95.58 mW). The floorplan check on its final DEF failed one rule, chain_hops: 225 um
   from ``u_rmw3.comb_gnt[0]`` to ``u_mbist.delay_done[0][5]`` in chain 1. Global placement had
   left nine flops in the 60.48 um gap between ``u_bank3`` and ``u_bank5``, which a chain reaches
   only through the gap's ends; the nearest flops across the bank row lie 207 um apart, so no order
   of that placement within the chain does better, and three extra passes tried on the order
   (reversing a run, moving a run, a flop moved into the gap) found none.
#. Placement blockages over the gaps between side-by-side banks from the floorplan on: the stitch
   left hops of up to 333 um and global route missed setup by 6.3 ns. Stopped at detailed routing.
#. The blockages put over the 60.48 um gaps by the stitch stage, after global placement and before
   its legalization, which moved the 1,175 cells left there to the gaps' mouths (commit aa0efad):
   longest hop 191 um at the stitch and in the final DEF, flow's final setup +0.217 ns, hold
   +0.038 ns, 4.84% hold buffers. This is release 1.4's top (final DEF MD5 ``1f2446f8...``);
   ``signoff run --record``: SIGNOFF PASS, 30 checks (``excerpts/izar_dem_1_4_signoff.txt``).

Clean make signoff
------------------

``make signoff`` ran from a clean clone of aa0efad, with nothing built, at THREADS=8 and
``SIGNOFF_JOBS=5``, with CI beside it for its last fifteen minutes. It took 54 minutes and
ended::

    make signoff: SIGNED OFF, all 18 steps passed

While its top was being signed off, the clone was fast-forwarded to 5898151, whose
``runs/signoff.csv`` holds the final layout's figures from the working build's ``--record`` run;
the commits between change documents and run records only. The final DEFs have the same MD5 as the working build's (lane
``c2af8a32...``, top ``1f2446f8...``) and every figure below equals the working build's runs, so
``record`` passed at both levels. Both sign-offs report ``lock`` as not applicable, because the
clone lay in a folder without the locked limit files beside it; the working build's runs and the
release runs below compared it and passed.

========================== ======= =================================================================
Step                       Verdict Figures
========================== ======= =================================================================
lane-build                 PASS    69 s
lane-signoff               PASS    SIGNOFF PASS, 29 checks passed (lock not applicable); setup
                                   +1.538 ns, hold +0.052 ns, 11.73 mW, 20,136 cells synthesized
top-build                  PASS    904 s
top-signoff                PASS    SIGNOFF PASS, 30 checks passed (lock not applicable); setup
                                   +0.140 ns, hold +0.035 ns, 94.07 mW, 33,339 cells synthesized,
                                   805,802 um2 of cells; crossings 19 of 19, rtl and equiv 6 of 6,
                                   lines 99.6%, branches 99.4%, mutants 30 of 30 and 17 of 20
check-scan-lane            PASS    four chains of 922 flops shifted, 0 mismatches
check-capture-lane         PASS    no cell captured an unknown
floorplan-lane             PASS    utilization 0.535 after placement, longest hop 78 um
check-current-density-lane PASS    0.057 of the limit at most
check-scan-top             PASS    eight chains of 2,705 or 2,706 flops, 0 mismatches
check-capture-top          PASS    21,643 cells unloaded in each of 8 patterns, no unknown
check-xcheck               PASS    no control output unknown after reset, RTL and netlists
check-hold-share           PASS    lane 0.80%, top 4.84% (2,720 hold buffers)
check-ir-share             PASS    VDD 0.85%, VSS 1.08% at 1.25 times the workload
check-flat-timing          PASS    setup +0.380 ns in func, bist; +0.165 ns in tap; hold +0.035 ns
floorplan-top              PASS    utilization 0.542 after placement, longest hop 191 um
check-current-density-top  PASS    0.490 of the limit at most (VDD, Metal1)
check-bist-tap             PASS    done 1, fail 0 on the final netlists
check-bist-tap-bad         PASS    each planted fault read as documented
========================== ======= =================================================================

The worst setup slack in sign-off, +0.140 ns, is from the core reset synchronizer into lane 3's
reset pin, as the lane's timing view gives that pin; flat timing across the hierarchy reads that
path with more slack (table above).

Other checks
------------

- CI (``.ci/run`` in a clean clone of 1ab5aff with an empty environment but PATH and the kit's
  variables): ``15 passed, 0 failed`` in 563 s, the reset crossing check and its bad input among
  them.
- ``make unit``: 15 of 15; ``make bench`` and ``make bench-4state``: 12 of 12 runs each (working
  tree of 71ecabd).
- ``make check-reset-crossings``: PASS, 22,034 registers and macro pins, 12,082 crossing bits in
  490 groups, 17 synchronizer first stages and 473 listed; ``make check-reset-crossings-bad``
  failed as it must, with 34 unlisted groups, the descriptor hand-off and the core's slot window
  among them.

Bad inputs and hand-off
-----------------------

In the clone, after ``make signoff``:

- ``make checks-bad`` (exit 0) and ``make check-floorplan-bad`` (exit 0): each project check failed
  on its bad input for its own reason (scan shift, capture, unknown outputs, hold share, IR share,
  flat timing, current density, BIST through the TAP, floorplan). ``checks-bad`` did not yet hold
  ``check-reset-crossings-bad``, which CI ran (above) and which the target now holds.
- ``make handoff`` (exit 0) wrote ``build/handoff/eq_lane/`` (16 files) and
  ``build/handoff/izar_dem/`` (31 files), each with a ``MANIFEST.tsv`` that names release 1.4,
  the level and commit 1ab5aff. The top's stream has 478 cells with the lane placed four times;
  the routing trial routed all 67 decoder pins with no router violation; the delivered constraints
  gave sign-off's slack within 5 ps in 24 of 24 lane figures and 30 of 30 top figures; the feed
  currents add up to the sign-off power at each rail (78.39 mA over five feeds).
- ``make handoff-check-bad`` (exit 0): each bad copy failed as it must, the last on constraints
  without their reference pins (hold off by 2.89 ns).

Release runs
------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` ran in the working tree at
1ab5aff, side by side at ``-j 3`` (lane) and ``-j 6`` (top), on the working build, whose final
DEFs have the same MD5 as the clean run's. They ran there rather than in the clone because the
working tree has the locked limit files beside it, so ``lock`` is compared; the first attempt in
the clone reported it not applicable and was stopped.

============== ========================================================== ======= =========================================
Level          Verdict                                                    Time    Excerpt
============== ========================================================== ======= =========================================
eq_lane        SIGNOFF PASS eq_lane: 30 passed; not applicable: frozen,   1,392 s ``excerpts/release_1_4_eq_lane.txt``
               rebuilt, levels, faults
izar_dem       SIGNOFF PASS izar_dem: 31 passed; not applicable: frozen,  1,569 s ``excerpts/release_1_4_izar_dem.txt``
               rebuilt, faults
============== ========================================================== ======= =========================================

Each passed ``lock``. Every figure equals that of the same level's sign-off in the clean ``make
signoff``. By the sign-off command's own rule for a release of over 10,000 cells, the layout rule
check ran the kit's main rules without its extra rules and without density, as
``doc/integration.rst`` tells the chip team.
