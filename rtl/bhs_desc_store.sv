// Descriptor macro with enqueue writes served ahead of head refills.
module bhs_desc_store
  import bhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              dw_valid,
  input  logic [8:0]        dw_row,
  input  logic [26:0]       dw_data,
  input  logic              rf_valid,
  input  logic [8:0]        rf_row,
  input  logic [BEAM_W-1:0] rf_beam,
  output logic              rf_ready,
  output logic              rf_rsp_valid,
  output logic [BEAM_W-1:0] rf_rsp_beam,
  output logic [26:0]       rf_rsp_data
);

  localparam int LATENCY = 3;
  localparam int DESC_W = 27;

  // PORT
  logic        rf_take;
  logic [31:0] rd_data;

  assign rf_ready = ~dw_valid;
  assign rf_take = rf_valid & ~dw_valid;

  bhs_sram_512x32 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .req_en(dw_valid | rf_valid),
    .req_we(dw_valid),
    .req_addr(dw_valid ? dw_row : rf_row),
    .req_din({5'd0, dw_data}),
    .rd_data(rd_data)
  );

  // RESPONSE TRACKING
  logic [LATENCY-1:0] rsp_valid_q;
  logic [BEAM_W-1:0]  rsp_beam_q [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= {rsp_valid_q[LATENCY-2:0], rf_take};
    end
  end

  always_ff @(posedge clk) begin
    rsp_beam_q[0] <= rf_beam;
    for (int stage = 1; stage < LATENCY; stage++) begin
      rsp_beam_q[stage] <= rsp_beam_q[stage-1];
    end
  end

  assign rf_rsp_valid = rsp_valid_q[LATENCY-1];
  assign rf_rsp_beam = rsp_beam_q[LATENCY-1];
  assign rf_rsp_data = rd_data[DESC_W-1:0];

endmodule
