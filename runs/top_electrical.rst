Top electrical limits after the ECO
===================================

Before
------

The clean ``make signoff`` of 8029ef7 failed the top's electrical check on one pin: the output
of ``max_cap18546``, an ``sg13g2_buf_1`` that a repair had put in, drove 302.8 fF against its
limit of 300 fF in every mode at the slow corner. The ECO of that flow repaired limits with 25%
in hand, then rerouted, and its own count after the reroute already showed one limit miss,
which it did not act on.

The net was read in the routed database of that run: the buffer at (1028.2, 1731.2) um drives
one ``or4`` at (1033.4, 1459.1) um, 272 um away, through 2,196 um of wire. A rebuild of the
top on the RTL of db248a8 (the same flow) then failed the same check in a different way: the
load pin ``load_slew17031/A`` had a slew of 2.962 ns against 2.507 ns, while the flow's own
timer read 1.05 ns there and counted no miss. That net runs from ``rebuffer5929`` at (1791,
945) um to its one load at (2163, 1255) um through 4,339 um of wire.

Causes
------

Three, each read off that net:

* The platform's wire models set each cut's resistance about ten times lower than the
  technology LEF, which sign-off's extraction uses. The flow's extraction summed 2.75 Mohm over
  all nets against sign-off's 9.27 Mohm; with the LEF's cut values it summed 9.20 Mohm, and the
  net above read 3,478 ohm against sign-off's 3,496 ohm.
* With the same extraction, the router's timer read 1.64 ns on that pin and the open timer,
  which sign-off uses, 3.03 ns: the router's timer takes the wire's load into the driver's
  slew but not the wire's own spread of the edge (``tools/README.rst``).
* Routes that detour several times their span: 2,196 um for 272 um, 4,339 um for 681 um.

The same rebuild also showed a setup miss that the ECO could not mend in three rounds: the BIST
start ``u_mbist.bist_run`` reached ``u_lane3/bist_en`` through ten repair buffers in a row
(-0.05 ns).

Fix
---

Commit 9b6c985:

* Extraction in the flow (``set_wire_models`` in ``flow/common.tcl``) takes each cut's
  resistance from the technology LEF.
* The ECO closes its own loop (``flow/izar_dem/eco.tcl``). Each round repairs limits with 25%
  in hand and timing with 0.05 ns of setup in hand, routes the changes, extracts again, counts
  limit and timing misses in every mode, and reads every input pin's slew once more in the
  open timer (``flow/izar_dem/eco_limits.tcl``) against 75% of its limit. A net whose loads
  read slower than that gets a buffer halfway between its driver and those loads. A run of
  four or more repair buffers on a path that misses setup is removed, so that the repair
  builds that net again as one tree. The stage fails if anything misses the limits or timing
  after three rounds.

On the routed top of that rebuild, the new ECO started from 6 setup and 39 limit misses in the
router's timer and 90 input pins over 75% of their slew limit in the open timer (worst 1.646
of its limit). Round 1 removed 15 buffers in runs and split 45 nets, round 2 split 8 more, and
after it no setup, hold or limit miss and no pin over 75% was left (worst 0.728 of its limit),
with the flow's worst setup slack +0.023 ns and hold +0.040 ns. The setup margin of 0.05 ns was added after that run.

After
-----

In the clean ``make signoff`` of b721610 (``runs/make_signoff_3.rst``) the top's ECO was clean
after two rounds, the open timer's worst input pin at 0.748 of its slew limit, and the top's
sign-off passed ``electrical`` with all 46 items: no pin over a slew, capacitance or fanout
limit in any mode or corner (worst slew 0.268 ns against 0.595 ns at an SRAM address pin, worst
load 45.6 fF against 64 fF at an SRAM output, fanout 8 of 8). Timing kept its margin: setup
+0.219 ns and hold +0.035 ns at sign-off, against +0.188 ns and +0.029 ns at 8029ef7, with hold
buffers at 4.68% of cell area.
