Release 1.3: spare cells on the routed lane and top of release 1.2
===================================================================

Release 1.3 readies the base layers for tapeout. Spare cells are added to release 1.2's routed
lane and top as ECOs, levels ``eq_lane_eco1`` and ``izar_dem_eco2``, so that a later fix can be
made in the metal and via layers alone (``doc/spec.rst``, Floorplan, Spare cells). Function, ports,
pins, outline, the place of every released cell, the clock trees, the scan chains and the
constraints stay as in release 1.2. ``spares.mk`` runs the stages below on copies of the start
levels' ``final.odb``.

What the ECOs do
----------------

The plan (``flow/spares.py``) reads the start level's final DEF and LEFs. It counts the released
standard cells without fill, takes 2% of them, places three pools of 98 cells at the top at the
median place of the register block's and each front end's registers, and spends the rest on
12-cell clusters on a grid. The grid's pitch is the widest at which enough points lie among
registers (at least 8 within about 30 um), on a row and clear of every macro's halo by 10 um in
the lane and 20 um at the top; surplus points with the fewest cells round them are dropped.

=========================== ================ ================
Figure                      ``eq_lane_eco1`` ``izar_dem_eco2``
=========================== ================ ================
released standard cells     23,212           43,256
pools                       none             3 of 98 cells
grid clusters, pitch        39, 138 um       48, 169 um
spare and tie cells         468 (2.02%)      870 (2.01%)
tie nets                    156              270
spare cell area             7,005 um2        14,631 um2
farthest moved by the       28.2 um          48.5 um
legalizer (mean)            (5.7 um)         (7.2 um)
=========================== ================ ================

The spare stage (``flow/spares.tcl``) takes out the fill, locks every released instance, creates
the spares at their targets, legalizes them into the nearest free sites, checks that each lies
within 40 um (lane) or 60 um (top) of its target with every input on a tie, marks them
dont-touch, writes the spare map, routes the tie nets with an incremental global route and the
detailed router, and fails if a released instance moved, turned or went. None did. The final
stage (``flow/spares_finish.tcl``) fills the rows again, checks routing, antennas and wiring and
runs the rule check that leaves out tied spare flops' endpoints; it left out none, since a
tied pin is a constant to the timer and no spare endpoint was listed.

At the top the plan also joins three supply straps to their TopMetal2 wires (below), and the
spare stage adds the extensions and vias with the spares, before the tie nets are routed.

Runs
----

Both levels were built on this machine at THREADS=8 from release 1.2's routed databases of the
clean ``make signoff`` of 2f3ed46 (the same final DEFs, by MD5, as that run's), and each was signed
off once with ``--record`` in the working build, the lane beside the top. The spare stage took
about 2 minutes in the lane and 5 at the top, the final stage 1 and 2.

============================== ============================ ============================
Check                          ``eq_lane_eco1``             ``izar_dem_eco2``
============================== ============================ ============================
sign-off                       SIGNOFF PASS, 30 checks      every check passed but lvs
                               and drc (below); goals and
                               record wait for drc
frozen (sign-off)              468 cells added, 0 removed,  passed: the 96 tied flops
                               allowed by the spare
                               exception; counts wait for
                               the run's end
                               0 moved, 292 nets rerouted;
                               the 39 tied flops allowed by
                               the spare exception
router violations, antennas    0, 0                         0, 0
wiring faults (loops)          6 (5 on tie nets, 1 as in    5 (2 on tie nets, 3 as in
                               release 1.2)                 release 1.2)
floorplan and scan check       pass: utilization 0.551, 39  pass: utilization 0.543, 96
                               spare flops outside the      spare flops outside the
                               chains, every pin on its tie chains, every pin on its tie
============================== ============================ ============================

The top's run read the lane's sign-off while the lane's own ``--record`` run, started a minute
before it, was emptying and rewriting ``build/signoff/eq_lane_eco1``, so its lvs check found no
run that shows the lane clean::

    ERROR lvs          12 of 13 items passed, 3085 s
            error inside/eq_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Run again alone once the lane's run had passed (``--only lvs,levels``, its own ``--out``), both
passed: ``PASS  lvs  12 of 12 items`` with the lane ``passed in build/signoff/eq_lane_eco1/
report.json``, and ``PASS  levels``. ``make signoff`` signs the spare lane off before the spare
top starts.

The top's drc check runs the kit's extra rules as well, in six tiled decks beside the main ones;
together they held 37 GB, which is why ``make signoff`` now runs this level's sign-off alone. Four
of the six extra decks (1, 2, 4 and 5) ended with no marker, and so did the main deck's front-end
and well rules. Its back-end rules, which in release 1.2's top found nothing, found 6,144 markers
of one rule in this run::

    metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)

Each lies on a Metal1 pin shape inside the kit's own SRAM layouts that the lanes' stream holds:
4,096 in ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and 2,048 in ``RM_IHPSG13_1P_256x32_c2_bm_bist``,
1,536 in each lane (for example cell ``RM_IHPSG13_1P_BLDRV`` at (1690.169, 3558.74) um in
``u_lane1``), read by locating every marker of the marker file in the checked stream. The same
SRAMs are kit black boxes in the lane's own run, whose full deck found nothing, and so are the
top's own banks and buffers. The rule is listed in ``signoff/pending`` with a ``tool:`` reason.
The run ended after 277 minutes (the drc check alone 16,589 s) with ``SIGNOFF FAIL``: 28 checks
passed (goals among them: 870 cells added, none removed or moved), and drc, lvs and levels
failed. drc failed on ``rule/metal1_pin_Offgrid`` alone; every extra deck ended with no marker.
levels failed for the reason lvs did ("no run of its own has judged this GDS"), and for the same
reason the power check counted each lane by its Liberty alone and gave 46.94 mW against release
1.2's 93.88 mW, so the figures that this run wrote were not committed as the top's record row.

Before and after
----------------

Release 1.2's figures come from its clean ``make signoff`` (2f3ed46, ``runs/make_signoff_6.rst``),
release 1.3's from the runs above.

============================== ============== ============== ============== ==============
Figure                         lane 1.2       lane 1.3       top 1.2        top 1.3
============================== ============== ============== ============== ==============
setup slack, every mode        +1.538 ns      +1.538 ns      +0.260 ns      +0.260 ns
hold slack, every mode         +0.052 ns      +0.052 ns      +0.050 ns      +0.050 ns
cell area                      415,679 um2    422,684 um2    757,980 um2    772,611 um2
utilization (sign-off)         54.5%          55.1%          54.8%          not read
power, workload                11.74 mW       11.74 mW       93.88 mW       not read
wire length                    1.0945 m       1.0986 m       4.678 m        not read
clock slew, worst              118 ps         118 ps         94 ps          not read
hold buffers                   0.80%          0.79%          4.57%          4.49%
worst current density          0.057          0.057          1.149          0.524
============================== ============== ============== ============== ==============

Current density
---------------

``scripts/current_density.py`` read sign-off's currents of each rail, scaled to 1.25 times the
workload's power, against the technology LEF's limits per um of width and per cut (the kit's
process specification gives the cut limits per via). On release 1.2's top it failed on one rail::

    density: VDD  Metal1      1.149     0.5056     0.440  0.440 um wide (wire 0.44)  (22.490 2441.880) to (22.750 2441.880)

The VDD strap of the west channel beside the north lanes (TopMetal1 at x 6.2 um) began at
y 2441.25 um, one row above the end of the core's VDD straps (y 2442.51 um, below the lanes), and
the north arm's grid met the rest only through that Metal1 rail and the rail at the east channel's
strap (x 1805.12 um, 0.69 of its limit). The spare top's plan extends each TopMetal1 strap that
ends short of its net's next TopMetal2 wire, by at most 80 um and where no macro or other metal
lies within 2.5 um, and joins it with the grid's own via: VDD at x 6.2 and 1805.12 um down to
the wire at y 2373.78 um, and VSS at x 1846.16 um down to y 923.78 um. Every other strap end that
falls short is under a lane. The check first read each extension and its strap as two shapes and
failed on the solver's segment across them; it now takes a straight run of abutting shapes of one
width as one wire.

On the spare top's first sign-off currents the worst VDD Metal1 segment is the same rail, now at
0.524 of its limit (0.231 mA), and no other layer or rail exceeds 0.227 (VSS Metal1):

============ ============ ============ ============ ============
Rail, layer  lane 1.2     lane 1.3     top 1.2      top 1.3
============ ============ ============ ============ ============
VDD Metal1   0.057        0.057        1.149        0.524
VSS Metal1   0.056        0.055        0.257        0.227
TopVia2      none         none         0.118        0.080
TopMetal2    none         none         0.130        0.084
============ ============ ============ ============ ============

The top's figures were read from the run's currents with the check's power cross-check still
waiting for the run's report, which the check needs before it can pass.

Project checks
--------------

The project's own checks ran on both final layouts, sign-off's netlists where its runs had
written them: scan shift through every chain from each level's STIL, the four-state capture with
the SRAMs unknown, the unknown-output check of both netlists, the hold share (0.79% and 4.49%),
the floorplan and scan check (39 and 96 spare flops outside the chains, every tied pin on its tie
cell), BIST through the TAP with and without a planted fault, and flat timing of the top with the
lanes' netlists and parasitics. All passed. Flat timing met every mode and corner (worst setup
+0.186 ns in tap mode at the slow corner, hold +0.050 ns), left out no spare endpoint, and found
no unconstrained endpoint; in shift and capture ``u_sched.u_slot_sync.stage1``'s D pin is bounded
by the reset ports' maximum delay alone, as in release 1.2, where the check's old reading of the
timer's count had hidden it.

What failed on the way
----------------------

- The first plan at the top put 53 grid points where a window held 20 cells of any kind, so
  points fell in the channels between the east lanes and the banks, among repair buffers alone,
  and the share came to 2.15%. Points now need 8 registers near them, and the pitch is the widest
  that gives enough points, less those with the fewest cells round them: 48 points, 2.01%.
- The first plan took 96 s at the top, testing every row for every point; rows are now indexed
  by height (6 s).
- A make run of the top's spare stage was stopped and started again while its first stage was
  still running, and the two wrote the same files for a minute; the stage was run again from
  the start database.
- The spare lane's first sign-off failed ``record`` alone, as the level had no row; its second,
  with ``--record``, passed.

Not yet run
-----------

The clean ``make signoff`` of release 1.3's commit (all five levels from a clean checkout), the
spare top's IR share and current density with a run's report, the top's record row, and the
release runs.

Hand-off comparison
-------------------

``make handoff`` of release 1.3 (10 minutes on 4 threads, on this working build) passed its own
checks (slack 24 of 24 and 30 of 30 within 5 ps, 67 decoder pins routed), and
``handoff-check-bad`` and ``handoff-compare-bad`` failed on their bad inputs as they must.
``make handoff-compare`` failed with 25 problems. LEF, STIL and SVF are identical to 1.2's, the
netlists differ by the spares alone (lane 468 instances and 156 nets, top 870 and 270), the GDS
by exactly those cells, and the SPEF by the spare nets and small capacitance changes (at most
5.22 fF). All nine SDC files differ: the register that ``-reference_pin`` names for clk_core's
mean arrival moved, since rerouted clock nets shift the arrivals. 16 of 18 Liberty views move a
timing value by more than 5 ps: at most 7.4 ps in the lane (``scan_out[1]`` clock to output, slow
corner) and 36.2 ps at the top (``clk_fe`` minimum period, slow corner; ``s_axi_wdata[26]`` setup
27 ps, ``irq`` 20.6 ps). The cause of the top's changes has not been traced.
