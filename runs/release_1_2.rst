Release 1.2
===========

Release 1.2 is commit 2f3ed46: release 1.1 with the window lock, made as an ECO on 1.1's routed
top (``runs/eco_1_2.rst``). In one clone of 2f3ed46, from a clean checkout on a machine with
nothing built, at THREADS=8:

#. ``make signoff`` (197 minutes): ``SIGNED OFF, all 26 steps passed``, SIGNOFF PASS at the
   lane, the top and the ECO level (``runs/make_signoff_6.rst``).
#. ``make checks-bad`` (134 s) and ``make check-floorplan-bad`` (1 s), exit 0: each project
   check failed on its bad input for its own reason.
#. ``make handoff`` (14 minutes, beside the top's release run, exit 0) and ``make
   handoff-check-bad`` (58 s, exit 0).
#. ``signoff run signoff/LEVEL.toml --release -j 10 --out build/release/LEVEL`` for ``eq_lane``,
   ``izar_dem`` and ``izar_dem_eco1``, one after the other: verdicts below. The first started
   when the last sign-off run of ``make signoff`` (the ECO level's) had ended, while its project
   checks ran; the bad-input targets and the hand-off ran beside the release runs.

Before it, the clean ``make signoff`` of 95c94d1 on another machine passed 25 of 26 steps and the
IR-share check of the ECO level at 2f3ed46 on that build (``runs/make_signoff_5.rst``); the
bad-input targets, the hand-off and the lane's release run (SIGNOFF PASS, 30 checks passed)
followed there, and that machine was shut down before the top's and the ECO level's release
runs had ended. Everything on this page is from the
clone of 2f3ed46.

Hand-off
--------

``make handoff`` wrote the lane's views into ``build/handoff/eq_lane/`` (15 files) and the top's,
from the ECO's database, into ``build/handoff/izar_dem_eco1/`` (30 files), each with a
``MANIFEST.tsv`` that names release 1.2, the level and commit 2f3ed46. The top's stream has 476
cells with the lane placed four times; its LEF matched the ECO's final DEF; the routing trial
routed all 67 decoder pins with no router violation; the delivered constraints gave sign-off's
slack within 5 ps in 24 of 24 lane figures and 30 of 30 top figures; the STIL was written from
the ECO's chains and netlist and the SVF from the patched TAP (IDCODE 2A3DE001); the feed currents
add up to the sign-off power at each rail (VSS 78.24 mA over five feeds). ``make
handoff-check-bad`` then failed on each bad copy as it must: a stream whose lane is empty, an
abstract that breaks its rules, pins without access and constraints without their reference pins
(hold off by 2.76 ns).

Release runs
------------

============== ========================================================== ======= =========================================
Level          Verdict                                                    Time    Excerpt
============== ========================================================== ======= =========================================
eq_lane        SIGNOFF PASS eq_lane: 30 passed; not applicable: frozen,   982 s   ``excerpts/release_1_2_eq_lane.txt``
               rebuilt, levels, faults
izar_dem       SIGNOFF PASS izar_dem: 31 passed; not applicable: frozen,  3,288 s ``excerpts/release_1_2_izar_dem.txt``
               rebuilt, faults
izar_dem_eco1  SIGNOFF PASS izar_dem_eco1: 32 passed; not applicable:     3,517 s ``excerpts/release_1_2_izar_dem_eco1.txt``
               rebuilt, faults
============== ========================================================== ======= =========================================

Each passed ``lock`` (the locked limit files and their inclusion), which the lane's sign-off in
``make signoff`` had not compared. Every figure equals that of the same level's sign-off run in
``make signoff`` but the RTL simulation's run time. By the sign-off command's own rule for a
release of over 10,000 cells, the layout rule check ran the kit's main rules without its extra
rules and without density, as ``doc/integration.rst`` tells the chip team.

With every level signed off under the release bars, every project check passed on the ECO's
final netlist and the 1.2 views built, commit 2f3ed46 is release 1.2.
