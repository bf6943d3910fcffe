Release 1.5
===========

Release 1.5 is release 1.4 with one repair, and a new layout of the top made from that RTL; the
lane is release 1.2's, with the same layout (final DEF MD5 ``c2af8a32...``).

The repair (commit 0647f81): a read answer through the AXI slave or the TAP took a value that the
core reset clears at once into a register that it does not clear, so a reset near the taking edge
could answer a mixture of the value before the reset and the reset value, and a failing part's
MBIST_STATUS could read 0x00001, done without its failure fields.

- The AXI slave samples a read at the ``clk_axi`` edge that performs it and answers at the fourth
  edge after that. For ``DROPS0``, ``DROPS1``, ``BLOCKS``, ``QLEVEL`` and the ``LANEn_STAT``
  registers it answers 0 in place of the sample if ``core_run``, its view of the core reset, was
  low at any of those five edges; ``core_run`` falls by the fourth edge after any assertion before
  the edge after the sample. Every read now takes four more cycles.
- The TAP samples the failure fields once its synchronized done level is high, and shows done only
  after the level has stayed high for four more ``tck`` edges; a reset asserted before the edge
  after the sample has brought the level low by then, and the sample is dropped.

Tests (commits 09c07b8 and 908a91f, ``doc/verification.rst``):

- ``read_reset_tb`` (unit bench) clears the core's registers in the bench with bits 0xA5A5A5A5 4 ns
  late and reads each core register at 138 reset offsets around the sampling edge. On the RTL of
  53a7970 (release 1.4) every core register answers a mixture four times, ``DROPS0`` 0x00A5 among
  them; on 0647f81 it passes with 3,371 checks.
- ``bist_reset_read`` (top bench, behind the second ``bist_fault`` run) asserts ``rst_core_n`` 1 to
  4 TCK rises before a status capture in five trials. On 53a7970 three trials read 0x00001; on
  0647f81 three read the failing result and two 0. Run alone with the stuck bit at word 50 of macro
  11 it reads 0x0192F or 0 likewise, and 0x00001 on 53a7970.
- ``make check-reset-crossings`` passes without the two read-answer entries; the two sampling
  registers are listed instead, with the reason that a disturbed sample is never answered.
  ``make check-reset-crossings-reads-bad`` puts back release 1.4's read path and fails on
  ``s_axi_rdata`` and ``u_tap.dr_shift``, as it must.
- ``drop_runs`` (top bench, behind ``reuse``): the mutation draw of the new RTL holds a control
  mutant in the scheduler's drop runs (run 1's start number, bit 2, inverted) that no run caught,
  because no run left more than one run of drops waiting. The new run leaves four waiting on each
  carrier; it fails with the mutant planted in a copy of the RTL and passes on the tree.

``ID`` and the IDCODE keep release 1.2's values.

Layouts of the top
------------------

Both at THREADS=8 in the working build, from ``make top-gds``:

#. RTL of 0647f81, stitch as in release 1.4: flow's final setup +0.325 ns, hold +0.049 ns. The
   floorplan check on its final DEF failed chain_hops: 215 um from
   ``u_sched.g_carrier[1].u_carrier.job_win[1]`` at (1842, 1227) to ``u_dec_out.out_data[58]`` at
   (1849, 1019) in chain 6. All four east chains reach the southwest part of the top through the
   26 um channel between bank 4 and lane 2, which holds about fifteen flops, and sharing the walk by
   region left chain 6 that jump while other chains held the flops between. The sign-off run on it
   was stopped.
#. The stitch then trades flops between chains where a hop is over ``scan_long_hop`` (commit
   539af61, ``doc/floorplan_top.rst``, Scan chains): two trades, longest hop 173 um at the stitch and
   in the final DEF, flow's final setup +0.174 ns, hold +0.056 ns, 4.44% hold buffers. This is
   release 1.5's top (final DEF MD5 ``4f70666f...``). ``signoff run signoff/izar_dem.toml -j 6
   --record``: every check passed but ``levels``, which failed because the working build's lane
   sign-off predated the RTL change (the lane's configuration reads ``rtl/top/regs.sv`` and
   ``tap.sv``); setup +0.151 ns, hold +0.051 ns, 94.75 mW. Its figures are ``runs/signoff.csv``
   (commit 99335a5). The lane was signed off again in the working build (SIGNOFF PASS, 30 checks)
   before the release runs.

Mutation draws
--------------

The function checks of the top on the RTL of 09c07b8 (``signoff run signoff/izar_dem.toml --only
lock,design,bench,coverage,mutants -j 4``, in its own folder) passed with 30 of 30 mutants and 16
of 20 in control logic: beside release 1.2's three control survivors, the draw of the new RTL held
``sched_carrier.sv`` line 377 (bit 2 of drop run 1's start number inverted), which no run caught.
The ``drop_runs`` run (908a91f) catches it; in the clean run below the top caught 17 of 20. At the
lane the draw holds a new control survivor, ``march_engine.sv`` line 115 (``run_end`` ignored in the
read enable), which no port shows under release 1.5's TAP (``doc/verification.rst``, Mutants). A
scratch copy of the tree with that mutant planted in every March engine and a probe on the
collector ran ``bist``: the core's failure fields changed after done in test mode, and the run
passed, since the TAP shows the fields sampled when it first saw done.

Clean make signoff
------------------

``make signoff`` ran from a clean clone of c41c2c5, with nothing built, at THREADS=8 and
``SIGNOFF_JOBS=5``, with the working build's lane sign-off and then CI beside it. It took 59
minutes and ended::

    make signoff: SIGNED OFF, all 18 steps passed

The final DEFs have the same MD5 as the working build's (lane ``c2af8a32...``, top
``4f70666f...``), and ``record`` passed at both levels against ``runs/signoff.csv``. Both sign-offs
report ``lock`` as not applicable, because the clone lay in a folder without the locked limit
files beside it; the release runs below compared it.

========================== ======= =================================================================
Step                       Verdict Figures
========================== ======= =================================================================
lane-build                 PASS    66 s
lane-signoff               PASS    SIGNOFF PASS, 29 checks passed (lock not applicable); setup
                                   +1.538 ns, hold +0.052 ns, 11.72 mW, 20,136 cells synthesized;
                                   mutants 26 of 30 and 17 of 20
top-build                  PASS    833 s
top-signoff                PASS    SIGNOFF PASS, 30 checks passed (lock not applicable); setup
                                   +0.151 ns, hold +0.051 ns, 94.71 mW, 33,594 cells synthesized,
                                   807,996 um2 of cells; crossings 19 of 19, rtl and equiv 6 of 6,
                                   lines 99.6%, branches 99.3%, mutants 30 of 30 and 17 of 20
check-scan-lane            PASS    four chains of 922 flops shifted, 0 mismatches
check-capture-lane         PASS    no cell captured an unknown
floorplan-lane             PASS    utilization 0.535 after placement, longest hop 78 um
check-current-density-lane PASS    0.057 of the limit at most
check-scan-top             PASS    eight chains of 2,710 or 2,711 flops, 21,681 in all with the
                                   lanes', 0 mismatches
check-capture-top          PASS    21,681 cells unloaded in each of 8 patterns, no unknown
check-xcheck               PASS    no control output unknown after reset, RTL and netlists
check-hold-share           PASS    lane 0.80%, top 4.44% (2,514 hold buffers)
check-ir-share             PASS    VDD 0.97%, VSS 0.89% at 1.25 times the workload
check-flat-timing          PASS    setup +0.162 ns in func, bist and tap; hold +0.051 ns
floorplan-top              PASS    utilization 0.543 after placement, longest hop 173 um
check-current-density-top  PASS    0.537 of the limit at most (VDD, Metal1)
check-bist-tap             PASS    done 1, fail 0 on the final netlists, SVF compare passes
check-bist-tap-bad         PASS    each planted fault read as documented
========================== ======= =================================================================

The worst setup slack in sign-off, +0.151 ns, is a recovery check from the core reset synchronizer
(``u_rst_core.stage2``) into ``g_lane[1].u_soft_link.entries[2][5]`` at the top; flat timing across
the hierarchy reads +0.162 ns.

Other checks
------------

- CI (``.ci/run`` in a clean clone of c41c2c5, with an empty HOME folder and an environment of PATH
  and the kit's variables only): ``16 passed, 0 failed`` in 727 s, the new step
  ``read-crossings-fails`` among them.
- ``make unit``: 16 of 16; ``make bench`` and ``make bench-4state``: 12 of 12 runs each (working
  tree of 908a91f).
- ``make check-reset-crossings``: PASS, 22,091 registers and macro pins, 11,810 crossing bits in
  487 groups, 17 synchronizer first stages and 470 listed. ``make check-reset-crossings-bad``
  failed as it must (36 unlisted groups, the descriptor hand-off and the core's slot window among
  them), and so did ``make check-reset-crossings-reads-bad`` (10 unlisted groups, ``s_axi_rdata``
  and ``u_tap.dr_shift`` among them).

Bad inputs and hand-off
-----------------------

In the clone, after ``make signoff``:

- ``make checks-bad`` (exit 0, with ``check-reset-crossings-bad`` and
  ``check-reset-crossings-reads-bad`` now among its targets) and ``make check-floorplan-bad``
  (exit 0): each project check failed on its bad input for its own reason.
- ``make handoff`` (exit 0) wrote ``build/handoff/eq_lane/`` (16 files) and
  ``build/handoff/izar_dem/`` (31 files), each with a ``MANIFEST.tsv`` that names release 1.5, the
  level and commit c41c2c5. The top's stream has 474 cells with the lane placed four times; the
  routing trial routed all 67 decoder pins with no router violation; the delivered constraints
  gave sign-off's slack within 5 ps in 24 of 24 lane figures and 30 of 30 top figures; the feed
  currents add up to the sign-off power at each rail (78.93 mA over five feeds). The BIST SVF
  captures the status 2,830 TCK (14,998.9 core cycles) after the start with the wait of 2,817 TCK,
  as before, and the top's STIL describes eight chains of 2,710 or 2,711 cells.
- ``make handoff-check-bad`` (exit 0): each bad copy failed as it must, the last on constraints
  without their reference pins (hold off by 2.63 ns).

Release runs
------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` ran in the working tree at
c41c2c5, side by side at ``-j 3`` (lane) and ``-j 6`` (top), on the working build, whose final
DEFs have the same MD5 as the clean run's, after the working build's lane had been signed off
again. They ran there because the working tree has the locked limit files beside it, so ``lock``
is compared. A commit of documents only (c050d70) landed while they ran.

============== ========================================================== ======= =========================================
Level          Verdict                                                    Time    Excerpt
============== ========================================================== ======= =========================================
eq_lane        SIGNOFF PASS eq_lane: 30 passed; not applicable: frozen,   1,562 s ``excerpts/release_1_5_eq_lane.txt``
               rebuilt, levels, faults
izar_dem       SIGNOFF PASS izar_dem: 31 passed; not applicable: frozen,  1,590 s ``excerpts/release_1_5_izar_dem.txt``
               rebuilt, faults
============== ========================================================== ======= =========================================

Each passed ``lock``. Every figure equals that of the same level's sign-off in the clean ``make
signoff``. By the sign-off command's own rule for a release of over 10,000 cells, the layout rule
check ran the kit's main rules without its extra rules and without density, as
``doc/integration.rst`` tells the chip team.
