`timescale 1ns / 1ps

module axi_lite_master (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic [63:0] seed,
  input  int          ready_stall_percent,     // bready and rready
  input  logic        offer,                   // every input active while axi_aresetn is low
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [7:0]  axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import lsu_model::*;

  lsu_random random;
  logic aw_valid_q;
  logic [7:0] aw_addr_q;
  logic w_valid_q;
  logic [31:0] w_data_q;
  logic [3:0] w_strb_q;
  logic b_ready_q;
  logic ar_valid_q;
  logic [7:0] ar_addr_q;
  logic r_ready_q;
  logic offer_phase;
  longint edges;
  longint address_edge;
  longint data_edge;
  longint write_edge;                          // edge at which the last of a write's address and data was taken
  longint read_edge;
  int addresses_taken;
  int data_taken;
  int responses;
  int reads_taken;
  int read_responses;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  initial begin
    random = new(seed ^ 64'hA41);
    aw_valid_q = 1'b0;
    aw_addr_q = '0;
    w_valid_q = 1'b0;
    w_data_q = '0;
    w_strb_q = '0;
    b_ready_q = 1'b0;
    ar_valid_q = 1'b0;
    ar_addr_q = '0;
    r_ready_q = 1'b0;
    offer_phase = 1'b0;
    edges = 0;
    address_edge = 0;
    data_edge = 0;
    write_edge = 0;
    read_edge = 0;
    addresses_taken = 0;
    data_taken = 0;
    responses = 0;
    reads_taken = 0;
    read_responses = 0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = '0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata = '0;
    last_rresp = '0;
  end

  // While the port is in reset with offer set, writes of CTRL = 0 and L2_READ_LIMIT = 5 alternate, so
  // that one taken in reset and kept would show in the registers afterwards.
  assign axi_awvalid = (offer && !axi_aresetn) ? 1'b1 : aw_valid_q;
  assign axi_awaddr = (offer && !axi_aresetn) ? (offer_phase ? 8'h04 : 8'h00) : aw_addr_q;
  assign axi_wvalid = (offer && !axi_aresetn) ? 1'b1 : w_valid_q;
  assign axi_wdata = (offer && !axi_aresetn) ? (offer_phase ? 32'd5 : 32'd0) : w_data_q;
  assign axi_wstrb = (offer && !axi_aresetn) ? 4'hF : w_strb_q;
  assign axi_arvalid = (offer && !axi_aresetn) ? 1'b1 : ar_valid_q;
  assign axi_araddr = (offer && !axi_aresetn) ? 8'h00 : ar_addr_q;
  assign axi_bready = offer ? 1'b1 : b_ready_q;
  assign axi_rready = offer ? 1'b1 : r_ready_q;

  // PROTOCOL MONITOR
  always @(posedge axi_aclk) begin
    offer_phase <= !offer_phase;
    edges++;
    if (!axi_aresetn) begin
      addresses_taken = 0;
      data_taken = 0;
      responses = 0;
      reads_taken = 0;
      read_responses = 0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
    end else begin
      if (last_bvalid && !last_bready && (axi_bvalid !== 1'b1 || axi_bresp !== last_bresp)) begin
        board.error("AXI write response changed or dropped before it was taken");
      end
      if (last_rvalid && !last_rready && (axi_rvalid !== 1'b1 || axi_rdata !== last_rdata ||
                                          axi_rresp !== last_rresp)) begin
        board.error("AXI read response changed or dropped before it was taken");
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        responses++;
        if (responses > addresses_taken || responses > data_taken) begin
          board.error("AXI write response with no write outstanding");
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        read_responses++;
        if (read_responses > reads_taken) begin
          board.error("AXI read response with no read outstanding");
        end
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        addresses_taken++;
        address_edge = edges;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_taken++;
        data_edge = edges;
      end
      write_edge = (address_edge > data_edge) ? address_edge : data_edge;
      if (axi_arvalid && axi_arready === 1'b1) begin
        reads_taken++;
        read_edge = edges;
      end
      last_bvalid = (axi_bvalid === 1'b1);
      last_bready = axi_bready;
      last_bresp = axi_bresp;
      last_rvalid = (axi_rvalid === 1'b1);
      last_rready = axi_rready;
      last_rdata = axi_rdata;
      last_rresp = axi_rresp;
    end
  end

  localparam int TIMEOUT_EDGES = 400;

  // WRITE
  // Starts at the next falling edge; gives up, with completed = 0, when axi_aresetn is seen low or the
  // response takes too long. A delay holds back AWVALID or WVALID by that many axi_aclk cycles.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed, input int address_delay = 0,
                       input int data_delay = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    completed = 1'b0;
    response = 2'b00;
    @(negedge axi_aclk);
    aw_valid_q = (address_delay == 0);
    aw_addr_q = address;
    w_valid_q = (data_delay == 0);
    w_data_q = data;
    w_strb_q = strobe;
    b_ready_q = !random.percent(ready_stall_percent);
    while (!response_done) begin
      @(posedge axi_aclk);
      waited++;
      if (!axi_aresetn || waited > TIMEOUT_EDGES) begin
        @(negedge axi_aclk);
        aw_valid_q = 1'b0;
        w_valid_q = 1'b0;
        b_ready_q = 1'b0;
        return;
      end
      if (aw_valid_q && axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (w_valid_q && axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        response_done = 1'b1;
      end
      @(negedge axi_aclk);
      if (address_done) begin
        aw_valid_q = 1'b0;
      end else if (waited == address_delay) begin
        aw_valid_q = 1'b1;
      end
      if (data_done) begin
        w_valid_q = 1'b0;
      end else if (waited == data_delay) begin
        w_valid_q = 1'b1;
      end
      b_ready_q = !response_done && !random.percent(ready_stall_percent);
    end
    completed = 1'b1;
  endtask

  // READ
  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    bit address_done;
    bit response_done;
    int waited;
    waited = 0;
    address_done = 1'b0;
    response_done = 1'b0;
    completed = 1'b0;
    data = '0;
    response = 2'b00;
    @(negedge axi_aclk);
    ar_valid_q = 1'b1;
    ar_addr_q = address;
    r_ready_q = !random.percent(ready_stall_percent);
    while (!response_done) begin
      @(posedge axi_aclk);
      waited++;
      if (!axi_aresetn || waited > TIMEOUT_EDGES) begin
        @(negedge axi_aclk);
        ar_valid_q = 1'b0;
        r_ready_q = 1'b0;
        return;
      end
      if (ar_valid_q && axi_arready === 1'b1) begin
        address_done = 1'b1;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        response_done = 1'b1;
      end
      @(negedge axi_aclk);
      if (address_done) begin
        ar_valid_q = 1'b0;
      end
      r_ready_q = !response_done && !random.percent(ready_stall_percent);
    end
    completed = 1'b1;
  endtask

endmodule
