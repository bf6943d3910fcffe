Worst paths of release 1.2
==========================

These are the three worst endpoints of every mode in the clean ``make signoff`` of commit 95c94d1,
the release 1.2 run (``runs/make_signoff_5.rst``), in which the top (release 1.1's layout, built
again) and the ECO level ``izar_dem_eco1`` (the top that release 1.2 hands off) both ended
``SIGNOFF PASS``. Setup is taken at the slow corner (``slow_1p08V_125C``) and hold at the fast
corner (``fast_1p32V_m40C``), from sign-off's path reports of each mode and corner. The tables were
printed by this command on that run's sign-off folders, and the last column was added by reading
each path's detail::

    python3 scripts/worst_paths.py --rst build/signoff/izar_dem
    python3 scripts/worst_paths.py --rst build/signoff/izar_dem_eco1

The lane's are those of release 1.1 (``runs/worst_paths_1_1.rst``): its layout is the same.
Slack is in ns, after the 3% setup and 50 ps hold uncertainty and the 5% derates.

None of these paths passes through a cell that the ECO added. The ECO's only new entry is the
hold of ``s_axi_wdata[15]`` into the write skid buffer, 0.0515 ns, which takes the place of the
second ``s_axi_awaddr[13]`` entry (0.052 ns). In release 1.1 that path was not among the five worst
of its group, so its slack then was above 0.0521 ns. Its cells are release 1.1's; the ECO's register
gates were placed near the skid buffers, and the router moved wires there, which is the likely
cause. It was not traced further.

Top, release 1.1's layout
-------------------------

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

ECO level, release 1.2
----------------------

======= ===== =============================================== ================================ ========================= ========== ===========================================================
Mode    Check Endpoint                                        Startpoint                       Clocks                    Slack (ns) Limited by
======= ===== =============================================== ================================ ========================= ========== ===========================================================
func    setup ``u_rmw5.mem_din[46]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
func    setup ``u_rmw5.mem_din[50]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
func    setup ``u_rmw5.mem_din[38]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.292      bank 5's add and forwarding mux in one cycle
func    hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
func    hold  ``u_regs.u_w_skid.entry[1][15]$_DFFE_PN0P_/D``  ``s_axi_wdata[15]``              clk_axi to clk_axi        0.051      AXI input hold at the zero minimum delay
func    hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
shift   setup ``u_lockup3.u_cell/D``                          ``u_lane1``                      clk_core to clk_core fall 15.350     lane scan-out to the top's lockup latch, half a scan period
shift   setup ``u_lockup6.u_cell/D``                          ``u_lane3``                      clk_core to clk_core fall 15.422     lane scan-out to the top's lockup latch, half a scan period
shift   setup ``u_lockup5.u_cell/D``                          ``u_lane2``                      clk_core to clk_core fall 15.554     lane scan-out to the top's lockup latch, half a scan period
shift   hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
shift   hold  ``u_regs.u_w_skid.entry[1][15]$_DFFE_PN0P_/D``  ``s_axi_wdata[15]``              clk_axi to clk_axi        0.051      AXI input hold at the zero minimum delay
shift   hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
capture setup ``u_lockup3.u_cell/D``                          ``u_lane1``                      clk_core to clk_core fall 15.350     lane scan-out to the top's lockup latch, half a scan period
capture setup ``u_lockup6.u_cell/D``                          ``u_lane3``                      clk_core to clk_core fall 15.422     lane scan-out to the top's lockup latch, half a scan period
capture setup ``u_lockup5.u_cell/D``                          ``u_lane2``                      clk_core to clk_core fall 15.554     lane scan-out to the top's lockup latch, half a scan period
capture hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
capture hold  ``u_regs.u_w_skid.entry[1][15]$_DFFE_PN0P_/D``  ``s_axi_wdata[15]``              clk_axi to clk_axi        0.051      AXI input hold at the zero minimum delay
capture hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
bist    setup ``u_rmw5.mem_din[46]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
bist    setup ``u_rmw5.mem_din[50]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
bist    setup ``u_rmw5.mem_din[38]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.292      bank 5's add and forwarding mux in one cycle
bist    hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
bist    hold  ``u_regs.u_w_skid.entry[1][15]$_DFFE_PN0P_/D``  ``s_axi_wdata[15]``              clk_axi to clk_axi        0.051      AXI input hold at the zero minimum delay
bist    hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
tap     setup ``u_rmw5.mem_din[46]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
tap     setup ``u_rmw5.mem_din[50]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.260      bank 5's add and forwarding mux in one cycle
tap     setup ``u_rmw5.mem_din[38]$_DFFE_PN0P_/D``            ``u_rmw5.add_forward$_DFF_PN0_`` clk_core to clk_core      0.292      bank 5's add and forwarding mux in one cycle
tap     hold  ``u_regs.s_axi_bvalid$_DFFE_PN0P_/D``           ``s_axi_bready``                 clk_axi to clk_axi        0.050      AXI input hold at the zero minimum delay
tap     hold  ``u_regs.u_w_skid.entry[1][15]$_DFFE_PN0P_/D``  ``s_axi_wdata[15]``              clk_axi to clk_axi        0.051      AXI input hold at the zero minimum delay
tap     hold  ``u_regs.u_aw_skid.entry[1][13]$_DFFE_PN0P_/D`` ``s_axi_awaddr[13]``             clk_axi to clk_axi        0.052      AXI input hold at the zero minimum delay
======= ===== =============================================== ================================ ========================= ========== ===========================================================
