Top floorplan
=============

The top level ``izar_dem`` places its four lanes as hardened blocks, its eight
IR banks and two burst buffers, and about 30,000 cells of its own in an L: the
bounding rectangle less its northeast quarter, which belongs to the channel
decoder. Each arm holds two lanes side by side and a strip of two banks, and
the corner quarter holds the other four banks, the burst buffers and the
top's control logic. ``flow/izar_dem/floorplan.py`` places the macros from
the synthesized netlist and the lane's abstract at every run, and writes its
sums to ``build/izar_dem/outline.rpt``. The outline is frozen in the settings
(``die_quarter``) since RTL freeze, and the script only checks that it still
holds the arms and keeps the utilization within 0.03 of its target.

Size
----

The specification's floorplan section derives the outline from the
synthesized area and states its sums: a die quarter of 1833.60 x 1833.30 um,
a die of 3667.20 x 3666.60 um less its northeast quarter, and 51.8%
utilization at that core, against the target of 52%. The top's own cells take
about 0.62 mm2 with scan, well above the 0.36 mm2 estimated before synthesis,
and the quarter is larger than the estimated 1.79 mm for that reason.

The arms must also hold their blocks, and the script checks both sides of a
quarter against them. Two lanes side by side, the 19.2 um channel between
them and 15.12 um at each side need 1794.72 um of quarter width, 38.88 um less
than the area gives. The height must take a lane, 15.12 um at the edge, a bank
strip with its halos, the strip's channels as set in the settings, and the
margins. Where an arm needs more than the area quarter, the arm sets the
quarter and ``outline.rpt`` says so. With the current settings the area sets
it, and the height left over goes into the channels between each bank strip
and its lanes.

Outline
-------

The layout tools here accept the L as a polygon: the floorplan is initialized
with a six-point die and core, the rows are made inside the polygon only, and
the DEF carries a six-point ``DIEAREA``. The router and the placer still work
on the bounding box, so the northeast quarter also gets a hard placement
blockage and a routing obstruction on every layer. The obstruction starts
0.5 um beyond the notch edges, which keeps the decoder pins there clear of it.

Macros
------

Every SRAM sits with its pins toward the logic that reads it, and no macro is
turned a quarter. The halo around each SRAM is 7.56 um. Rows left in the gaps
between lanes and between banks are narrower than 20 um and are removed,
because no TopMetal1 strap would reach them.

================ =========================== ======== ====================================
Instance         Place                       Turned   Pins face
================ =========================== ======== ====================================
u_lane0, u_lane1 top of the north arm        R0       south, into the north channel
u_bank0, u_bank1 south end of the north arm  R0       south, into the north strip's channel
u_lane2, u_lane3 bottom of the east arm      MX       north, into the east channel
u_bank6, u_bank7 along the east notch edge   R0       south, into the east channel
u_bank3, u_bank5 corner, at the inner corner R0       south, into the corner channel
u_bank2, u_bank4 corner, below them          MX       north, into the corner channel
u_buf1           corner, west edge           R0       south, into the buffer channel
u_buf0           corner, west edge, below    MX       north, into the buffer channel
================ =========================== ======== ====================================

The north strip stands 94.5 um above the corner quarter (102 um between the
halos) and faces its pins down into that channel. The mirrored bank pairs of
the corner quarter share one 189 um channel, and the corner columns stand
60.48 um apart, a way for wires between the south logic, the corner channel and
the north strip's channel. The east strip starts 75 um east of the inner
corner, which leaves a passage from the bank channels to the decoder pins, and
faces its pins down into the east channel, which runs on from the corner
channel. The 60.48 um gaps between the bank columns, in each strip and in the
corner quarter, are ways for wires: global placement spreads the cells with
them open, and the scan stitch then puts a placement blockage over each before
it legalizes the placement, which moves the cells left there (1,175 in release
1.4) to the gaps' mouths and keeps later buffers out. A flop in a gap is reached
by a scan chain only through the gap's ends; in the first layout of release
1.4's RTL nine flops there left a 225 um hop. Each bank's ``bank_rmw`` slice sits in the channel its pins face. The buffer pair is centred in the height below the
banks and shares a 60.48 um channel beside the sample pins. The AXI, TAP, BIST
and scan logic fills the corner quarter's south part.

Placement
---------

The top's own cells fill only about a fifth of the rows left between the
macros, and the free rows run in channels that the banks close off. The north
channel, between lanes 0 and 1 and the north strip, reaches the corner quarter
through the rows west of the north strip and the upper corner banks, its wires
also through the gap between the bank columns, and the east channel reaches it
at the inner corner. The placer spreads cells
to a target density of 0.45, about half the free rows, and keeps the registers
below in placement regions, so that top logic runs without gaps along both
ways. Each region is a band just deep enough for its registers at a density of
0.6, and other cells may enter it.

==================== ====================================== ============================================
Region               Registers                              Band
==================== ====================================== ============================================
north ports          soft-bit link FIFOs of lanes 0 and 1   along the north lanes' port edges, from the
                                                            west edge to the end of their port groups
west corridor        sample link of carrier 0 (u_buf_rd0),  column against the north strip and the upper
                     job registers of carrier 0             corner banks, from the corner channel to the
                                                            north lanes
east ports           soft-bit link FIFOs of lanes 2 and 3,  along the east lanes' port edges, from the
                     sample link of carrier 1 (u_buf_rd1),  inner corner to the end of their port groups
                     job registers of carrier 1
bank slice           each bank's capture registers          along the bank's pin edge, outside its
                     (dout), its ``bank_rmw`` pipeline      halo, at most 60.48 um deep
                     and its BIST engine
buffer BIST          March engines of both buffers          east of the buffer pair, at the mouth of its
                                                            pin channel
==================== ====================================== ============================================

No region holds ``u_buf0``'s read-data capture registers. In the placements
of 8029ef7 and b681d37 the registers of bits 0 to 8 lay 213 um from every
other scan flop. A region in the buffers' pin channel brought the longest hop
to 165 um but missed setup at those registers by up to 0.68 ns after routing
(``runs/top_scan_hops.rst``), so it was taken out. The placements since
b721610 put them above ``u_buf1`` with the rest of the buffer's capture
registers, 107 um from the nearest flop of another unit.

The slices also need their bands for timing. The bank's read path leaves
about 1.4 ns after its clock-to-output and the add sits in the same cycle.
Without the bands the placer pulled slices up to 450 um toward the combiners,
and the wires back to the pins detoured round the banks (``runs/top_backend.rst``).

The lanes' core reset pins get a buffer branch of their own from the reset's
driver, inserted before global placement. Inside the core reset's fan-out tree
they ended behind twenty buffers in series. The port buffers are marked so
that the repairs keep them.

Scan chains
-----------

The head latch of top chain ``k`` (``u_lockup<k>``) is placed on the row
beside the scan-out pin of lane ``k / 2``'s second chain and locked there
before the flops are legalized. Both latches of a lane sit side by side while
the order is made, and the walk below starts from their places.

Once the order is made, each head latch moves to the free row site between
its lane's scan-out pin and its segment's first flop that makes the longer of
its two hops shortest, and is locked there. Rows are tried from the best
levelled cost up, each at the nearest site that overlaps no macro, held cell,
scan flop or head latch, and the latch stays beside the pin unless a free site
beats that place. Beside the pin the latch left the whole gap to the hop into
the first flop: north of bank 1 no top flop lies within 150 um of lane 1's
latches, and that hop was 203 um.

The order starts from a walk over the minimum spanning tree of all top flops,
from the flop nearest lane 3's latches to the flop nearest lane 1's latches.
At each point of the tree path between them the walk goes round every branch
that leaves there and comes back, so neighbours in the walk are at most three
tree edges apart. The east lanes' four chains share the walk's first part and
the north lanes' chains its last part, taken backwards.

Within each part the flops are assigned to chains by region, in the walk's
order. The two chains of the far lane start alone, and the near lane's chains
join where the walk passes their latches. A whole branch of the walk goes to
the chain whose last flop is nearest, if that chain has room for it, so the
other chains pass the branch by and only one chain crosses the gap at its
mouth. A single flop also goes to the nearest chain, unless another chain's
last flop has fallen more than a sixth of ``scan_long_hop`` behind. That chain
then takes it, which keeps every chain close behind the walk where the walk
moves on. A branch that no chain has room for is split into its own flop and
branches. Each chain takes exactly the length that the stitch asks for, so the
chains stay within one flop of each other.

Each chain's order is then shortened without lengthening its longest hop. A
run of flops that a chain enters and leaves by hops over ``scan_long_hop`` is
moved to the chain's end, where the hop out goes to the scan-out port, if the
chain's longest hop is then shorter. A chain that would end on a
synchronizer's first stage ends on a flop before it, and a first stage that
the chain would follow by a flop of another clock, and so by a lockup latch,
gets the nearest flop of its own clock as its follower.

All four east chains end in the southwest part of the top, below banks 2 and 4,
which they reach through the 26 um channel between bank 4 and lane 2, since
the stitch keeps the gaps between the bank columns free of cells. The channel
holds about fifteen flops, a few tens of um apart. Sharing by region can leave
one chain a hop over ``scan_long_hop`` across it while another chain holds the
flop that would split that hop. Last, therefore, a flop of another chain that lies
within ``scan_long_hop`` of both ends of such a hop moves into it, and the
chain that gave it takes back the receiving chain's flop that costs least to
move, so that every chain keeps its length. A trade is made only if it lowers
the chains' cost (each hop's length, each micron over ``scan_long_hop``
weighted 32 times, and a change of clock ``scan_long_hop`` more), and a
synchronizer's first stage and its follower stay together. Once ordered, the
scan flops are held in place, because legalization otherwise moved some by up
to 300 um.

The floorplan check measures each hop between consecutive elements of a chain
in ``scan_chains.txt`` as the Manhattan distance between their places. A flop
or latch is placed at the centre of its cell. A lane chain is entered at the
centre of the lane's ``scan_in[c]`` pin and left at the centre of its
``scan_out[c]`` pin, taken from the lane's abstract and mirrored with the
lane's orientation. So the hop from the first lane chain's scan-out pin to the
second's scan-in pin counts, and so does the hop from the second's scan-out
pin to the head latch. The hops from ``scan_in[k]`` to the lane and from the
last flop to ``scan_out[k]`` end at the level's own ports and are not counted.
Hops inside a lane belong to the lane's own check.

No order can reach a group of flops that the placement leaves more than 200 um
from all others, and in the placement of the run in ``runs/top_scan_hops.rst``
none is left: the longest edge of the minimum spanning tree of the placed top
flops is 191 um, north of bank 1, and the next 107 um. The longest hops cross
that edge (191 um) or join branches of the walk (193 um); the hop into a
segment's first flop is shared with the head latch. The lengths and the
longest hop of each run are in ``runs/``.

Clock tree and routing
----------------------

The top's tree reaches its own registers, the SRAMs and the lanes' clock pins,
at most 8 loads a net, with a slew bound of 0.20 ns at the slow corner, which
keeps the clock pins within 150 ps at the typical corner. The lanes' views give their clock pins the insertion
delay of the lanes' own trees (about 1.1 ns at the slow corner), which the
tree builder counts, so a lane pin is clocked that much before the top's
registers. The AXI clock's tree is shorter than the core clock's, which
reaches the lanes and SRAMs, so buffers at its root delay it until its
registers' mean arrival lies within 40 ps of the core clock's at the slow
corner. At the fast corner it then arrives about 0.25 ns early, which hold
repair covers. The scan enable gets its buffer tree from design repair. It is
held by case analysis in every mode, so the timing ECO on the routed database
frees it while it repairs slew and load, with 10% of each limit in hand.

Timing is repaired in all five modes at the slow and fast corners, with
0.1 ns more hold at the SRAM clock pins. Before global routing, an antenna
diode (``sg13g2_antennanp``) is placed beside each lane input and beside each
gate that a lane output drives, because the lanes' abstract carries no
antenna figures and the router's check cannot see those nets' faults. The
rows are filled with plain fill cells, since decap cells break the kit's rule
M1.b.

Pins
----

Pins are placed by ``flow/izar_dem/pins.py`` in interface groups, on Metal4
along horizontal edges and on Metal3 along vertical edges, every 1.92 um.

================================ ===================================================
Interface                        Edge
================================ ===================================================
``fe0_*``, ``fe1_*``             west, centred on the buffer channel
``clk_fe``, ``rst_fe_n``         west, after the samples
``dec_*``                        both notch edges, half on each, from the inner corner
AXI4-Lite, ``irq``               south, under the corner quarter
core and AXI clocks and resets   south
TAP, ``tck``, ``trst_n``         south
``scan_en``, ``scan_in``,        south
``scan_out``
================================ ===================================================

Power grid
----------

The top's cells have Metal1 rails and vertical TopMetal1 straps (3.2 um wide,
50 um pitch). Each SRAM gets Metal5 straps (2 um, 20 um pitch) across its
Metal4 supply pins, joined to the TopMetal1 straps above. A horizontal
TopMetal2 mesh (8 um wide, 100 um pitch for each net) runs over the whole L,
lanes included, and is joined to the lanes' vertical TopMetal1 supply pins
wherever it crosses them. The mesh is the top's supply pin.

Each rail is fed at five TopMetal2 points on the outer edges, on the mesh wire
nearest each place, which ``flow/izar_dem/pdn.tcl`` writes to
``build/izar_dem/power_sources.toml`` for sign-off:

========== ============================ ============================
Place      VDD (um)                     VSS (um)
========== ============================ ============================
north edge 916.80, 3573.78              916.80, 3623.78
west edge  1.00, 2573.78                1.00, 2523.78
south edge 1100.16, 73.78               1100.16, 23.78
south edge 2933.76, 73.78               2933.76, 23.78
east edge  3666.20, 873.78              3666.20, 923.78
========== ============================ ============================
