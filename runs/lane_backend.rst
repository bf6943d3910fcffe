Lane back end
=============

The placed lane was taken through the clock tree, repair, routing, fill and GDS (commit
a88503b). Figures are the flow's own timing over all four modes at the slow and fast corners.

============== ====================== ========= ========= ============ ============ ==============
Stage          Setup WNS / TNS (ns)   Hold WNS  Overflow  Router DRC   Cell area    Hold buffers
============== ====================== ========= ========= ============ ============ ==============
cts            +0.486 / 0             -1.069    n/a       n/a          428,113      0
repair         +1.815 / 0             +0.030    n/a       n/a          430,628      223, 0.74%
global route   +1.832 / 0             +0.043    0         n/a          431,341      240, 0.77%
route          +1.821 / 0             +0.034    n/a       0            431,341      240, 0.77%
============== ====================== ========= ========= ============ ============ ==============

Four runs decided something:

- The first layout failed sign-off's clock check: 7 of 3,812 register clock pins had 251 ps
  of slew at the typical corner against 150 ps. A ``buf_2`` leaf drove 7 flops near the SRAM
  channel under a 0.5 ns tree slew target. The target became 0.25 ns, and clocks passed 20 of
  20 with setup moving from +1.661 to +1.799 ns.
- The chain check failed on one flop whose scan input repair had hung on the far end of an
  inverter pair. Scan inputs are now moved back behind their flop after every repair.
- The extra 0.1 ns of hold margin at the SRAM inputs matched no pin, and sign-off read 36 ps
  of hold at ``u_mdiff.u_macro/A_ADDR[1]``. The pins are now found from the database and the
  step stops if it finds none. Hold buffers went from 226 to 240.
- Repair rebuilt 94 logic cones and left ``job_win[7:5]`` without a load, which the timer
  then listed as unconstrained. Repair now keeps the logic as synthesized.

A clean build from a fresh clone, synthesis to GDS and views, took 2 min 19 s at 8 threads.
