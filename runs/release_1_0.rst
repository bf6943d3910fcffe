Release 1.0
===========

Release 1.0 is commit b721610. From a clean checkout of it, at THREADS=8:

#. ``make signoff`` (75 minutes): ``runs/make_signoff_3.rst``.
#. ``make handoff`` (9 minutes, exit 0): the views of both levels in ``build/handoff/``.
#. ``signoff run signoff/eq_lane.toml --release --out build/release/eq_lane`` and the same for
   ``izar_dem``, one after the other: verdicts below.

Hand-off
--------

``make handoff`` wrote 20 files for the lane and 30 for the top, each listed with its size and
SHA-256 in the level's ``MANIFEST.tsv`` with the commit (b721610, clean tree) and the run. For the
top: the stream with its lanes merged (119,504,512 bytes), the LEF, the netlist with and without
power pins, sign-off's extraction at three corners, Liberty in each of the five modes at each
of three corners, the SDC of each mode, the feed currents, the STIL chain description and the
BIST SVF. Its own checks passed on that build:

- the stream: 477 cells, top ``izar_dem`` of 3,667.20 x 3,666.60 um;
- the LEF against the final DEF: size, the L as one ``OVERLAP`` polygon of six corners,
  nothing in the notch, 269 signal pins on their edges, the 67 notch pins reachable, supply pins
  on TopMetal2 and the ten feed points on them;
- a routing trial from the delivered abstract: all 67 decoder pins routed, no router violation;
- the delivered SDC timed again on sign-off's layout: the slack of every mode and corner within
  5 ps of sign-off's (30 of 30 figures).

The bad inputs of these checks (``make handoff-check-bad``) ran on the 8029ef7 build, not on
this one.

Release sign-off
----------------

Both release runs ran after ``make handoff`` in the same clone, each with its own ``--out``. With
``--release`` nothing may be open, so each pending item fails:

========= ======= ========================================================================
Level     Verdict Checks
========= ======= ========================================================================
eq_lane   FAIL    29 passed; ``mutants`` failed (25 of 30, 83.3%, bar 85%), the pending
                  ``eq_lane:mutants`` row; frozen, rebuilt, levels and faults not
                  applicable; 9 minutes
izar_dem  FAIL    30 passed (drc, lvs, electrical, slack, sdc and record among them);
                  ``levels`` failed, because the lane's release report says FAIL; 35
                  minutes
========= ======= ========================================================================

The top's figures in its release run are those of its run in ``make signoff``: setup +0.219 ns,
hold +0.035 ns, 93.73 mW, 30,252 synthesized cells. Release 1.0 therefore goes out not signed
off, with the two items of ``signoff/pending``: the lane's mutant score, whose reason starts with
``tool:`` because its one new survivor is equivalent in every reachable state
(``make formal-mutant32``), and the top's 203 um scan hop, which no sign-off check judges.

