// AXI4-Lite registers

module regs (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [15:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [15:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 irq,

  output logic [1:0]           carrier_enable,
  output logic [7:0]           win0,
  output logic [7:0]           win1,

  output logic [1:0]           desc_push_toggle,
  output logic [29:0]          desc_wdata,

  input  logic [1:0]           drop_toggle,
  input  logic [1:0]           mismatch_toggle,
  input  logic                 block_toggle,
  input  logic [1:0]           overflow_toggle,
  input  logic [1:0][15:0]     drop_count,
  input  logic [15:0]          block_count,
  input  logic [1:0][4:0]      queue_level,
  input  logic [3:0][31:0]     lane_stat
);

  // Byte addresses; a misaligned one is unmapped
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_WIN0 = 16'h008;
  localparam logic [15:0] ADDR_WIN1 = 16'h00C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h014;
  localparam logic [15:0] ADDR_DROPS0 = 16'h018;
  localparam logic [15:0] ADDR_DROPS1 = 16'h01C;
  localparam logic [15:0] ADDR_DESC0 = 16'h020;
  localparam logic [15:0] ADDR_DESC1 = 16'h024;
  localparam logic [15:0] ADDR_QLEVEL = 16'h028;
  localparam logic [15:0] ADDR_BLOCKS = 16'h02C;
  localparam logic [15:0] ADDR_LANE0_STAT = 16'h040;
  localparam logic [15:0] ADDR_LANE1_STAT = 16'h044;
  localparam logic [15:0] ADDR_LANE2_STAT = 16'h048;
  localparam logic [15:0] ADDR_LANE3_STAT = 16'h04C;

  localparam logic [31:0] ID_VALUE = 32'h1A3D0002;
  localparam logic [7:0] WIN_RESET = 8'd156;

  logic        axi_live;
  logic        core_seen;
  logic        accept;
  logic        core_run;
  logic        aw_valid;
  logic [15:0] aw_addr;
  logic        w_valid;
  logic [30:0] w_beat;
  logic        ar_valid;
  logic [15:0] ar_addr;
  logic        read_go;
  logic        read_busy;
  logic [1:0]  read_wait;
  logic        read_clean;
  logic        read_core;
  logic        read_error;
  logic [31:0] read_sample;
  logic        core_value;
  logic        write_go;
  logic        write_full;
  logic        write_mapped;
  logic        read_mapped;
  logic        win_locked;
  logic [31:0] read_value;
  logic [6:0]  event_toggle;
  logic [6:0]  event_sync;
  logic [6:0]  event_late;
  logic [6:0]  event_seen;
  logic [3:0]  event_fill;
  logic [6:0]  irq_event;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_clear;

  // See the AXI reset at clk_axi edges. Its synchronizer's output falls at once when rst_axi_n is
  // asserted and stays low until the second edge after the release, so these two stages see every
  // reset: axi_live falls at the second or third edge after the assertion and rises at the fourth after
  // the release. The readys fall with it, and every register of the slave is cleared at the edges where
  // axi_live is low. None is cleared asynchronously, so the reset's assertion reaches the descriptor
  // hand-off, which only the core reset clears, at an edge, as timed logic.
  cdc_sync u_axi_live (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(axi_live)
  );

  // See the core reset at clk_axi edges. The first synchronizer is cleared by the core reset at once,
  // so that no pulse is missed, and the second gives its state at an edge: core_run falls at the second
  // or third edge after the core reset is asserted and rises at the fourth after its release.
  cdc_sync u_core_seen (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(core_seen)
  );

  cdc_sync u_core_run (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_seen),
    .q(core_run)
  );

  // Take beats only while both resets are seen inactive
  assign accept = core_run && axi_live;

  // Receive channels
  regs_skid #(
    .WIDTH(16)
  ) u_aw_skid (
    .clk(clk),
    .live(axi_live),
    .accept(accept),
    .in_valid(s_axi_awvalid),
    .in_ready(s_axi_awready),
    .in_data(s_axi_awaddr),
    .out_valid(aw_valid),
    .out_data(aw_addr),
    .out_pop(write_go)
  );

  regs_skid #(
    .WIDTH(31)
  ) u_w_skid (
    .clk(clk),
    .live(axi_live),
    .accept(accept),
    .in_valid(s_axi_wvalid),
    .in_ready(s_axi_wready),
    .in_data({&s_axi_wstrb, s_axi_wdata[29:0]}),
    .out_valid(w_valid),
    .out_data(w_beat),
    .out_pop(write_go)
  );

  regs_skid #(
    .WIDTH(16)
  ) u_ar_skid (
    .clk(clk),
    .live(axi_live),
    .accept(accept),
    .in_valid(s_axi_arvalid),
    .in_ready(s_axi_arready),
    .in_data(s_axi_araddr),
    .out_valid(ar_valid),
    .out_data(ar_addr),
    .out_pop(read_go)
  );

  // Let a write go no sooner than the oldest waiting read. A read that arrives with the write sees
  // the old value unless an earlier read is still unanswered; then the order is free, as AXI allows.
  assign read_go = ar_valid && !read_busy && !s_axi_rvalid;
  assign write_go = aw_valid && w_valid && !s_axi_bvalid && (!ar_valid || read_go);
  assign write_full = w_beat[30];

  // Decode the write address
  always_comb begin
    case (aw_addr)
      ADDR_ID, ADDR_CTRL, ADDR_WIN0, ADDR_WIN1, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_DROPS0, ADDR_DROPS1,
      ADDR_DESC0, ADDR_DESC1, ADDR_QLEVEL, ADDR_BLOCKS, ADDR_LANE0_STAT, ADDR_LANE1_STAT, ADDR_LANE2_STAT,
      ADDR_LANE3_STAT: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // A window is locked while its carrier is enabled
  assign win_locked = (aw_addr == ADDR_WIN0 && carrier_enable[0])
                   || (aw_addr == ADDR_WIN1 && carrier_enable[1]);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!axi_live) begin
      carrier_enable <= 2'b00;
      win0 <= WIN_RESET;
      win1 <= WIN_RESET;
      irq_enable <= '0;
    end else if (write_go && write_full) begin
      case (aw_addr)
        ADDR_CTRL: carrier_enable <= w_beat[1:0];
        ADDR_WIN0: begin
          if (!carrier_enable[0]) begin
            win0 <= w_beat[7:0];
          end
        end
        ADDR_WIN1: begin
          if (!carrier_enable[1]) begin
            win1 <= w_beat[7:0];
          end
        end
        ADDR_IRQ_ENABLE: irq_enable <= w_beat[6:0];
        default: ;
      endcase
    end
  end

  // Hand descriptors to the core as data and push toggles. Only the core reset clears them, while the
  // queues that read them are in reset too, so an AXI reset neither changes a descriptor that is being
  // pushed nor makes a push: a write performed before the edge at which the slave sees the AXI reset
  // is pushed whole, and a later one is not performed. A descriptor write performed during the core
  // reset pushes nothing.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_push_toggle <= 2'b00;
      desc_wdata <= '0;
    end else if (axi_live && write_go && write_full) begin
      if (aw_addr == ADDR_DESC0 || aw_addr == ADDR_DESC1) begin
        desc_wdata <= w_beat[29:0];
      end
      if (aw_addr == ADDR_DESC0) begin
        desc_push_toggle[0] <= !desc_push_toggle[0];
      end
      if (aw_addr == ADDR_DESC1) begin
        desc_push_toggle[1] <= !desc_push_toggle[1];
      end
    end
  end

  // Detect core events through three stages, one more than core_run takes, so that the toggles' fall
  // in a core reset is masked. While core_run is low the events are masked and the last stage is
  // compared with the toggles' reset value, so an event after the release is taken; for four edges
  // after the AXI reset the stages refill and the comparison follows them.
  assign event_toggle = {overflow_toggle, block_toggle, mismatch_toggle, drop_toggle};

  cdc_sync #(
    .WIDTH(7)
  ) u_event_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(event_toggle),
    .q(event_sync)
  );

  always_ff @(posedge clk) begin
    if (!axi_live) begin
      event_late <= '0;
      event_seen <= '0;
      event_fill <= '0;
    end else begin
      event_late <= event_sync;
      event_fill <= {event_fill[2:0], 1'b1};
      if (event_fill[3] && !core_run) begin
        event_seen <= '0;
      end else begin
        event_seen <= event_late;
      end
    end
  end

  assign irq_event = (event_fill[3] && core_run) ? event_late ^ event_seen : '0;

  // Interrupt status, an event winning over a clear in the same cycle
  assign irq_clear = (write_go && write_full && aw_addr == ADDR_IRQ_STATUS) ? w_beat[6:0] : '0;

  always_ff @(posedge clk) begin
    if (!axi_live) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Write response, OKAY or SLVERR, so only bit 1 is stored; a locked window answers SLVERR whatever
  // its strobes
  always_ff @(posedge clk) begin
    if (!axi_live) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp[1] <= 1'b0;
    end else if (!s_axi_bvalid) begin
      s_axi_bvalid <= write_go;
      s_axi_bresp[1] <= !write_mapped || win_locked;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_bresp[0] = 1'b0;

  // Read multiplexer. core_value marks the registers that the core reset clears.
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    core_value = 1'b0;
    case (ar_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[1:0] = carrier_enable;
      ADDR_WIN0: read_value[7:0] = win0;
      ADDR_WIN1: read_value[7:0] = win1;
      ADDR_IRQ_STATUS: read_value[6:0] = irq_status;
      ADDR_IRQ_ENABLE: read_value[6:0] = irq_enable;
      ADDR_DROPS0: begin
        read_value[15:0] = drop_count[0];
        core_value = 1'b1;
      end
      ADDR_DROPS1: begin
        read_value[15:0] = drop_count[1];
        core_value = 1'b1;
      end
      ADDR_DESC0, ADDR_DESC1: read_value = '0;
      ADDR_QLEVEL: begin
        read_value = {19'd0, queue_level[1], 3'd0, queue_level[0]};
        core_value = 1'b1;
      end
      ADDR_BLOCKS: begin
        read_value[15:0] = block_count;
        core_value = 1'b1;
      end
      ADDR_LANE0_STAT: begin
        read_value = lane_stat[0];
        core_value = 1'b1;
      end
      ADDR_LANE1_STAT: begin
        read_value = lane_stat[1];
        core_value = 1'b1;
      end
      ADDR_LANE2_STAT: begin
        read_value = lane_stat[2];
        core_value = 1'b1;
      end
      ADDR_LANE3_STAT: begin
        read_value = lane_stat[3];
        core_value = 1'b1;
      end
      default: read_mapped = 1'b0;
    endcase
  end

  // Sample the read at the edge that performs it, and answer four edges later. The core reset clears
  // the core's registers at once, at any point of a cycle, so a sample taken as it is asserted may
  // hold some bits of the value before the reset and some of the reset value. core_run falls at the
  // second or third edge after the assertion, so a reset asserted before the edge after the sample
  // has brought it low by the fourth edge. A sample of a core register is answered only if core_run
  // was high at the sampling edge and at each of the four after it, and otherwise the reset value, 0,
  // is answered. Every read waits the same four edges.
  always_ff @(posedge clk) begin
    if (!axi_live) begin
      read_busy <= 1'b0;
      read_wait <= '0;
      read_clean <= 1'b0;
      read_core <= 1'b0;
      read_error <= 1'b0;
      read_sample <= '0;
    end else if (read_go) begin
      read_busy <= 1'b1;
      read_wait <= '0;
      read_clean <= core_run;
      read_core <= core_value;
      read_error <= !read_mapped;
      read_sample <= read_value;
    end else if (read_busy) begin
      read_wait <= read_wait + 2'd1;
      read_clean <= read_clean && core_run;
      if (read_wait == 2'd3) begin
        read_busy <= 1'b0;
      end
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!axi_live) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp[1] <= 1'b0;
    end else if (!s_axi_rvalid) begin
      if (read_busy && read_wait == 2'd3) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= (read_core && !(read_clean && core_run)) ? '0 : read_sample;
        s_axi_rresp[1] <= read_error;
      end
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp[0] = 1'b0;

endmodule
