// Port-level faults around the design, to show that the testbench fails on them
module lalibela_cce (
  input logic clk,
  input logic rst_n,
  output logic axi_phase,
  input logic event_valid,
  output logic event_ready,
  input logic [63:0] event_data,
  output logic upd_valid,
  input logic upd_ready,
  output logic [63:0] upd_data,
  input logic [11:0] s_axi_awaddr,
  input logic s_axi_awvalid,
  output logic s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  input logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic s_axi_aresetn,
  input logic scan_en,
  input logic test_mode,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_upd_valid;
  logic core_upd_ready;
  logic [63:0] core_upd_data;
  logic [31:0] core_rdata;
  logic [31:0] core_wdata;
  logic core_arready;
  logic core_awready;
  logic core_wready;
  logic core_bvalid;
  logic core_rvalid;
  logic hidden;
  logic repeat_valid;
  logic [63:0] repeat_data;

  lalibela_cce_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .upd_valid(core_upd_valid),
    .upd_ready(core_upd_ready),
    .upd_data(core_upd_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(core_awready),
    .s_axi_wdata(core_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(core_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(core_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(core_arready),
    .s_axi_rdata(core_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(core_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each fault is a function of the word alone, so the stream rules still hold
`ifdef FAULT_RATE
  assign upd_data = core_upd_data ^ ((core_upd_data[50:48] == 3'd5 && core_upd_data[63:62] == 2'd1) ? 64'h0100_0000 : 64'd0);
`elsif FAULT_REPEAT
  assign upd_data = repeat_valid ? repeat_data : core_upd_data;
`else
  assign upd_data = core_upd_data;
`endif

  // An update of a flow whose ID ends in 5 is offered once more after its transfer
`ifdef FAULT_REPEAT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_valid <= 1'b0;
      repeat_data <= 64'd0;
    end else if (repeat_valid) begin
      if (upd_ready) repeat_valid <= 1'b0;
    end else if (core_upd_valid && upd_ready && core_upd_data[51:48] == 4'd5) begin
      repeat_valid <= 1'b1;
      repeat_data <= core_upd_data;
    end
  end
`else
  assign repeat_valid = 1'b0;
  assign repeat_data = 64'd0;
`endif

`ifdef FAULT_LOST_UPDATE
  assign hidden = core_upd_data[57:48] == 10'd5 && core_upd_data[63:62] == 2'd0;
`elsif FAULT_LOST_TIMER
  assign hidden = core_upd_data[63:62] == 2'd3;
`else
  assign hidden = 1'b0;
`endif
  assign upd_valid = (core_upd_valid && !hidden) || repeat_valid;
  assign core_upd_ready = (upd_ready || hidden) && !repeat_valid;

  // Valids or readies falling with the s_axi_aresetn pin instead of the synchronized reset
`ifdef FAULT_VALID_EARLY
  assign s_axi_bvalid = core_bvalid && s_axi_aresetn;
  assign s_axi_rvalid = core_rvalid && s_axi_aresetn;
`else
  assign s_axi_bvalid = core_bvalid;
  assign s_axi_rvalid = core_rvalid;
`endif
`ifdef FAULT_READY_EARLY
  assign s_axi_awready = core_awready && s_axi_aresetn;
  assign s_axi_wready = core_wready && s_axi_aresetn;
`else
  assign s_axi_awready = core_awready;
  assign s_axi_wready = core_wready;
`endif

`ifdef FAULT_READY
  assign s_axi_arready = core_arready && !s_axi_awvalid;
`else
  assign s_axi_arready = core_arready;
`endif

  // A write of 0 to TICK reaches the core as 1, so time keeps running
`ifdef FAULT_TICK_ZERO
  assign core_wdata = (s_axi_awaddr[11:2] == cce_pkg::ADDR_TICK[11:2] && s_axi_wdata[15:0] == 16'd0) ? 32'd1 : s_axi_wdata;
`else
  assign core_wdata = s_axi_wdata;
`endif

`ifdef FAULT_READ
  assign s_axi_rdata = core_rdata ^ 32'h0000_0100;
`else
  assign s_axi_rdata = core_rdata;
`endif

endmodule
