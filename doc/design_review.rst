Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each worked concrete cases through it
and reported only faults that they could show. A second reading of the plan
added the cases R-1 to R-6, and checks of the placed and routed top added R-7
and R-8. The table gives each failing case, its severity,
the fix now in the specification and the test or run that must show it closed.
A test named in it that does not exist yet, or does not pass yet, is listed
in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Registered lane ports for ``scan_en``, ``rst_core_n`` and ``test_mode``
       put those registers in a scan chain, so no lane chain shifts, a 0
       passing through the reset register resets the lane, and case analysis
       stops at the registers.
     - serious
     - Only functional lane ports are registered. Clock, reset, test and scan
       ports go straight to their loads.
     - Scan shift simulation through every chain; lane sign-off in shift,
       capture and bist modes.
   * - DR-2
     - With every input only feeding a register, ``s_axi_rvalid`` stays high
       one cycle after the R handshake and the master takes the beat twice.
       The same happens on B, on ``dec_valid`` and on lane handshakes.
     - serious
     - ``dec_ready``, ``s_axi_rready`` and ``s_axi_bready`` drive the hold
       enables of their output registers. Receiving channels use skid buffers
       and lane links use permit FIFOs.
     - Testbench runs with random valid and ready on AXI and the decoder port.
   * - DR-3
     - Updates issued every second cycle let update B read in cycle 3 while
       update A writes in cycle 3 on the single-port bank.
     - serious
     - Reads start only in even cycles and writes happen only in odd cycles.
     - Bank pipeline model (``make model``); testbench run ``conflict``.
   * - DR-4
     - ``tdo`` launched on the falling edge of ``tck`` reaches the pin 25 ns
       after the rising edge, about 2 ns late against the 25 ns budget.
     - serious
     - ``tdo`` and ``tdo_en`` launch on the rising edge. The chip's TAP link
       retimes them (``integration.rst``).
     - Sign-off timing in every mode; testbench TAP runs.
   * - DR-5
     - Only the first burst of a block marked it new, so later bursts of block
       Y added to block X's old values.
     - serious
     - A new-block descriptor clears both IR slots before its first update and
       after any stream-out of those slots.
     - Message model; testbench run ``reuse``.
   * - DR-6
     - The east arm drawn as a mirror of the north arm leaves 1.005 mm for two
       lanes that need 1.77 mm.
     - serious
     - Both arms hold two lanes side by side along x and a horizontal two-bank
       strip. East lanes use MX or R180 with ports facing north.
     - Floorplan script and floorplan check; the placed-layout picture.
   * - DR-7
     - The 2P macro times ``A_DOUT`` only from ``A_CLK``, so a port-A BIST
       read at 106 MHz is untimed. Reading port A on ``clk_fe`` takes 15,557
       cycles.
     - serious
     - BIST writes through ``A_BIST_*`` and reads through ``B_BIST_*``, both on
       ``clk_core``. Port A is held idle around each change of ``bist_en``.
     - Sign-off in bist mode; testbench BIST run with an injected buffer fault.
   * - DR-8
     - A reset of one domain alone makes the other side see a false slot event
       or keeps a slot reserved for ever.
     - serious
     - A reset of either domain resets both ends of the slot handshake, which
       is made of four-phase levels.
     - Testbench reset runs with an access right after each release.
   * - DR-9
     - A dropped burst left its descriptor queued, so every later burst used
       the previous burst's descriptor.
     - serious
     - Bursts and descriptors carry a 4-bit number. A drop passes its
       descriptor to the combiner marked empty, and a mismatch raises an
       interrupt.
     - Testbench run ``overflow``.
   * - DR-10
     - Freed slots never reached the front-end domain, so the fourth burst
       found three slots full.
     - minor
     - The core lowers ``busy[s]`` through a synchronizer when a slot is freed.
     - Testbench run ``workload``.
   * - DR-11
     - TopMetal2 and the Metal1 rails are both horizontal, so some top rows
       and SRAM straps get no via.
     - minor
     - Vertical TopMetal1 straps in the top's standard-cell regions and over
       the SRAM grids, outside the lanes.
     - Sign-off grid and ir checks at the top.
   * - R-1
     - With burst boundaries found only by counting samples, a reset in
       mid-burst frames every later burst wrongly, with the midamble late.
     - serious
     - Each stream has a first-sample marker ``fe*_first``. A burst starts only
       on the marker, and after any reset samples are discarded until one.
     - Testbench reset runs, each followed by the ``fresh`` case.
   * - R-2
     - A dropped first burst of a new block drops the only new-block flag, so
       the old block's values stay, and bursts are de-punctured at the wrong
       position.
     - serious
     - The empty-marked descriptor still clears its slots, carries its
       position (``pos``) and starts the stream-out at position 3.
     - Message model; testbench run ``overflow``.
   * - R-3
     - Two-entry skid buffers on registered lane links lose a beat when three
       beats are in flight after the receiver stops.
     - serious
     - Each lane link has a receiver FIFO sized for every beat in flight,
       including one added pipeline register each way, with ready as a permit.
     - Assertion in ``link_fifo``; testbench runs with random decoder ready.
   * - R-4
     - A front-end reset alone frees a slot that a lane is still reading and
       restarts burst numbers while descriptors keep old ones.
     - serious
     - The front-end reset cancels the lane jobs, discards their soft bits,
       flushes descriptors and burst numbers on both sides, and ``fe_wr``
       re-arms only when the carriers are idle.
     - Testbench ``rst_fe_n`` run in mid-traffic.
   * - R-5
     - A new-block clear in a write slot collides with the other carrier's
       update write to the same bank.
     - serious
     - Clears go through the read-slot arbitration as updates that write zero,
       so each reserves its write slot.
     - Bank pipeline model; testbench run ``conflict``.
   * - R-6
     - The forwarding condition "being written during the add" is never true,
       because adds fall in even cycles and writes in odd cycles, so an update
       at the next issue loses the first.
     - serious
     - The last write's address and data are held until the next write and
       forwarded on an address match.
     - Bank pipeline model; testbench run ``conflict``.
   * - R-7
     - Flat timing of the placed top found the core reset's release 8.5 ns
       late at the lanes' registers: the top's synchronized reset crosses
       2.7 mm and then each lane's 3,800-flop reset tree in one cycle.
     - serious
     - Each lane releases its reset through its own synchronizer, bypassed in
       test mode. The lane's reset port is an asynchronous input bounded by
       one core period.
     - Flat timing across the hierarchy; lane sign-off crossings check.
   * - R-8
     - The sign-off crossings check of the routed top found both front ends
       synchronizing ``&carrier_idle``, the AND of the two carriers' idle
       flags. When one flag rises as the other falls, the AND can glitch high
       and a front end can re-arm while a carrier is still busy.
     - moderate
     - ``sched`` registers the AND in ``clk_core`` as ``core_idle``, and each
       front end synchronizes that register.
     - Sign-off crossings check of the top; testbench run ``reset_fe``.

Window lock, release 1.2
------------------------

The window lock of release 1.2 was reviewed in the same way before its RTL
patch, by a reader who had no part in it and had the requirements, the change
as first written and the released design. The first form gated ``WINn``
writes on the front end's synchronized enable returned to ``clk_axi``, and
the items EC-1 to EC-3 are against that form. The reading also confirmed that
in release 1.1 only the cycle that accepts a marker reads ``WINn``, and that
the rest of a burst uses the length stored with its slot, so a copy that
serves that cycle closes the hazard. The window runs named below are in the
tree's testbench, since ``rtl/`` and ``tb/`` hold release 1.2's patch, and
run in the top's sign-off. They failed alone on the release 1.1 RTL and
passed on the patched RTL in both simulators (commits ac0c91f and 5664d55,
where they ride behind other runs). The ECO level's checks ran at release
1.2's commits. In the clean ``make signoff`` of 95c94d1
(``runs/make_signoff_5.rst``) the ECO level's sign-off passed, crossings,
constrained and frozen among its checks (55 cells added, none moved or
removed), its floorplan check held chains of 2,654 and 2,655 flops, and BIST
through the TAP passed from the ECO's own SVF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The returned flag goes stale. With ``CTRL`` written 1, then 0, then
       ``WINn`` written, back to back, the front end's second synchronizer
       stage is high from 39.5 to 78.0 ns while the flag still reads 0, so the
       ``WINn`` write lands at 75.5 ns and a marker at 78.0 ns takes a length
       of neither value. ``rst_fe_n`` or ``rst_core_n`` alone holds the flag
       low with the same result.
     - serious
     - No flag is returned. Each front end keeps its own window copy on
       ``clk_fe``, loaded only while its synchronized enable is low, and a
       ``WINn`` write while ``CTRL`` bit n is set is refused with SLVERR.
     - Testbench runs ``win_lock``, ``win_enable_pulse`` and ``win_disable``
       (each a write at once after the pulse or the disable, with a marker in
       every cycle of the synchronizer's latency), ``win_reset_fe`` and
       ``win_reset_core``; the bench assertion that a copy never changes
       while its synchronized enable is high.
   * - EC-2
     - ``rst_axi_n`` alone sets ``WINn`` to 156 and clears ``CTRL`` together,
       and a marker at the next ``clk_fe`` edge can take 170 torn into 138,
       below the range.
     - serious
     - The copy of EC-1 holds while the synchronized enable is high, so that
       marker takes the old length in full.
     - Testbench run ``win_reset_axi`` with a carrier enabled and a marker
       arriving; the copy assertion.
   * - EC-3
     - The returned flag is a new crossing from ``clk_fe`` to ``clk_axi``.
       It would be timed as a synchronous path between the 19.231 ns and
       18.868 ns clocks and has no crossing entry.
     - serious
     - The copy needs no return path. ``WINn`` into the copy is a qualified
       crossing, listed in the ECO level's sign-off configuration and bounded
       by the released constraint of one ``clk_fe`` period, so the released
       constraint files stay as they are.
     - The ECO level's sign-off crossings and constraint checks.
   * - EC-4
     - The top's chains hold 2,653 and 2,652 flops and the floorplan check
       allows a spread of one. Four new flops on one chain make it 2,657.
     - serious
     - The 16 new flops are spread over all eight chains, two each, with
       registers moved between chains where they meet, so the spread stays
       at one.
     - The floorplan and scan check on the ECO layout. The tops of releases
       1.4 and 1.5 are stitched anew, and the floorplan and scan check of the top holds its
       chains within one flop.
   * - EC-5
     - The test-mode status run sets ``CTRL`` to 3 and restores ``WINn``
       before clearing it, and expects OKAY, which the lock answers with
       SLVERR. The change did not say whether the strobe rule or the lock
       wins.
     - minor
     - The testbench restores ``WINn`` after clearing ``CTRL``. The
       interface document gives the outcome of every combination of the lock
       and the strobes.
     - The testbench, whose test-mode status run restores ``WINn`` after
       clearing ``CTRL``.
   * - EC-6
     - The SVF writer and the TAP and register unit benches hold the release
       1.1 values 0x1A3DE001 and 0x1A3D0001.
     - minor
     - The SVF written from the TAP's RTL expects the release 1.2 IDCODE,
       0x2A3DE001, and the top bench and the unit benches expect it and
       ``ID`` 0x1A3D0002.
     - BIST through the TAP from that SVF (``check-bist-tap``); the ID and
       IDCODE checks of the top bench's runs and the unit benches.
   * - EC-7
     - The released top's ECO loop takes buffer runs apart, repairs every net
       and legalizes the whole block, which moves placed cells that the ECO
       must keep.
     - minor
     - Every released instance is fixed in place, and only new and touched
       nets are repaired.
     - The ECO level's frozen check, with zero cells moved.

Spare cells, release 1.3
------------------------

The spare-cell plan of release 1.3 was reviewed in the same way, by a reader
who had no part in it and had the requirements, the plan and release 1.2's
design. Release 1.3's levels were built at commit e2a42e4 and never released,
and releases 1.4 and 1.5 hold no spare cells. The checks named below on the 1.3
levels, ``check-floorplan-spare-bad`` and ``make handoff-compare`` among
them, run at that commit, where the Makefile includes ``spares.mk``. The
flat timing input of SP-1 (``check-flat-timing-bad``) still runs on the
tree's placed lane. The reading found the following sound. Sign-off's constrained,
crossings and structure checks accept tied spares whose outputs are open. A
tie that drives at most eight inputs meets the kit's fanout limit. The top's
levels check finds the lane's sign-off run by its GDS, so the lane's cell can
keep the name ``eq_lane``. For the current-density check, the current file
is in amperes and the LEF's limits are in mA per um of width and per cut. The
extra DRC rules fit within the time-out that sign-off allows a large die. In the first build of both
levels the floorplan check of the final layout passed, with 39 spare flops in
the lane and 96 at the top outside the chains and every tied pin on its tie
cell.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A tied spare flop has no clock, so the project's own timing scripts
       take its ``D``, ``SCD`` and ``SCE`` as unconstrained endpoints. The
       final stage's rule check and flat timing then fail on every spare
       flop.
     - serious
     - Both leave out the endpoints of cells under the spare prefix whose
       every clock pin holds a constant, print how many they left out, and
       still fail on any other unconstrained endpoint, a spare flop with a
       live clock included. No false path is added, and the constraints stay
       as released.
     - The final stage's rule check and flat timing on the 1.3 layouts; flat
       timing's bad input (``check-flat-timing-bad``), which must leave out a
       tied spare flop and fail on one with a live clock.
   * - SP-2
     - The frozen check of sign-off keeps ``clock_tree`` and ``logic`` of the
       start level, and counts every tied spare flop as an added clock sink
       and register, so both fail.
     - serious
     - Every spare and tie cell carries the prefix ``spare_``, which each
       level's frozen table lists under ``except`` with its reason.
       ``clock_tree`` and ``logic`` stay kept for every other cell.
     - The frozen check of ``eq_lane_eco1`` and ``izar_dem_eco2``.
   * - SP-3
     - The floorplan check fails every scan flop that is in no chain, so it
       fails on each spare flop.
     - serious
     - The settings name the spare pattern. The check leaves those flops out
       of the chains, counts them, and checks that their scan enable and
       clock are tied low and their reset high.
     - The floorplan check of both 1.3 layouts; its bad input
       (``check-floorplan-spare-bad``), a spare lane with one spare clock on
       a flop's clock net, which must fail.
   * - SP-4
     - An even grid at about 2% of the top's cells (some 60 clusters of 12,
       at a pitch near 235 um) leaves a front end at the west edge 0 or 1
       spare flop within 150 um. Its sixteenth nearest spare flop is about
       750 um away, past the 200 um scan hop, so a change of release 1.2's
       size cannot be made there.
     - serious
     - Dense pools beside the register block and each front end, each
       holding a change of release 1.2's size, and a sparse grid over the
       rest (*izar-dem specification*, Spare cells).
     - The spare map's pool table in the specification against these
       counts; the floorplan check of the top.
   * - SP-5
     - The plan said that only the GDS changes. The netlists gain every spare
       and tie instance, the SPEF their nets, and the Liberty views move by a
       few ps, so a chip LVS against release 1.2's netlists fails.
     - moderate
     - The integration notes say that GDS, netlists, SPEF and Liberty change,
       and that LEF, SDC, STIL and SVF do not.
     - The comparison of release 1.3's hand-off views with release 1.2's
       (``make handoff-compare``).
