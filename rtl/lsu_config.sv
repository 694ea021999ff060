// AXI4-Lite register file for configuration, status and the stall counters.
module lsu_config (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        cfg_count_enable,
  output logic        cfg_clear,
  output logic [5:0]  cfg_stall_write,
  output logic [31:0] cfg_stall_data,
  output logic [3:0]  cfg_stall_strobe,
  output logic [6:0]  cfg_read_limit,
  input  logic [31:0] count_issue,
  input  logic [31:0] count_done,
  input  logic [31:0] count_l2_req,
  input  logic [31:0] count_fill,
  input  logic [31:0] count_rf_wr,
  input  logic [31:0] count_rf_rd,
  input  logic [1:0]  status_contexts,
  input  logic        status_idle
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER OFFSETS (WORD INDEX)
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_L2_READ_LIMIT = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_STALL_ISSUE = 6'h04;
  localparam logic [5:0] REG_STALL_DONE = 6'h05;
  localparam logic [5:0] REG_STALL_L2_REQ = 6'h06;
  localparam logic [5:0] REG_STALL_FILL = 6'h07;
  localparam logic [5:0] REG_STALL_RF_WR = 6'h08;
  localparam logic [5:0] REG_STALL_RF_RD = 6'h09;

  // RESET
  logic rst_early_n;
  logic rst_q_n;
  logic port_enable;

  assign rst_early_n = axi_aresetn;

  always_ff @(posedge axi_aclk) begin
    rst_q_n <= rst_early_n;
  end

  assign port_enable = rst_early_n & rst_q_n;

  // WRITE ADDRESS AND DATA
  // AW and W are taken independently and in either order, and the write is made once both
  // are held. Neither is taken again until the response has been accepted.
  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [5:0]  aw_index_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_accept;
  logic        w_accept;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_mapped;

  assign aw_accept = axi_awvalid & awready_q;
  assign w_accept = axi_wvalid & wready_q;
  assign write_fire = aw_held_q & w_held_q;
  assign aw_held_next = (aw_held_q | aw_accept) & ~write_fire;
  assign w_held_next = (w_held_q | w_accept) & ~write_fire;
  assign bvalid_next = write_fire | (bvalid_q & ~axi_bready);

  always_comb begin
    case (aw_index_q)
      REG_CTRL,
      REG_L2_READ_LIMIT,
      REG_STATUS,
      REG_STALL_ISSUE,
      REG_STALL_DONE,
      REG_STALL_L2_REQ,
      REG_STALL_FILL,
      REG_STALL_RF_WR,
      REG_STALL_RF_RD: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_aclk) begin
    if (!port_enable) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      bvalid_q <= bvalid_next;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!rst_q_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      if (write_fire) begin
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (aw_accept) begin
      aw_index_q <= axi_awaddr[7:2];
    end
    if (w_accept) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;

  // CONFIGURATION REGISTERS
  logic       count_enable_q;
  logic       clear_q;
  logic [6:0] read_limit_q;
  logic       write_ctrl;
  logic       write_limit;

  assign write_ctrl = write_fire & (aw_index_q == REG_CTRL) & w_strb_q[0];
  assign write_limit = write_fire & (aw_index_q == REG_L2_READ_LIMIT) & w_strb_q[0];

  always_ff @(posedge axi_aclk) begin
    if (!rst_q_n) begin
      count_enable_q <= 1'b1;
      clear_q <= 1'b0;
      read_limit_q <= 7'd64;
    end else begin
      clear_q <= write_ctrl & w_data_q[1];
      if (write_ctrl) begin
        count_enable_q <= w_data_q[0];
      end
      if (write_limit) begin
        read_limit_q <= w_data_q[6:0];
      end
    end
  end

  assign cfg_count_enable = count_enable_q;
  assign cfg_clear = clear_q;
  assign cfg_read_limit = read_limit_q;

  // STALL COUNTER WRITES
  // The select is held for one axi_aclk cycle, two clk cycles, in which the counter takes the
  // written bytes. The data and strobe registers stay unchanged through that cycle, since W is not
  // taken again before the response has been accepted.
  logic [5:0] stall_write_q;
  logic [5:0] stall_write_next;

  always_comb begin
    stall_write_next = 6'd0;
    for (int c = 0; c < 6; c++) begin
      if (aw_index_q == REG_STALL_ISSUE + 6'(c)) begin
        stall_write_next[c] = write_fire & (w_strb_q != 4'd0);
      end
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!rst_q_n) begin
      stall_write_q <= 6'd0;
    end else begin
      stall_write_q <= stall_write_next;
    end
  end

  assign cfg_stall_write = stall_write_q;
  assign cfg_stall_data = w_data_q;
  assign cfg_stall_strobe = w_strb_q;

  // READ CHANNEL
  // The counters are read over the synchronous clk to axi_aclk path, one cycle after the
  // address is taken.
  logic        arready_q;
  logic        rvalid_q;
  logic        read_pending_q;
  logic [5:0]  ar_index_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        ar_accept;
  logic        read_pending_next;
  logic        rvalid_next;
  logic        read_clk;

  assign ar_accept = axi_arvalid & arready_q;
  assign read_pending_next = ar_accept;
  assign rvalid_next = read_pending_q | (rvalid_q & ~axi_rready);

  always_comb begin
    read_mapped = 1'b1;
    case (ar_index_q)
      REG_CTRL: read_value = {31'd0, count_enable_q};
      REG_L2_READ_LIMIT: read_value = {25'd0, read_limit_q};
      REG_STATUS: read_value = {29'd0, status_idle, status_contexts};
      REG_STALL_ISSUE: read_value = count_issue;
      REG_STALL_DONE: read_value = count_done;
      REG_STALL_L2_REQ: read_value = count_l2_req;
      REG_STALL_FILL: read_value = count_fill;
      REG_STALL_RF_WR: read_value = count_rf_wr;
      REG_STALL_RF_RD: read_value = count_rf_rd;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axi_aclk) begin
    if (!port_enable) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~read_pending_next & ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!rst_q_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_pending_next;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (ar_accept) begin
      ar_index_q <= axi_araddr[7:2];
    end
  end

  clock_gate u_read_gate (
    .clk(axi_aclk),
    .enable(read_pending_q | ~rst_q_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_q_n) begin
      rdata_q <= 32'd0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= read_value;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;

endmodule
