Core reset recovery at the lanes
================================

Flat timing of the placed top (commit 0859cc0 and the lanes' placed netlists, parasitics
estimated from placement, ideal clocks) failed setup by 8.5 ns in the bist and tap modes. The
failing check was recovery from ``u_rst_core.stage2`` to the lanes' flops: about 6 ns of
buffers across the top, then each lane's 3,800-flop reset tree, in one core cycle. The lane's
own timing view hid it, because the lane timed its reset port against a budget of half a
period.

Fix (commit 1e54995): each lane releases its reset through its own synchronizer with the
test-mode bypass, and the lane's reset port became an asynchronous input bounded by one core
period. The lane's worst path afterwards was register to register, at +1.844 ns. The top's
flat timing has not been rerun on routed layouts yet.
