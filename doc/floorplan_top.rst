Top floorplan
=============

The top level ``izar_dem`` places its four lanes as hardened blocks, its eight
IR banks and two burst buffers, and about 30,000 cells of its own in an L: the
bounding rectangle less its northeast quarter, which belongs to the channel
decoder. Each arm holds two lanes side by side and a strip of two banks, and
the corner quarter holds the other four banks, the burst buffers and the
top's control logic. ``flow/izar_dem/floorplan.py`` derives the outline and
the macro places from the synthesized netlist and the lane's abstract at every
run, and writes the figures below to ``build/izar_dem/outline.rpt``.

Size
----

Utilization is the top's own standard cells and SRAMs over its core less the
lane outlines, and the target is 52%. The figures are those of the current
netlist.

=================================== =============
Item                                Area (um2)
=================================== =============
standard cells, as synthesized      530,251
scan flops in place of 6,469 flops  93,899
SRAMs (8 x 1024x64, 2 x 2P 512x32)  2,412,869
own area                            3,037,019
core outside the lanes, at 52%      5,840,421
lanes, 4 of 868.80 x 1179.36 um     4,098,512
L-shaped core needed                9,938,934
=================================== =============

The core is three equal quarters, so each quarter needs 3.31 mm2. With the
die margins of 3.84 um (x) and 3.78 um (y), the die quarter comes to
1827.36 x 1829.52 um on the site and row grid, and the die to
3654.72 x 3659.04 um less its northeast quarter. The core is then
9,959,955 um2, and the own area fills 51.8% of it outside the lanes. After
placement, with the buffers that repair adds, you measure 53.0%.

The plan's quarter of 1.79 mm assumed 15,000 top cells (0.36 mm2). The
synthesized top has twice the cells, 6,528 registers of them, and scan adds
another 0.09 mm2, which gives the larger quarter.

The arms must also hold their blocks. Two lanes side by side, the 19.2 um
channel between them and 15.12 um at each side need 1794.72 um of quarter
width. A lane, a bank strip, the bank channel and the halos need 1648.12 um of
height. The area quarter exceeds both, so the area sets the size, and the
space left over goes into the channels between each bank strip and its lanes
(291.0 um in the north arm, 283.5 um in the east arm).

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
u_bank0, u_bank1 south end of the north arm  MX       north, into the north channel
u_lane2, u_lane3 bottom of the east arm      MX       north, into the east channel
u_bank6, u_bank7 along the east notch edge   R0       south, into the east channel
u_bank3, u_bank5 corner, at the inner corner R0       south, into the corner channel
u_bank2, u_bank4 corner, below them          MX       north, into the corner channel
u_buf1           corner, west edge           R0       south, into the buffer channel
u_buf0           corner, west edge, below    MX       north, into the buffer channel
================ =========================== ======== ====================================

Both bank strips end at the inner corner, and the mirrored bank pairs of the
corner quarter share one 94.5 um channel, where their ``bank_rmw`` slices and
the combiners are placed. The buffer pair is centred in the height below the
banks and shares a 60.48 um channel beside the sample pins. The AXI, TAP, BIST
and scan logic fills the corner quarter's south part.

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
north edge 913.68, 3573.78              913.68, 3623.78
west edge  1.00, 2573.78                1.00, 2523.78
south edge 1096.42, 73.78               1096.42, 23.78
south edge 2923.78, 73.78               2923.78, 23.78
east edge  3653.72, 873.78              3653.72, 923.78
========== ============================ ============================
