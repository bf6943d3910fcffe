First whole sign-off of the lane
================================

``signoff run signoff/eq_lane.toml`` on the routed lane of commit 90bc36e gave SIGNOFF FAIL
with 25 checks passed and five failed. Figures: setup slack +1.833 ns, hold slack +0.040 ns,
power 12.945 mW on the workload, burst cycles 3,812 against 4,433, BIST 10,288 cycles,
20,894 synthesized cells, die 1.031 mm2.

========== ====================================================================================
Check      Result
========== ====================================================================================
structure  ``job_win[7:5]`` unread: the lane used only ``win - 143`` modulo 32
rtl        554 of 3,812 registers' next states differ from the RTL, all behind the derotator's
           products
drc        16 of rule M1.e (Metal1 spacing beside a wide line) near x 92 to 114 um, y 1064 um
sdc        the scan ports' budgets were bound by the boundary entry (70%) ahead of the scan entry
record     no row yet in ``signoff.csv``
========== ====================================================================================

Passed: lock, design, size, placement, equiv, grid, antenna, bench, crossings, parasitics,
electrical, corners, slack, coverage, routing, lvs, macros, constrained, exceptions, clocks,
power, ir, gatesim, mutants, goals.

Fixes so far: the lane clamps a job's window into 148 to 170, which uses every bit of
``job_win`` (commit 9676c2a), and the scan budget is listed first in the configuration
(commit b8042cf). The rtl and drc failures are being worked on and stay in
``signoff/pending`` until a run passes them.
