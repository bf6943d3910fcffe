Integration notes
=================

``izar_dem`` is a hard block for the chip team that places it beside the
channel decoder. Its outline is an L: the bounding rectangle less the
northeast quarter, which the decoder occupies. Samples enter on the west
edge, the decoder stream leaves on the two notch edges, and the AXI4-Lite,
clock, reset, TAP and scan ports sit on the south edge. Both supplies are a
TopMetal2 mesh over the whole L, which you feed at five points a rail.

The README gives the state of each target and the run that each figure comes
from. Items still open would be listed in ``signoff/pending``.

Release 1.5
-----------

Release 1.5 is release 1.4 with one repair, and a new layout of the top made
from that RTL; the lane is release 1.2's, with the same layout and views. What
changes for you:

- The AXI slave takes one read at a time and answers it at the fifth
  ``clk_axi`` edge after the address handshake, four cycles later than release
  1.4 (*Interface*, Registers). A read of ``DROPS0``, ``DROPS1``, ``BLOCKS``,
  ``QLEVEL`` or a ``LANEn_STAT`` register around a core reset answers the value
  before the reset or 0, never a mixture of the two. Writes are unchanged.
- MBIST_STATUS shows done four TCK periods later after a run (*Memory BIST
  access sequence*, Status register). The delivered BIST sequence waits long
  enough, as before. A capture just after a core reset reads the result before
  the reset or all zeros, never done without the failing macro and address.
- ``ID`` and the IDCODE keep release 1.2's values (0x1A3D0002, 0x2A3DE001);
  tell the releases apart by the hand-off's manifest.
- Every top view is new, as in release 1.4: GDS, LEF, netlists, SPEF,
  Liberty, constraints, STIL and SVF come from the new layout, and the top's
  scan chains are stitched anew (``runs/release_1_5.rst``). Use the STIL and
  BIST sequence of the release 1.5 hand-off, and the layout and netlists of one
  release together.

What does not change: the ports and their order, the outline, the supply pins
and feed points, the clocks, the port budgets, the lane and release 1.4's
other behaviour.

Release 1.4
-----------

Release 1.4 is release 1.2's function with four repairs, and a new layout of
the top made from that RTL; the lane is release 1.2's, with the same layout and
views. Release 1.3, release 1.2 with spare cells, was never released, and
release 1.4 holds no spare cells. What changes for you:

- Drops never merge. A front end sends its drops in marker order and the
  scheduler keeps every waiting drop until its descriptor arrives, so any
  number of drops may wait (up to 65,535 a carrier in the scheduler, and as
  many again in the front end, beyond which a marker is ignored with its
  sample). Firmware writes one descriptor for each burst, dropped or not, as
  before.
- ``rst_axi_n`` keeps a descriptor write that was performed before it: the
  queue holds the written descriptor, never a zero entry.
- The AXI slave takes ``rst_axi_n`` at ``clk_axi`` edges too. Its readys fall
  at the second or third ``clk_axi`` edge after the assertion, its registers
  and its other outputs (``s_axi_bvalid``, ``s_axi_rvalid``, ``irq``) take
  their reset values at the next edge, and the readys rise at the fourth edge
  after the synchronized release. A descriptor write performed up to the edge
  at which the readys fall is queued, whole, and a later one is not performed.
  Keep ``clk_axi`` running while ``rst_axi_n`` is asserted, as the Resets
  section asks for every reset.
- The AXI slave takes ``rst_core_n`` at ``clk_axi`` edges. Its readys fall at
  the second or third ``clk_axi`` edge after the assertion and rise at the
  fourth after the synchronized release, so a transfer is taken whole or not at
  all; a descriptor write performed while the core is in reset is answered OKAY
  and not queued. An ``IRQ_STATUS`` bit sets four ``clk_axi`` edges after its
  core event, and ``irq`` one cycle later (*Interface*, Registers).
- ``ID`` and the IDCODE keep release 1.2's values (0x1A3D0002, 0x2A3DE001), so
  neither tells release 1.4 from 1.2; tell them apart by the hand-off's
  manifest.
- Every top view is new: GDS, LEF, netlists, SPEF, Liberty, constraints, STIL
  and SVF come from the new layout, and the top's scan chains are stitched
  anew (eight chains of 2,705 or 2,706 flops, ``runs/release_1_4.rst``). Use the
  STIL and BIST sequence of the release 1.4 hand-off. Use the layout and
  netlists of one release together.

What does not change: the ports and their order, the outline, the supply pins
and feed points, the clocks, the port budgets and the lane. Inside the top,
three TopMetal1 supply straps beside the lanes reach the TopMetal2 mesh, so
that no Metal1 rail carries current between the grid's parts over its limit
(*Implementation flow*, Stages).

Release 1.2
-----------

Release 1.2 is release 1.1 with the window lock (*izar-dem specification*,
Window lock, release 1.2), made as an ECO on 1.1's routed top (level
``izar_dem_eco1``). What changes for you:

- ``ID`` reads 0x1A3D0002 and the TAP's IDCODE is 0x2A3DE001 (version 2), so
  that firmware and the tester can tell the parts apart.
- A write to ``WINn`` while ``CTRL`` bit n is set leaves ``WINn`` unchanged and
  is answered SLVERR. Firmware that changes a window must clear the carrier's
  ``CTRL`` bit first, as release 1.1 already required.
- Each top scan chain is two flops longer (2,654 or 2,655 flops), and 13
  registers sit in other chains than in 1.1. Use the STIL and the BIST
  sequence of the release 1.2 hand-off, which are written from the ECO's own
  database and patched RTL.

What does not change: the ports and their order, the outline, every pin's
shape and place, the power grid and its feed points, the lanes (the lane is
release 1.1's, with the same views), the clocks and the port budgets. The
ECO's sign-off compares ports, pins, pin order, outline and the placement of
every release 1.1 cell with 1.1's final DEF and finds no change.

The ECO adds 55 cells: 16 scan flops (the front ends' window copies), 29 gates
of the function, two clock leaf buffers for the copies and eight buffers that
repair put on touched nets over the fanout limit. It removes, moves and
resizes no cell, and 246 nets were routed again. ``runs/eco_1_2.rst`` is its
record.

Outline
-------

Coordinates are in um from the lower left corner of the bounding box.

================================ ===================================================
Item                             Value
================================ ===================================================
bounding box                     3,667.20 x 3,666.60 um
notch, the decoder's quarter     from (1,833.60, 1,833.30) to (3,667.20, 3,666.60)
block area                       10,084,617 um2
lanes inside                     four of 868.80 x 1,198.26 um, two in each arm
================================ ===================================================

The LEF gives the bounding box as ``SIZE`` and the L as a six-point
``POLYGON`` on the ``OVERLAP`` layer, which tells a placer that the notch is
free. The obstructions cover the L on every layer from Metal1 to TopMetal2
and stop at the notch edges, so the notch is free on every layer and nothing
of yours can route over the block. The notch-edge pins stand 0.5 um back from
the edge. For each of them the LEF leaves a way free of obstructions from the
pin to the edge, the pin's width plus one spacing on each side, so that your
router can reach it.

Pins
----

Signal pins are 0.24 um wide and 1 um deep. Along horizontal edges they are on
Metal4, 1.92 um apart. Along vertical edges they are on Metal3, 1.68 or 2.10 um
apart. They are grouped by interface, and the places below are pin centres.

=============================================================== ==================== ======= ========================
Ports                                                           Edge                 Layer   Place (um)
=============================================================== ==================== ======= ========================
``fe0_*``, ``fe1_*`` (52)                                       west                 Metal3  y 417.3 to 515.5
``clk_fe``, ``rst_fe_n``                                        west                 Metal3  y 530.2 and 532.4
``s_axi_*``, ``irq`` (121)                                      south                Metal4  x 752.4 to 982.8
``clk_core``, ``rst_core_n``, ``clk_axi``, ``rst_axi_n``        south                Metal4  x 997.7 to 1,003.4
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``      south                Metal4  x 1,018.3 to 1,027.9
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                south                Metal4  x 1,042.8 to 1,073.5
``dec_data[33:0]``                                              notch, facing north  Metal4  x 1,848.7 to 1,912.1
                                                                (y = 1,833.30)
``dec_data[63:34]``, ``dec_last``, ``dec_ready``, ``dec_valid`` notch, facing east   Metal3  y 1,848.2 to 1,909.5
                                                                (x = 1,833.60)
=============================================================== ==================== ======= ========================

The decoder pins start about 15 um from the inner corner of the notch (the
first pin centre is 15.12 um from it on the north-facing edge and 14.91 um on
the east-facing edge). Port meanings and widths are in the interface document
(*izar-dem interface*, Top ports).

Power
-----

``VDD`` and ``VSS`` are horizontal TopMetal2 wires, 8 um wide, 100 um apart
for each net and offset by 50 um from each other, over the whole L. They join
the top's TopMetal1 straps and the lanes' TopMetal1 supply pins below. The
whole mesh is the supply pin in the LEF. Sign-off analyzes the static drop
with each rail fed at exactly five points on the outer edges, and your supply
must reach the mesh there. The north and south points lie on the mesh wire
nearest that edge, and the west and east points at the end of a wire on the
edge.

The currents below come from sign-off's static IR analysis at the workload's
power (93.88 mW at the typical corner, clk_core at 106 MHz, all lanes
equalizing while both combiners update) and at 1.25 times it, the
specification's peak. They are summed by ``scripts/handoff/feed_currents.py``
from sign-off's segment currents, and each rail's five feeds add up to the
78.24 mA that the power gives at 1.2 V. The largest, 31.8 mA, is a quarter of
the 128 mA that an 8 um TopMetal2 wire carries by the kit's DC limit of
16 mA/um.

====== ========== ===================== ============ ==============
Rail   Edge       Point (um)            Workload     1.25 x
====== ========== ===================== ============ ==============
VDD    north      916.80, 3,573.78      13.43 mA     16.79 mA
VDD    west       1.00, 2,573.78        6.78 mA      8.48 mA
VDD    south      1,100.16, 73.78       22.53 mA     28.16 mA
VDD    south      2,933.76, 73.78       25.46 mA     31.83 mA
VDD    east       3,666.20, 873.78      10.03 mA     12.54 mA
VSS    north      916.80, 3,623.78      18.81 mA     23.51 mA
VSS    west       1.00, 2,523.78        9.12 mA      11.40 mA
VSS    south      1,100.16, 23.78       17.86 mA     22.33 mA
VSS    south      2,933.76, 23.78       23.90 mA     29.88 mA
VSS    east       3,666.20, 923.78      8.55 mA      10.69 mA
====== ========== ===================== ============ ==============

The specification allows the block a static drop of 2% of the supply on each
rail at 1.25 times the peak workload's power, counted from ideal supplies at
these ten points. At the workload's own power that is 1.6%, which the two
levels share because their drops add: 0.6% for a lane's own grid and 1.0% for
the top. The signed-off layout uses 0.96% on VDD and 0.97% on VSS at 1.25
times the workload (top 0.75% and 0.76%, lane 0.016% on each rail, at the
workload). The block's 2% is its share of the chip's budget. The drop of your
grid and package up to the feed points comes on top of it and must fit in the
rest.

Clocks
------

======== ============================ ========================================= =========================
Clock    func, bist and tap modes     Relation                                  Insertion, slow/typ/fast
======== ============================ ========================================= =========================
clk_core 9.434 ns (106 MHz)           reference                                 2.55 / 1.63 / 1.11 ns
clk_axi  18.868 ns (53 MHz)           synchronous half of clk_core              2.91 / 1.80 / 1.22 ns
clk_fe   19.231 ns (52 MHz)           asynchronous                              0.92 / 0.59 / 0.41 ns
tck      50 ns (20 MHz)               asynchronous                              0.59 / 0.37 / 0.24 ns
======== ============================ ========================================= =========================

The insertion delay is sign-off's mean clock arrival at the block's registers.
``clk_axi`` must come from the same source as ``clk_core``, divided by two,
with its rising edges on every second rising edge of ``clk_core`` at the block
pins. The block times the paths between the two as synchronous and has no
synchronizer between them. The table gives the worst hold slack of the paths
each way between them in the functional mode, after the 50 ps hold
uncertainty, which is how far ``clk_axi`` may arrive late or early against
``clk_core`` at the block pins.

=========================================== =========== ===========
Hold paths                                  Slow corner Fast corner
=========================================== =========== ===========
``clk_core`` to ``clk_axi`` (clk_axi late)  0.420 ns    0.152 ns
``clk_axi`` to ``clk_core`` (clk_axi early) 1.417 ns    0.496 ns
=========================================== =========== ===========

The smallest margin, 0.152 ns at the fast corner with ``clk_axi`` late, is on
the path from ``u_dec_out.block_toggle`` to ``u_regs.event_seen[4]``, so keep
the two pins' edges within 0.15 ns of each other at every corner. In your
constraints, make ``clk_axi`` a clock generated from ``clk_core``'s source, so
that your timer relates the two as the block does. ``clk_fe`` and ``tck`` are
asynchronous to the core clocks and to each other. Every crossing from them
inside the block goes through a two-flop synchronizer or data held stable
behind one.

In the scan shift and capture modes you drive one 40 ns (25 MHz) clock into
``clk_core``, ``clk_axi`` and ``clk_fe``, and ``tck`` stays at 50 ns. The
block has no clock mux, so the chip's test clock selection is yours.

Port budgets
------------

Every port is registered inside the block. A budget is the time left outside
the block, counted from the clock edge as it reaches the block's registers.
An input may change up to its budget after that edge and must not change
before it (minimum delay 0). An output is valid its budget before the next
edge at the latest and stays until that edge. If you balance your clock tree
to the insertion delays above, so that your port registers are clocked with
the block's, the budgets apply as they stand.

======================================================== ========= ============================ =========
Ports                                                    Clock     Budget outside the block     Period
======================================================== ========= ============================ =========
``fe0_*``, ``fe1_*``                                     clk_fe    8.7 ns, inputs               19.231 ns
``dec_valid``, ``dec_data``, ``dec_last``, ``dec_ready`` clk_core  3.8 ns, each way             9.434 ns
``s_axi_*``, ``irq``                                     clk_axi   9.4 ns, each way             18.868 ns
``tms``, ``tdi``, ``tdo``, ``tdo_en``                    tck       25 ns, each way              50 ns
``scan_in``, ``scan_out``                                clk_core  18 ns in shift and capture   40 ns
``rst_core_n``, ``rst_axi_n``, ``rst_fe_n``, ``trst_n``  none      asynchronous, the wire       -
                                                                   inside bounded to one
                                                                   clk_core period
``scan_en``                                              none      static, changed only with    -
                                                                   the clocks stopped
======================================================== ========= ============================ =========

``tdo`` and ``tdo_en`` are launched on the rising edge of ``tck`` to meet the
25 ns budget. IEEE 1149.1 wants TDO to change on the falling edge at a chip
pin, so the chip's TAP link must retime them to the falling edge. The block
has no boundary-scan register, because its TAP pins are not chip pins.

Resets
------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer of its own clock, and the lanes release the core reset through
two more flops of their own. Hold each reset low for at least three cycles of
its own clock, with that clock running, because a few registers without a
reset take their value from reset registers in that time. Each reset may be
asserted alone at any time. The testbench asserts each one alone in
mid-traffic (*Verification*, runs ``reset_core``, ``reset_axi``, ``reset_fe``
and ``reset_tap``). The specification gives the whole effect (*izar-dem
specification*, What each reset does alone). In short:

=========== ========================================================================
Reset       Effect alone
=========== ========================================================================
rst_core_n  Resets the lanes, scheduler, combiners, stream output and BIST engines,
            empties both burst buffers and flushes the descriptor queues. Bank
            contents are kept but undefined, so software starts every IR slot
            again with a new block. The AXI ready outputs fall at the second or
            third ``clk_axi`` edge after the assertion and rise at the fourth after
            the synchronized release. ``dec_valid`` stays low until the release.
rst_axi_n   Resets the AXI slave and the configuration and interrupt registers, at
            the second or third ``clk_axi`` edge after the assertion and the next.
            Both carriers are disabled, so new bursts are dropped and counted until
            software enables them again.
rst_fe_n    Resets both front-end writers, aborts every lane job and flushes both
            descriptor queues. Samples are taken again from the next first-sample
            marker once both carriers are idle.
trst_n      Resets the TAP. ``test_mode`` and ``bist_en`` fall, which stops a
            running BIST.
=========== ========================================================================

No port accepts a transfer while the logic behind it is in reset.

Scan and memory BIST
--------------------

Test mode and the BIST are set through the block's TAP, which you reach
through the chip's own TAP link. ``make handoff`` writes the chain description
of each level in STIL (``izar_dem_scan.stil`` and
``eq_lane_scan.stil``), with its signals, waveform tables, every chain and
the procedures that enter, shift and leave test mode. It writes the memory
BIST access sequence as SVF (``izar_dem_bist.svf``), whose TDO values are
those of a passing part. The
scan shift check and the BIST check of the project play these two files on the
final netlists. The test access document (*Test access*) gives the modes, the
TAP cycles that set and clear test mode with the functional clocks stopped,
and the scan timing. The BIST document (*Memory BIST access sequence*) gives
the status register, the macro numbers and how a failing part reads.

Hand-off files
--------------

``make handoff`` writes the views of release 1.5 into
``build/handoff/izar_dem`` and ``build/handoff/eq_lane``. Each level's views
come from its own database and sign-off and are named after the level; the
manifest names the release. The top level chooses the lane level that it was
built with (``HANDOFF_LANE``), and the hand-off stops if you name another. A run replaces
only its own release's folders, so that two releases can be compared side by
side. Each ``MANIFEST.tsv`` gives the level and the release. The hand-off
reads only what ``make signoff`` leaves (each level's final database, DEF,
layout stream and chains, the lane's abstract and timing views, and
sign-off's netlists, parasitics and constraints as read) and changes none of
it, so you run ``make signoff`` first. If an input is missing, it names every
missing file and stops before it writes anything. In the release 1.2 run
``make handoff THREADS=8`` took five minutes.

======================================= ===================================== =========================================
File                                    Read by                               Use
======================================= ===================================== =========================================
``izar_dem.gds``                        layout assembly, DRC, LVS             the block's layout, with the lanes',
                                                                              SRAMs' and cells' layouts merged
``izar_dem.lef``                        floorplan, placement, routing         outline, pins and obstructions
``izar_dem_MODE_CORNER.lib``            static timing, synthesis              the block as one cell in that mode
``izar_dem.v``,                         simulation, timing with the SPEF      gate netlists; the top instantiates
``eq_lane.v``                                                                 ``eq_lane`` four times
``izar_dem.pg.v``,                      LVS, simulation with supplies         the same netlists with supply pins
``eq_lane.pg.v``
``izar_dem_CORNER.spef``,               flat timing                           parasitics of each level's own nets,
``eq_lane_CORNER.spef``                                                       as sign-off extracted them
``izar_dem_MODE.sdc``,                  timing of the block's netlist         the constraints of one mode
``eq_lane_MODE.sdc``
``izar_dem_scan.stil``                  pattern generation, tester            scan chains and test setup
``izar_dem_bist.svf``                   tester                                memory BIST access sequence
``izar_dem_feed_currents.tsv``          power grid design                     current at each feed point
``MANIFEST.tsv``                        the receiving team                    size and SHA-256 of every file, the
                                                                              release, level, commit and the run
                                                                              that built them
======================================= ===================================== =========================================

``MODE`` is ``func``, ``shift``, ``capture``, ``bist`` or ``tap``, and
``CORNER`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.
The lane's folder holds the same kinds of file for ``eq_lane``, with the
modes ``func``, ``shift``, ``capture`` and ``bist`` and one timing view a
corner (``eq_lane_CORNER.lib``). Release 1.2's folders hold the same
files under the names ``izar_dem_eco1`` and ``eq_lane``. These views are the
ones that the top was built and signed off with. The flow wrote them from its
own extraction with the same rules, and without case analysis, so they hold
the arcs of every mode. You need the lane's folder for flat timing of the
whole block, for which each ``u_laneN`` takes the lane's netlist and SPEF, and
for gate-level simulation.

``make handoff`` checks what it writes. The streams must hold every block and
cell that they place with a layout of its own. The abstracts must match the
final DEF in size, outline, pin names and pin edges, with nothing in the notch
and the sign-off feed points on the supply pins. The router must reach all 67
decoder pins of the top's abstract without a violation in a trial chip, which
places the block in a 4 mm die and routes each pin to a chip pin on the
die's north edge. Each mode's constraints are timed again on sign-off's
layout and parasitics at every corner, and their worst setup and hold slack
must equal sign-off's within 5 ps. ``make handoff-check-bad`` shows each of
these checks failing on a bad copy: an abstract with the notch obstructed and
a decoder pin moved off its edge, an abstract without the ways to the notch
pins (the router then finds no access point for 57 of them), a stream whose
lanes are empty, and constraints without their reference registers.

Timing views and constraints
----------------------------

Use the Liberty view of the mode that your own mode matches. Each was written
in a layout-tool session with only its corner loaded, on the final database
with sign-off's parasitics of that corner, from the mode's constraints
without driving cells and derates. Case analysis of the mode is in the view,
so ``func`` has test mode, scan and BIST off, and ``shift`` has test mode and
scan enable on. Apply your own on-chip variation, driving cells and loads.

``izar_dem_MODE.sdc`` holds one mode's constraints with each sourced file
inlined and its comments kept, for timing the block's netlist with its SPEF.
Its port delays count from one register near each clock's mean arrival, named
by ``-reference_pin``, as sign-off took them at the slow corner. At the
typical and fast corners sign-off took other registers. In the release 1.2
hand-off, the worst setup and hold slack of every mode and corner, timed with
these files, equalled sign-off's in all 24 lane figures and all 30 top
figures. Port slack was not compared port by port.

Your chip constraints must carry these up from the block's:

- the four clocks of the table above, with ``clk_axi`` generated from
  ``clk_core``'s source and ``clk_fe`` and ``tck`` asynchronous;
- setup uncertainty of 3% of each period and hold uncertainty of 50 ps;
- the port budgets above, as your side's input and output constraints;
- the four reset ports as asynchronous inputs whose wire is bounded, not timed
  against a clock (``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold``);
- in the functional modes, ``scan_en`` held at 0 and the scan ports only
  bounded, the scan inputs without a hold check;
- in shift and capture, the functional ports bounded to one scan period,
  since the tester gives them no budget;
- when you time the netlist rather than the view, the case analysis of each
  mode on the TAP's ``test_mode`` and ``bist_en`` registers and the
  synchronized BIST enable (``u_tap.test_mode*/Q``, ``u_tap.bist_en*/Q``,
  ``u_mbist.bist_run*/Q``), since your chip has no port for them.

The crossings inside the block keep their own bounds in the block's
constraints and need nothing from you.

What the views leave out
------------------------

- The Liberty views leave out path exceptions that have ``-through`` or
  ``-to`` (the layout tool warns of this), so arcs that the constraints only
  bound, such as the scan outputs in the functional modes, are timed as plain
  paths and can be tighter than the block's own timing.
- The views carry no derates and no driving cells. Arcs through the lanes
  come from the lane's own timing views, written by the layout tool's timer.
  In the release 1.2 run, flat timing of the top with the lane's netlist and
  parasitics at each lane (``make check-flat-timing-eco``) and sign-off with
  the views gave the same worst hold slack (+0.050 ns, fast corner) and the
  same worst functional setup slack (+0.260 ns, slow corner), and were up to
  75 ps apart elsewhere (tap mode at the slow corner: +0.185 ns flat, +0.260 ns
  with the views). Treat the arcs through the lanes as estimates within that.
- The LEF obstructs every layer over the whole L, TopMetal2 included, so no
  wire of yours can cross the block. It holds the layout tool's antenna
  figures for each pin.
- The layout has no metal fill, and the top's DRC ran the kit's main rules
  without its extra rules, as a release of this size does. Run your fill and
  the full decks on the chip.
- The netlists leave out fill cells, which have no signal pins. The SPEF has
  the signal nets of its own level only, extracted with the OpenRCX rules that
  the kit ships for its open flow and sign-off's via resistances, the
  capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast). It has no
  supply nets.
- The currents and the IR drop are for one corner (typical) and one workload.
  In the top's analysis each lane counts as one load at its supply pins with
  its own run's power, so the split of current inside the lanes is an
  estimate. The SRAMs' power and timing come from the kit's Liberty models,
  which exist at every corner.

The outline, pin, clock, clock margin and port budget tables come from the
clean ``make signoff`` of release 1.2 (commit 95c94d1, ``runs/make_signoff_5.rst``),
printed by this command on that run's build and sign-off folders of the ECO
level::

    python3 scripts/integration_figures.py --signoff build/signoff/izar_dem_eco1 \
        --build build/izar_dem_eco1 --views build/izar_dem/lane --out build/integration

Release 1.1's top (the same run's ``build/signoff/izar_dem``) gives the same
tables but for the ``clk_fe`` insertion delay (0.91 / 0.59 / 0.40 ns) and the
``clk_axi`` early hold margin at the fast corner (0.497 ns): the window copies'
two clock leaves moved the mean ``clk_fe`` arrival by 2 to 4 ps (0.915 to 0.918 ns at the slow corner).

The currents and drops come from the same run and its ``make handoff``, as do
the 67 decoder pins of the routing trial, the 57 pins without an access point
in ``make handoff-check-bad``, the slack comparisons of the delivered
constraints and views, and the time that ``make handoff`` takes. The routing
trial is the only use of the views in a chip that has been tried. It reaches
the decoder pins but places no cells and times nothing.
