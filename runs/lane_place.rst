Lane placement
==============

First placement of the lane at full size (commit f91d8bf), with scan flops, clock gates, 5%
derates and 3% setup uncertainty, ideal clocks, at the slow corner.

The outline came from the synthesized area at 54% utilization: a core of 861.12 x 1198.26 um.
Placement measured 55.3% by the specification's definition. Setup WNS was +1.313 ns with TNS
0, against the goal of -0.47 ns. The worst path was the core reset's recovery through 16
buffers, and the deepest register-to-register paths (derotator products, channel estimator
energies, trellis errors) had 29 to 45 logic cells with 1.8 ns to spare.

Not run: clock tree, routing, hold.
