Integration notes
=================

These notes are for the chip team that places ``izar_dem`` beside the channel
decoder. The block occupies an L-shaped outline: its bounding rectangle less
the northeast quarter, where the decoder sits.

Clocks
------

``clk_axi`` must be the synchronous half of ``clk_core``, from the same
source, with rising edges aligned at the block pins. The block times paths
between the two clocks as synchronous and has no synchronizer between them.
If your clock tree cannot hold the two roots within the block's skew budget,
treat that as an integration fault: the block will not work with a free
``clk_axi``.

``clk_fe`` and ``tck`` are asynchronous to the core clocks. Every crossing
from them goes through a two-flop synchronizer or held data.

In scan shift and capture, drive the same 25 MHz clock into ``clk_core``,
``clk_axi`` and ``clk_fe``. The block has no clock mux.

Resets
------

Each reset port is asserted asynchronously and released through a
synchronizer inside the block. Hold a reset at least three cycles of its own
clock. ``spec.rst`` gives the effect of each reset alone. In test mode the
synchronizers are bypassed, so keep all three functional resets high during
shift.

TAP
---

The block's TAP pins are not chip pins. ``tdo`` and ``tdo_en`` are launched on
the rising edge of ``tck`` to meet the 25 ns budget, so the chip's TAP link
must retime them to the falling edge of ``tck``, as IEEE 1149.1 requires at a
chip pin. The block has no boundary-scan register for the same reason.

Memory BIST access
------------------

To run the memory BIST through the TAP:

1. Stop traffic: disable both carriers (``CTRL`` = 0) and wait until the
   decoder stream is idle.
2. Load instruction ``1001`` (MBIST_CTRL) and shift a 1 through Update-DR. The
   run starts at the rise of ``bist_en``.
3. Wait at least 10,600 cycles of ``clk_core`` (100 us at 106 MHz, about
   2,000 ``tck`` cycles).
4. Load instruction ``1010`` (MBIST_STATUS), capture and shift out 17 bits:
   bit 0 done, bit 1 fail, bits 6:2 failing macro, bits 16:7 failing address.
5. Load ``1001`` again and shift a 0 to end BIST mode. Software then starts
   every IR slot with a new-block descriptor.

Macro numbers are listed in ``spec.rst`` (Memory BIST).

Scan access
-----------

Stop the functional clocks, load instruction ``1000`` (TEST_MODE) and shift a
1 to set ``test_mode``. Wait at least one TCK period after Update-DR before
the first functional clock edge, and stop the clocks again before clearing
``test_mode``. Then shift with ``scan_en`` high and the 25 MHz clock on all three functional
clock ports. The chain description for each level is written by the flow
(``make chains``) and lists every chain's elements in shift order.
