Implementation flow
===================

The flow takes each level from its RTL to a placed database in make stages. Each stage is a
script that reads the database of the stage before, does one job and saves its own database
under ``build/LEVEL/``. The tools that run each step are listed in ``tools/README.rst``, which is
the only place that names them. The layout scripts in ``flow/`` use OpenROAD's commands and
variables, and the floorplan, pin and check work is done in Python.

Running it
----------

You run the flow from the repository's root. ``THREADS`` sets the thread count of every tool
(8 by default), and a run repeats exactly at a fixed count.

======================== ================================================================
Target                   Result
======================== ================================================================
``lane-synth``           lane netlist
``lane-place``           lane through detailed placement, then the floorplan and scan check
``lane-modes``           placed lane timing in each mode
``lane-views``           lane abstract and one timing view a corner, for the top
``lane-equivalence``     equivalence of the placed lane netlist with the RTL
``lane-early``           sign-off's early checks on the placed lane
``check-floorplan-bad``  shows that the floorplan check fails on a bad layout
``clean``                removes the levels' build folders
======================== ================================================================

The top's stages are described in ``top.mk``.

The project's own checks, the files for the test team and the hand-off views have targets of
their own, which read what the flow or ``make signoff`` has built. ``CHECK_THREADS`` (4 by
default) sets the threads of the capture, BIST and flat timing simulations.

===================== ================================================== ==================================
Target                Result                                             Needs
===================== ================================================== ==================================
``test-files``        STIL chain description of each level               chains and netlist of both levels
                      (``build/handoff/LEVEL/LEVEL_scan.stil``) and a
                      table of each chain's segments
                      (``build/checks/scan_segments_LEVEL.rst``)
``bist-svf``          memory BIST access sequence in SVF, from the       nothing built
                      TAP's RTL
                      (``build/handoff/izar_dem/izar_dem_bist.svf``)
``checks``            scan shift and four-state capture of each level,   placed levels, and sign-off runs
                      unknown control outputs after reset, hold buffer   of both levels for the IR-drop
                      share, IR-drop shares, flat timing of the top and  shares and flat timing
                      memory BIST through the TAP
``checks-bad``        every check that has bad inputs, run on them; it   placed levels
                      passes only when each check fails for its planted
                      fault (``tests/checks/README.rst``)
``handoff``           release 1.5's hand-off views of the lane and the   a finished ``make signoff``
                      top, checked, with the STIL and SVF files and a
                      manifest, in ``build/handoff/eq_lane/`` and
                      ``build/handoff/izar_dem/`` (``integration.rst``)
``handoff-check-bad`` the abstract, routing trial, stream and            ``make handoff``
                      constraint checks of the hand-off, each on a bad
                      copy of the top's view, which must fail
===================== ================================================== ==================================

Outside ``make signoff`` each check reads sign-off's final netlist and DEF of a level
(``build/signoff/LEVEL/layout/``) when they exist, and else the placed ones. The BIST check tries
the flow's routed netlist (``build/LEVEL/final.v``) before the placed one. The scan shift checks
write the STIL files first, and the BIST checks the SVF file, so that they play the files that
are delivered. ``make handoff`` names every input that is missing and stops before it writes
anything.

``make check-current-density-lane`` and ``make check-current-density-top`` hold each rail of the
lane and the top to the technology LEF's DC current limits, in mA per um of wire width and per via
cut. ``scripts/current_density.py`` reads the current in every wire segment and via
that sign-off's IR run wrote (``build/signoff/LEVEL/ir/NET.current.csv``), checks that the run
was solved at the workload's power and scales the currents by 1.25, as the specification's IR
target does. A segment takes its width from the shape that it lies on in the run's final DEF, or in
an SRAM's or the lane's LEF, and the solver's nodes on cell supply pins count as on the rail that
the pin touches, and a straight run of abutting shapes of one width, such as a strap and its
extension, counts as one wire. The solver gives one via segment for a whole array (two for the widest arrays on
SRAM pins), and the array's cuts share their current. The check prints the worst ratio of current
to limit for each layer and rail with its place, and fails above 1.0, on a segment on no shape, on
a layer with current and no limit, and on a file or line that it can't read. You point ``make
check-current-density`` at another level with ``DENSITY_LEVEL`` and ``DENSITY_DEF``, and ``make
check-current-density-bad`` must see the check fail on a Metal5 segment raised to 10 mA and on a
LEF copy without Via4's limit.

A stage reruns only when the content of its inputs changes. Each stage has a key file that holds
a hash of its scripts, of the settings sections it reads, of the key of the stage before and of
the tool's version. The key is rewritten only when the hash changes, so an edit to the placement
settings reruns global placement and what follows, and leaves synthesis, floorplan and grid as
they are. Deleting a stage's database reruns that stage alone.

Stages
------

============== ================================ ===========================================
Stage          Script                           Saves
============== ================================ ===========================================
synthesis      ``tools/synth.tcl``              ``synth.v``, ``stages/``, area and path reports
floorplan      ``flow/floorplan.py``,           ``outline.tcl``, ``outline.rpt``,
               ``flow/pins.py``,                ``pins.tcl``, ``floorplan.odb``
               ``flow/LEVEL/floorplan.tcl``
power grid     ``flow/LEVEL/pdn.tcl``,          ``pdn.odb``
               ``flow/izar_dem/pdn_joins.tcl``
               (top)
scan swap      ``flow/scan_swap.tcl``           ``scan_swap.odb``
placement      ``flow/global_place.tcl``        ``global_place.odb``, timing reports
stitch         ``flow/LEVEL/stitch.tcl``        ``stitch.odb``, ``scan_chains.txt``
legalization   ``flow/detail_place.tcl``        ``detail_place.odb``, ``placed.def``,
                                                ``placed.v``, timing reports
clock tree     ``flow/cts.tcl``                 ``cts.odb``
repair         ``flow/repair.tcl``              ``repair.odb``, timing reports
global route   ``flow/global_route.tcl``        ``global_route.odb``
route          ``flow/route.tcl``               ``route.odb``
ECO            ``flow/LEVEL/eco.tcl``           ``eco.odb``
final          ``flow/finish.tcl``              ``final.odb``, ``final.def``, ``final.v``
GDS            ``flow/gds.py``                  ``final.gds``, ``routed.png``
views          ``flow/views.tcl``               ``views/eq_lane.lef``,
                                                ``views/eq_lane_CORNER.lib``
============== ================================ ===========================================

Synthesis keeps every register under its RTL name and polarity, so that equivalence and
sign-off can pair registers, and estimates wires from the technology LEF. Scan flops, latches and
the test-enabled clock gate are kept out of synthesis; the clock gates and lockup latches come
from their wrappers.

At the top the grid stage also joins each TopMetal1 strap end that stops short of its net's next
TopMetal2 wire to that wire. The grid generator cuts a strap where a lane or its halo stands, and
the rows beyond such an end then take their current through the Metal1 rails alone. On release
1.2's top one Metal1 rail beside the north lanes carried more than its current density limit for
that reason. ``flow/izar_dem/pdn_joins.tcl`` extends the end along its own track, by at most
80 um and 2.5 um clear of macros and of the other net's TopMetal1 straps, and puts the grid's own
TopMetal1 to TopMetal2 via at the crossing. The stage prints each join and their number.

The scan swap replaces every flop outside the excluded instances (the TAP at the top) with its
scan twin under the same name, and connects the test enable to ``scan_en``. It runs on the
database after the power grid, as a database edit, because the kit's scan replacement does not
run once a grid exists. Until the stitch, each scan flop shifts from its own output, so that no
scan input floats and shows as an unconstrained endpoint.

Placement and legalization stop on an unconstrained endpoint, a macro turned a quarter or left
loose, or a cell supply pin without a net, and every layout stage fails on a constraint that
matches nothing. The check found the stitch's port buffers off the supplies once, which
``global_connect`` after the stitch now mends.

The stitch runs after global placement. It orders all scan flops of the level into one short
path, cuts that path into balanced chains, wires each flop's scan input to the
flop before it, and replaces the tie cell on each scan output with a buffer from the chain's
last flop. No chain ends on a synchronizer's first stage. At the lane the path starts as a walk
round the flops' minimum spanning tree from the flop nearest ``scan_in[0]``, so that no hop is
longer than three tree edges wherever the SRAMs leave gaps in the rows. Two-opt and or-opt moves
over each flop's ten nearest neighbours then shorten it, with hops over ``scan_long_hop``
weighted more and none allowed to grow past the walk's longest (``flow/scan_order_lane.py``). At the
top the stitch first blocks the gaps between the bank columns and legalizes, so that no flop stays
in a gap that a chain could enter only from its ends (*Top floorplan*, Macros), and after ordering it
trades flops between chains where a hop is still over ``scan_long_hop`` (*Top floorplan*, Scan chains). The order is written to
``scan_chains.txt``: a header line for each chain (index, scan-in port, scan-out port, number
of flops), then one line for each element in shift order (instance, clock).

The back end starts at the legalized database. The clock tree keeps the kit's fanout limit of
8 at the leaves and bounds skew (0.15 ns) and slew (0.25 ns, so that every register's clock pin
stays under 150 ps at the typical corner). Repair reads the constraints again behind the tree
and repairs setup and hold in every mode at the slow and fast corners, with 0.1 ns of setup
margin, 0.03 ns of hold margin and 0.1 ns more at the SRAM inputs. It keeps the logic as
synthesized, and after each repair it moves any scan input that a repair hung on a buffer or
inverter pair back behind its flop. Routing uses Metal1 to Metal5, with antenna cells added
where the checker asks. Extraction takes each cut's resistance from the technology LEF, as
sign-off's does, in place of the platform's values, which are about ten times lower. The ECO
stage repairs against parasitics extracted with the kit's rules and scaled as sign-off scales
them (1.12 slow, 0.88 fast). At the top it works in rounds of at most five: each repairs limits
with 25% in hand and timing with 0.05 ns of setup in hand (the port buffers freed for the limit
repair alone), takes apart runs of four or more repair buffers on a path that misses setup (first
round only), splits nets that the open timer finds slow at their loads, routes the changes,
extracts again and counts every miss in the router's timer and every slew over 75% of its limit
in the open timer (``flow/izar_dem/eco_limits.tcl``; the router's timer leaves out a wire's own
spread of the edge, ``tools/README.rst``). The open timer also reads every register clock pin
against the tree's own bound of 0.20 ns at the slow corner: the tree builder clusters sinks by
distance alone, so a leaf can take sinks on both sides of an SRAM, and its routed wire round the
macro then slows the whole leaf. Such a clock net is split, the far half of its slow sinks moving
to a buffer at their centre (``runs/top_scan_hops.rst``, Head latches). The stage fails if a limit
or timing miss, or a clock pin over the bound, is left after the last round
(``runs/top_electrical.rst``). The final stage adds fill
cells without decap, because decap breaks rule M1.b, and writes the database and DEF before any
extraction. The SRAMs carry a 0.22 um Metal1 keep-out so that no wire runs beside their wide
edge metal (rule M1.e). ``make all`` builds the lane from RTL to GDS and views in about two and
a half minutes at 8 threads.

Outputs
-------

=========================================== =================================================
Path                                        Content
=========================================== =================================================
``build/eq_lane/synth.v``                   synthesized lane netlist
``build/eq_lane/detail_place.odb``          placed lane database
``build/eq_lane/placed.def``                placed lane, for sign-off's early checks
``build/eq_lane/placed.v``                  placed lane netlist, scan stitched
``build/eq_lane/scan_chains.txt``           lane chain description
``build/eq_lane/final.def``                 routed and filled lane
``build/eq_lane/final.v``                   routed lane netlist
``build/eq_lane/final.gds``                 lane layout with the cells and SRAMs merged
``build/eq_lane/views/eq_lane.lef``         lane abstract
``build/eq_lane/views/eq_lane_CORNER.lib``  lane timing view at ``slow_1p08V_125C``,
                                            ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``build/eq_lane/*.paths.rpt``               worst paths after each stage
=========================================== =================================================

Lane floorplan
--------------

The lane's width is set by the top. Each arm of the L holds two lanes side by side with a
channel of at most 30 um, in a quarter of about 1.79 mm, so the lane's core is 861.12 um wide
(1,794 sites) and its height follows from the area. ``flow/floorplan.py`` reads the synthesized
netlist, adds the area that the scan flops will take, and sizes the core for 54% of standard
cells and SRAMs:

======================================= ================
Item                                    Value
======================================= ================
standard cells, synthesized             346,770 um2
scan flops in place of 3,810 flops      55,303 um2
SRAMs (256x32 and 256x64)               142,669 um2
core at 54%                             1,008,781 um2
core                                    861.12 x 1171.80 um
die, one row and eight sites of margin  868.80 x 1179.36 um
======================================= ================

These figures are rewritten in ``build/eq_lane/outline.rpt`` at every run. Timing repair during
placement adds buffers, and the placed lane measures 55.6% by the specification's definition.

The lane's ports face the bank strip, so they sit on the south edge in R0, grouped by interface
from west to east: job, sample read, clock and reset, test inputs, soft bits, status, BIST
results and scan. They are on Metal4, two tracks apart. The SRAMs sit at the far (north) edge:
the 256x64 (``u_mdiff``) flush with the north and west core edges in R0, and the 256x32
(``u_surv``) below it in MX, flush with the west edge, so that both face their pins into one
channel of 52.92 um (14 rows). The read-data capture registers and the write drivers of both
macros are placed in that channel. Rows are cut 3.78 um around each SRAM.

The grid has Metal1 rails and vertical TopMetal1 straps (3.2 um wide, 50 um pitch) that run
to the die edge and become the lane's supply pins. Each SRAM gets Metal5 straps (2 um, 20 um
pitch) across its Metal4 supply pins, joined to the TopMetal1 straps above. Signals route on
Metal1 to Metal5.

Settings by stage
-----------------

Each level's settings are in ``flow/LEVEL/settings.tcl``, in one section a stage.

================= ===================================================================
Section           Settings (lane values)
================= ===================================================================
Design            top, flow constraints (``func.sdc``), SRAM masters, block views
Floorplan         utilization 0.54 within 0.03, core width 861.12 um, core space
                  3.84 um by 3.78 um, site and row
SRAMs             north and south masters, pin channel 52.92 um, halo 3.78 um
Pins              Metal4, pitch 0.96 um, 12 um between groups, groups and edges
Routing           Metal1 to Metal5, global-route room 0.65 on Metal2, 0.5 on Metal3,
                  0.15 above
Power             rail 0.44 um, TopMetal1 straps 3.2 um at 50 um, SRAM straps 2 um at
                  20 um
Placement         target density 0.62, scan enable port
Scan              4 chains, no exclusions, no chain end on ``*stage1*``, hops over
                  60 um weighted in the ordering
================= ===================================================================

Constraints
-----------

The constraints are in ``constraints/LEVEL/``, one file for each mode that sources shared files
by clock and interface. Placement times the functional mode. At the lane, test mode, scan
enable and BIST enable are ports under case analysis in each mode, and the link ports, which are
registered on both sides, leave 70% of the period to the top's wire. The synchronized core reset
gets half the period for the lane's reset tree, and the scan ports half the period on each side.

The lane's Liberty views are written from the functional constraints without driving cells,
derates or case analysis: a driver would count into every arc, the top applies its own
derates, and the top's modes need the scan arcs as well as the functional ones.
Each corner's view is written in a session of its own with only that corner's Liberty loaded
(``flow/views.tcl``, and ``flow/handoff/liberty.tcl`` for the hand-off views): with several
corners loaded in one session, the fast view would take the slow corner's clock-to-output and
hide hold misses at the top. In the lane views of the clean ``make signoff`` of 2f3ed46, the
clock-to-output of ``bist_done`` at the smallest load is 1.569 ns in the slow view, 0.971 ns in
the typical and 0.634 ns in the fast one.

The platform's Liberty copies of the 256x64 and 1024x64 SRAMs limit the read-data load to
6.4e-14 pF, a unit slip that no wire meets. The flow reads the kit's own copies, which give
0.064 pF and are otherwise the same, and the constraints set that limit on those pins.

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` reads the placed DEF, the settings, the outline and the chain
description, and holds them to the specification's figures:

============== =========================================================================
Rule           Check
============== =========================================================================
utilization    own cells and SRAMs over the core less the lane outlines, within the
               tolerance of the specified 54% (lane) or 52% (top)
orientation    macros in R0, MX, MY or R180 only
keepout        no standard cell in an SRAM's halo or over a lane
channel        channels between lanes of one arm at most 30 um (top)
pin_sides      each signal pin on its interface's edge
layers         signals up to Metal5 (lane) or TopMetal1 (top), supply pins and grid on
               their specified layers
chain_count    4 chains in a lane, 8 at the top
chain_balance  within one flop and 5%
chain_members  every scan flop in one chain, no plain flop left outside the exclusions
chain_hops     no hop over 200 um between scan elements (ports aside)
chain_ends     no chain ends on a synchronizer's first stage
chain_wiring   each element shifts from the one before, through buffers only
============== =========================================================================

``tests/cases/floorplan_bad/`` holds a small placed lane that breaks seven of these rules, and
``make check-floorplan-bad`` passes only when the check fails on each of them.

Release 1.2 ECO
---------------

Release 1.2 made the window lock (*izar-dem specification*, Window lock, release 1.2) as an ECO
on the routed top of release 1.1, the level ``izar_dem_eco1``. The ECO starts from release 1.1's
routed top, which the tree no longer builds, so the Makefile does not include its make file,
``eco.mk``. That file stays in the tree with the ECO's scripts (``flow/izar_dem_eco1/``), its
patches (``eco/izar_dem_eco1/``) and its sign-off configuration (``signoff/izar_dem_eco1.toml``),
and they run at commit 2f3ed46, where ``make eco-gds`` builds the level and ``make signoff`` signs
it off with release 1.1's lane and top. ``runs/eco_1_2.rst`` records the build.

At that commit ``eco.mk`` applies ``rtl.patch`` and ``bench.patch`` to a copy of release 1.1's
tree and synthesizes the patched top, the reference of the ECO's equivalence. The plan
(``flow/izar_dem_eco1/plan.py``) reads the released top's netlist, DEF and chains, finds each net
that the change taps by its values on 1,024 random vectors, and checks the next-state functions
of the changed registers and of the window copies against the change. It places each copy at the
centre of the front-end loads that it takes over and writes the edits and the new chains. In the
first run (commit 5198894) it planned 47 cells (16 scan flops, 16 multiplexers and 15 other
gates, 2 of them leaf buffers) and moved 13 registers between chains (*Test access*, Chains of
release 1.2). The ECO stage applies the edits to a copy of the released database with every
released cell locked, routes the touched nets again and repairs the new and touched nets alone,
in at most three rounds. In the first run repair added 8 fanout buffers in one round. The level's
sign-off configuration keeps the released DEF's ports, pins, pin order, outline and placement
frozen and allows at most 200 added cells and 1,000 rerouted nets, with none removed or moved.

Release 1.3 spares
------------------

Release 1.3 added spare cells (*izar-dem specification*, Spare cells) as ECOs on the routed
databases of release 1.2: the level ``eq_lane_eco1`` on the lane, and ``izar_dem_eco2`` on
release 1.2's top (``izar_dem_eco1``) with the lanes of ``eq_lane_eco1``. Its levels were built at
commit e2a42e4 but never signed off nor released. Releases 1.4 and 1.5 hold no spare cells, because the
spare plan was made for release 1.2's layouts. ``spares.mk``, which the Makefile does not include,
stays in the tree with the spare scripts (``flow/spares.py``, ``flow/spares.tcl``,
``flow/spares_finish.tcl``, ``flow/spare_rules.tcl``, ``flow/spare_picture.py``,
``flow/eq_lane_eco1/``, ``flow/izar_dem_eco2/``) and the levels' sign-off configurations
(``signoff/eq_lane_eco1.toml``, ``signoff/izar_dem_eco2.toml``). They run at commit e2a42e4,
where ``make spares-gds`` builds both levels from release 1.2's builds. ``runs/spares_1_3.rst``
records the build and its sign-off.

At that commit the plan reads each start level's final DEF and sets 2% of its released standard
cells as spares, in pools beside the top's register block and front ends and in 12-cell clusters
on a sparse grid, with every input tied: 468 cells in the lane and 870 at the top. The spares
stage adds them to a copy of the start database with every released instance locked, routes the
tie nets and fails if a released instance moved. The final stage fills the rows again and applies
the released stages' rules with the endpoints of tied spare flops left out. At the top the plan
also joins three TopMetal1 strap ends to the TopMetal2 mesh. The tops of releases 1.4 and 1.5 make such joins
in its own power grid stage (Stages, above).

Continuous integration
----------------------

``scripts/ci.sh`` runs on every landing. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on the lane and on the top side by side, and beside them the flow: the
lane through placement (``make lane-place``), its equivalence and views, the top's synthesis on
those views, and sign-off's early checks on the placed lane and on the synthesized top. The short
steps meanwhile are the reference model's tests, ``make unit``, ``make check-floorplan-bad``,
``make formal-mutant32`` and ``make formal-mutant32-bad``. The ECO and spare levels take no part.

Whole rebuild and sign-off
--------------------------

``make signoff`` takes the lane and the top from their RTL to GDS, runs the ``signoff`` command on
both levels and then the project's own checks on their final layouts. It runs outside CI. The
steps run side by side as far as the order below allows, up to three at a time, and no two
sign-off runs overlap. ``SIGNOFF_JOBS`` passes a core count to every sign-off run (``-j``, 5 by
default).

============= ======================================= =======================
Step          Command                                 Needs
============= ======================================= =======================
lane-build    ``make lane-gds lane-views``            none
lane-signoff  ``signoff run signoff/eq_lane.toml``    lane-build
top-build     ``make top-gds``                        lane-build
top-signoff   ``signoff run signoff/izar_dem.toml``   top-build, lane-signoff
============= ======================================= =======================

A step starts once the steps that it needs have ended. It is not run, and counts as failed, when
a step that it needs did not pass. The lane's sign-off runs beside the top's build, and the top's
sign-off waits for the lane's, whose run its levels check reads. Each sign-off run writes
``build/signoff/LEVEL/report.json``, and each build step works in its level's build folder. No
two builds of one level's stages run side by side.

The checks form two more lines, each running one check after another. The lane's line starts once
the lane is signed off, and the top's once the top is signed off and the lane's line has ended. A
check whose line's sign-off did not pass is not run and counts as failed. Each check is ``make
FINAL_ONLY=1 NAME``, except the two floorplan checks, which run ``scripts/check_floorplan.py`` on
the final DEF of their level's sign-off run:

============================== ==========================================================
Check                          Report
============================== ==========================================================
``check-scan-lane``            ``build/checks/scan_eq_lane/run.log``
``check-capture-lane``         ``build/checks/capture_eq_lane/run.log``
``floorplan-lane``             ``build/signoff_steps/floorplan-lane.log``
``check-current-density-lane`` ``build/checks/current_density_eq_lane/density.log``
``check-scan-top``             ``build/checks/scan_izar_dem/run.log``
``check-capture-top``          ``build/checks/capture_izar_dem/run.log``
``check-xcheck``               ``build/checks/xcheck_*/run.log``
``check-hold-share``           ``build/signoff_steps/check-hold-share.log``
``check-ir-share``             ``build/signoff_steps/check-ir-share.log``
``check-flat-timing``          ``build/checks/flat_izar_dem/*.rpt``
``floorplan-top``              ``build/signoff_steps/floorplan-top.log``
``check-current-density-top``  ``build/checks/current_density_izar_dem/density.log``
``check-bist-tap``             ``build/checks/bist_tap/*/run.log``
``check-bist-tap-bad``         ``build/checks/bist_tap_bad/*.log``
============================== ==========================================================

``FINAL_ONLY=1`` makes each check read the netlists and DEFs of the sign-off runs
(``build/signoff/LEVEL/layout/``) and fail where those are missing, in place of falling back to
the flow's files. The scan shift checks write each level's STIL description from its chains
first. The unknown-output check runs on the RTL and on the final netlists of both levels. The
IR-drop shares come from the sign-off reports of both levels. The BIST checks play the SVF that
``make bist-svf`` writes from the TAP's RTL (Memory BIST through the TAP, below). The ECO level of
release 1.2 and the spare levels of release 1.3 are not part of the run (Release 1.2 ECO and
Release 1.3 spares, above).

A stage whose inputs have not changed is kept, as in any other run, so a rebuild from nothing
starts from a clean checkout. Each step's output is shown as it runs and kept in
``build/signoff_steps/STEP.log``. A step that fails does not stop the run. At the end a table gives
each step's verdict, time, report and exit status:

======= ======================================================================
Verdict Meaning
======= ======================================================================
PASS    the command exited 0; for a sign-off run, its last line is SIGNOFF PASS
OPEN    a sign-off run ended in SIGNOFF OPEN: everything that failed is listed in
        ``signoff/pending``, so the level is not signed off
FAIL    anything else, a step that was not run included
======= ======================================================================

The last line reads ``make signoff: SIGNED OFF`` only when every step passed, and make then
exits 0. Any FAIL or OPEN gives ``make signoff: NOT SIGNED OFF`` and a non-zero exit. With
``build/signoff_steps/`` removed, ``make -n signoff-steps`` lists every step's command without
running it.

Memory BIST through the TAP
---------------------------

``make check-bist-tap`` plays the memory BIST access sequence
(``build/handoff/izar_dem/izar_dem_bist.svf``, which the target writes first, as
``make bist-svf`` does) on the top's netlist, with the lane's netlist at each of the four lane
instances, in the four-state simulator. The cells are the kit's Verilog models without timing, and the SRAMs are the
testbench's models (``tb/models/``), which plant stuck bits given as ``+bist_fault``.
``scripts/bist_tap.py`` turns the SVF into one vector a TCK period, with ``trst_n``, ``tms`` and
``tdi`` and the ``tdo`` and ``tdo_en`` expected. The bench (``tb/bist_tap_tb.sv``) resets the
functional domains, runs ``clk_core`` at 106 MHz and ``tck`` at 20 MHz, and applies and compares
the vectors on the falling edge of ``tck``. The script then reports the SVF's compare statement by
statement and decodes the two status reads, the one after the run and the one held after
``bist_en`` is cleared.

A part without faults passes only by the SVF's own compare. A part with planted faults passes the
check only when the compare fails at the status reads and both reads decode to the expected macro
and address. The script fails when an input is missing, when a netlist lacks its module, SRAMs or
lanes, on an SVF statement that it does not play, when a planted fault matches no SRAM instance,
and when the simulation stops early or runs past 10 minutes.

Before it simulates, the script checks that the SVF captures the status fewer than the
specification's 15,000 core cycles after the Update-DR that sets ``bist_en``. The file of the
tree's TAP captures it 2,830 TCK (14,999 core cycles) after, as did those of releases 1.1 and
1.2. The check does not measure how long the March test runs. It shows only that every macro
has finished by that capture, because a run that has not reads ``done`` as 0 and fails the
compare.

``make check-bist-tap`` makes the run without faults. At commit 2f3ed46 ``make check-bist-tap-eco``
played release 1.2's sequence on the ECO level's netlist in the same way.
``make check-bist-tap-bad`` makes two runs with planted faults, one in lane 2's metric-difference SRAM (macro 15, word 77) and one in three
macros of which buffer 1 fails first (macro 9, word 2), and then must see the check fail on five
bad inputs, each for its own cause alone. They are listed in ``tests/checks/README.rst``, and the
access sequence, the status register, the TDO read in each run and the failing-part signature are
in ``bist_access.rst``.

The simulation has no cell or wire delays, so the check tests the connections and the
sequence through the TAP, not timing at speed, which the bist mode of sign-off's timing
covers.

State of these targets
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran end to end from clean checkouts of commits b7d85ae, 8029ef7, 5b5c115
(stopped after the top's ECO failed), b721610 (release 1.0) and c587764 (release 1.1), in 68 to 75
minutes on 8 threads with the steps of the lane and the top. Their verdicts and figures are in
``runs/make_signoff_1.rst`` to ``runs/make_signoff_4.rst``; c587764 is the first whose every
step passed, both levels with SIGNOFF PASS. At 95c94d1 and 2f3ed46 (release 1.2) it also built and
signed off the ECO level, 26 steps in all, and every step of 2f3ed46's run passed
(``runs/make_signoff_5.rst``, ``runs/make_signoff_6.rst``). ``make handoff`` and the release runs
of the sign-off command followed b721610 (``runs/release_1_0.rst``), c587764 and 2f3ed46
(``runs/release_1_2.rst``). The bad-input targets (``checks-bad``, ``check-floorplan-bad``,
``handoff-check-bad``) are not part of ``make signoff``; they ran on the builds of 8029ef7 and
c587764, and ``check-bist-tap-bad``, which is, passed on b721610 and c587764. The figures in
``test_access.rst`` and ``verification.rst`` come from those runs of releases 1.1 and 1.2, each
named with its commit, as do the results in ``bist_access.rst``. The run of ``make signoff`` and
``make handoff`` on release 1.4's lane and top is recorded in ``runs/release_1_4.rst``.
