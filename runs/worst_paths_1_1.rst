Worst paths of release 1.1
==========================

These are the three worst endpoints of every mode in the clean ``make signoff`` of commit c587764,
the release 1.1 run (``runs/make_signoff_4.rst``), in which both levels ended ``SIGNOFF PASS``.
Setup is taken at the slow corner (``slow_1p08V_125C``) and hold at the fast corner
(``fast_1p32V_m40C``), from the path reports that sign-off writes for each mode and corner
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in its output folder). The tables were printed
by this command on that run's sign-off folders, and the last column was added by reading each
path's detail::

    python3 scripts/worst_paths.py --rst build/signoff/izar_dem
    python3 scripts/worst_paths.py --rst build/signoff/eq_lane

The reports hold the five worst paths of each path group, one an endpoint, so the three worst
endpoints of a level are always among them. Slack is in ns, after the 3% setup and 50 ps hold
uncertainty and the 5% derates.

Top
---

======= ===== =============================================== ================================ ========================= ========== ===========================================================
Mode    Check Endpoint                                        Startpoint                       Clocks                    Slack (ns) Limited by
======= ===== =============================================== ================================ ========================= ========== ===========================================================
func    setup ``u_rmw5.mem_din[46]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
func    setup ``u_rmw5.mem_din[50]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
func    setup ``u_rmw5.mem_din[38]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.292      bank 5's add and forwarding mux in one cycle
func    hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
func    hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
func    hold  ``u_regs.u_aw_skid.entry[0][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
shift   setup ``u_lockup3.u_cell/D``                          ``u_lane1``                      clk_core to clk_core fall 15.350     lane scan-out to the top's lockup latch, half a scan period
shift   setup ``u_lockup6.u_cell/D``                          ``u_lane3``                      clk_core to clk_core fall 15.421     lane scan-out to the top's lockup latch, half a scan period
shift   setup ``u_lockup5.u_cell/D``                          ``u_lane2``                      clk_core to clk_core fall 15.554     lane scan-out to the top's lockup latch, half a scan period
shift   hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
shift   hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
shift   hold  ``u_regs.u_aw_skid.entry[0][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
capture setup ``u_lockup3.u_cell/D``                          ``u_lane1``                      clk_core to clk_core fall 15.350     lane scan-out to the top's lockup latch, half a scan period
capture setup ``u_lockup6.u_cell/D``                          ``u_lane3``                      clk_core to clk_core fall 15.421     lane scan-out to the top's lockup latch, half a scan period
capture setup ``u_lockup5.u_cell/D``                          ``u_lane2``                      clk_core to clk_core fall 15.554     lane scan-out to the top's lockup latch, half a scan period
capture hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
capture hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
capture hold  ``u_regs.u_aw_skid.entry[0][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
bist    setup ``u_rmw5.mem_din[46]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
bist    setup ``u_rmw5.mem_din[50]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
bist    setup ``u_rmw5.mem_din[38]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.292      bank 5's add and forwarding mux in one cycle
bist    hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
bist    hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
bist    hold  ``u_regs.u_aw_skid.entry[0][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
tap     setup ``u_rmw5.mem_din[46]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
tap     setup ``u_rmw5.mem_din[50]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
tap     setup ``u_rmw5.mem_din[38]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.292      bank 5's add and forwarding mux in one cycle
tap     hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
tap     hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
tap     hold  ``u_regs.u_aw_skid.entry[0][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
======= ===== =============================================== ================================ ========================= ========== ===========================================================

In func, bist and tap the top is limited by the combiner's read-modify-write of bank 5. The
forwarding select ``add_forward`` steers the last written word into the saturating add, and the
sum reaches the write data register in the same cycle. Two weak cells driving long nets take
over 2 ns of the 8.3 ns of logic::

         1   98.0007    1.2855    1.0558    5.6885 ^ _36991_/Y (sg13g2_a22oi_1)
         6   78.8423    1.1973    1.0761    9.4778 ^ _37088_/Y (sg13g2_o21ai_1)
                                           11.0092   data arrival time
                                            0.2598   slack (MET)

In shift and capture the worst setup is a lane's scan output into the top's lockup latch, which
is open while ``clk_core`` is low, so the hop has half the 40 ns period. Lane 1's
``scan_out[3]`` arrives 2.32 ns after the lane's clock pin, and the margin is still 15.35 ns.
Hold is limited in every mode by the AXI inputs, whose budget allows a change right at the clock
edge (minimum delay 0). From ``s_axi_bready`` only the port buffer and one gate stand before
``s_axi_bvalid``, whose clock leaf is 0.13 ns later than the reference register's, and hold
repair stopped at the 50 ps margin. No scan hop or reset recovery is among the worst three at
the top.

Lane
----

======= ===== =============================================== ========================= ==================== ========== ===========================================================
Mode    Check Endpoint                                        Startpoint                Clocks               Slack (ns) Limited by
======= ===== =============================================== ========================= ==================== ========== ===========================================================
func    setup ``u_surv.dout[7]$_DFF_PN0_/D``                  ``u_surv.u_macro``        clk_core to clk_core 1.538      survivor SRAM read access (5.45 ns)
func    setup ``soft_last``                                   ``soft_last$_DFFE_PN0P_`` clk_core to clk_core 1.885      output budget, 70% of the period outside
func    setup ``job_data_in[3]$_DFF_PN0_/D``                  ``job_tag[3]``            clk_core to clk_core 1.886      input budget, 70% of the period outside
func    hold  ``smp_rdata_in[22]$_DFF_PN0_/D``                ``smp_rdata[22]``         clk_core to clk_core 0.052      input hold at the zero minimum delay
func    hold  ``smp_rvalid_in$_DFF_PN0_/D``                   ``smp_rvalid``            clk_core to clk_core 0.063      input hold at the zero minimum delay
func    hold  ``smp_rdata_in[0]$_DFF_PN0_/D``                 ``smp_rdata[0]``          clk_core to clk_core 0.064      input hold at the zero minimum delay
shift   setup ``u_lane_bist.bist_fail_addr[2]$_DFFE_PN0P_/D`` ``bist_en``               clk_core to clk_core 6.498      bist_en input budget, 28 of the 40 ns outside
shift   setup ``u_lane_bist.bist_fail_addr[7]$_DFFE_PN0P_/D`` ``bist_en``               clk_core to clk_core 6.530      bist_en input budget, 28 of the 40 ns outside
shift   setup ``u_lane_bist.bist_fail_addr[4]$_DFFE_PN0P_/D`` ``bist_en``               clk_core to clk_core 6.573      bist_en input budget, 28 of the 40 ns outside
shift   hold  ``smp_rdata_in[22]$_DFF_PN0_/D``                ``smp_rdata[22]``         clk_core to clk_core 0.052      input hold at the zero minimum delay
shift   hold  ``smp_rvalid_in$_DFF_PN0_/D``                   ``smp_rvalid``            clk_core to clk_core 0.063      input hold at the zero minimum delay
shift   hold  ``smp_rdata_in[0]$_DFF_PN0_/D``                 ``smp_rdata[0]``          clk_core to clk_core 0.064      input hold at the zero minimum delay
capture setup ``u_lane_bist.bist_fail_addr[2]$_DFFE_PN0P_/D`` ``bist_en``               clk_core to clk_core 6.498      bist_en input budget, 28 of the 40 ns outside
capture setup ``u_lane_bist.bist_fail_addr[7]$_DFFE_PN0P_/D`` ``bist_en``               clk_core to clk_core 6.530      bist_en input budget, 28 of the 40 ns outside
capture setup ``u_lane_bist.bist_fail_addr[4]$_DFFE_PN0P_/D`` ``bist_en``               clk_core to clk_core 6.573      bist_en input budget, 28 of the 40 ns outside
capture hold  ``smp_rdata_in[22]$_DFF_PN0_/D``                ``smp_rdata[22]``         clk_core to clk_core 0.052      input hold at the zero minimum delay
capture hold  ``smp_rvalid_in$_DFF_PN0_/D``                   ``smp_rvalid``            clk_core to clk_core 0.063      input hold at the zero minimum delay
capture hold  ``smp_rdata_in[0]$_DFF_PN0_/D``                 ``smp_rdata[0]``          clk_core to clk_core 0.064      input hold at the zero minimum delay
bist    setup ``u_surv.dout[7]$_DFF_PN0_/D``                  ``u_surv.u_macro``        clk_core to clk_core 1.538      survivor SRAM read access (5.45 ns)
bist    setup ``soft_last``                                   ``soft_last$_DFFE_PN0P_`` clk_core to clk_core 1.885      output budget, 70% of the period outside
bist    setup ``job_data_in[3]$_DFF_PN0_/D``                  ``job_tag[3]``            clk_core to clk_core 1.886      input budget, 70% of the period outside
bist    hold  ``smp_rdata_in[22]$_DFF_PN0_/D``                ``smp_rdata[22]``         clk_core to clk_core 0.052      input hold at the zero minimum delay
bist    hold  ``smp_rvalid_in$_DFF_PN0_/D``                   ``smp_rvalid``            clk_core to clk_core 0.063      input hold at the zero minimum delay
bist    hold  ``smp_rdata_in[0]$_DFF_PN0_/D``                 ``smp_rdata[0]``          clk_core to clk_core 0.064      input hold at the zero minimum delay
======= ===== =============================================== ========================= ==================== ========== ===========================================================

The lane's worst setup in func and bist is the survivor SRAM's read access: ``A_DOUT[7]`` is
valid 5.45 ns after ``A_CLK`` at the slow corner, and a ``sg13g2_buf_1`` driving 212 fF adds
1.0 ns. Its next two endpoints are ports, whose budgets leave 70% of the period outside the lane
for the top's wire (6.60 ns), so ``soft_last`` and ``job_tag[3]`` have 1.9 ns left. In shift and
capture the ``bist_en`` input gets 28 ns of the 40 ns period outside the lane, and its fanout
into the lane BIST's failing address takes 3.8 ns. Hold is limited by the sample-read inputs at
their zero minimum delay, through the port buffer alone.

Bad input
---------

On a copy of the top's report folder without the ``tap`` mode's reports, the script fails and
names both missing files::

    worst_paths: .../timing/tap/slow_1p08V_125C/setup.rpt is missing
    worst_paths: .../timing/tap/fast_1p32V_m40C/hold.rpt is missing
    worst_paths: 2 of 10 reports could not be read
    worst_paths: FAIL

On a copy whose ``func`` hold report has one slack figure made unreadable, it fails with
``hold.rpt has 25 start points and 24 slack lines``. The modes and corners that it expects come
from the run's ``report.json``, so a report missing from the folder can't be passed over. The
typical corner's reports were not read.
