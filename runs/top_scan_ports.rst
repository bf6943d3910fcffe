Functional ports in the scan modes
==================================

Before
------

Flat timing of the top (``make check-flat-timing``) on the clean ``make signoff`` of 8029ef7 met
every mode and corner but found 53 unconstrained endpoints in shift and capture, the sample
registers behind ``fe0_*`` (``u_fe_wr0.sample_data`` and its neighbours), while the top's own
sign-off found none.

Cause
-----

In shift and capture the functional ports carried only a bare maximum delay of one scan period
from or to the port (``constraints/izar_dem/function_bounds.sdc``), and no input or output
delay. A maximum delay bounds the path but does not make the port's start or end a timed
startpoint of a clock, so a timer that reads the whole hierarchy at once counts those
registers' data pins as unconstrained, and no hold is checked on them.

Fix
---

Commit 9e96515: the tester drives and strobes every functional port against its one 25 MHz
clock, as it does the scan ports. ``constraints/izar_dem/scan_functional.sdc`` gives each
functional input an input delay of 0 to 18 ns and each output an output delay of 0 to 18 ns in
shift and capture, on the clock of the registers behind it, and the bare bounds are gone. The
interface document states the timing (Test timing), and the sign-off configuration gives these
ports that budget in the scan modes (``[[timing.port]]`` in ``signoff/izar_dem.toml``), since
the limits give their budgets only in the other modes. The first partial sign-off run with the
new constraints failed ``sdc`` on exactly that missing budget, which the configuration entry
then gave.

After
-----

In the clean ``make signoff`` of b721610 (``runs/make_signoff_3.rst``) flat timing found no
unconstrained endpoint in any mode and corner and met them all (hold +0.031 ns at the fast
corner in shift and func), and the top's sign-off passed ``sdc`` (50 items, these budgets among
them), ``constrained`` (40) and ``slack`` (114). The two timers now agree on every endpoint
being constrained.
