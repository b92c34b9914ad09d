// Register ring node: pass-through, command decode and the crossings to the core clock.
module bhs_ring_node
  import bhs_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        cmd_valid,
  output logic        cmd_read,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_ready,

  input  logic        rsp_valid,
  input  logic [15:0] rsp_addr,
  input  logic [31:0] rsp_data,
  output logic        rsp_ready
);

  localparam int CMD_W = 49;
  localparam int RSP_W = 48;

  logic             ring_reset_n;
  logic             in_valid;
  logic [63:0]      in_word;
  logic             for_node;
  logic             accept;
  logic             pass;
  logic             send_response;
  logic [63:0]      pass_word;
  logic [63:0]      response_word;
  logic             cmd_open;
  logic             cmd_full;
  logic             rsp_open;
  logic             rsp_full;
  logic             rsp_ring_up;
  logic             rsp_pending;
  logic [RSP_W-1:0] rsp_entry;

  // RING RESET
  bhs_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // INPUT
  // Words pass through the output register alone, so the input is decoded straight from the ports.
  assign in_valid = ring_in_valid;
  assign in_word = ring_in_data;

  // DECODE
  assign for_node = in_valid & (in_word[63:RING_NODE_LSB] == RING_NODE) & ~in_word[RING_RESPONSE_BIT];
  assign accept = cmd_open & ~cmd_full;
  assign pass = in_valid & ~(for_node & accept);
  assign send_response = rsp_pending & ~pass;

  // A command for this node that reaches the output was refused.
  always_comb begin
    pass_word = in_word;
    pass_word[RING_REFUSED_BIT] = in_word[RING_REFUSED_BIT] | for_node;
  end

  always_comb begin
    response_word = '0;
    response_word[63:RING_NODE_LSB] = RING_NODE;
    response_word[RING_READ_BIT] = 1'b1;
    response_word[RING_RESPONSE_BIT] = 1'b1;
    response_word[47:0] = rsp_entry;
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass | send_response;
    end
  end

  // The data is loaded only with a word that is sent, so it holds through idle slots, and the response FIFO is
  // sampled only when its word is valid.
  always_ff @(posedge ring_clk) begin
    if (pass) begin
      ring_out_data <= pass_word;
    end else if (send_response) begin
      ring_out_data <= response_word;
    end
  end

  // COMMANDS TO THE CORE
  bhs_async_fifo #(
    .WIDTH(CMD_W),
    .EMPTY_ON_WRITE_RESET(1'b1)
  ) u_cmd_fifo (
    .test_enable(scan_en),
    .wr_clk(ring_clk),
    .wr_rst_n(ring_reset_n),
    .wr_push(for_node),
    .wr_data({in_word[RING_READ_BIT], in_word[RING_ADDR_LSB +: 16], in_word[31:0]}),
    .wr_open(cmd_open),
    .wr_full(cmd_full),
    .wr_reader_up(),
    .rd_clk(clk),
    .rd_rst_n(core_rst_n),
    .rd_pop(cmd_ready),
    .rd_valid(cmd_valid),
    .rd_data({cmd_read, cmd_addr, cmd_data})
  );

  // RESPONSES TO THE RING
  // While the ring side is seen down a response is taken and dropped, so that a read held
  // in the core across a ring reset never reaches the ring.
  assign rsp_ready = ~rsp_ring_up | (rsp_open & ~rsp_full);

  bhs_async_fifo #(
    .WIDTH(RSP_W),
    .EMPTY_ON_WRITE_RESET(1'b0)
  ) u_rsp_fifo (
    .test_enable(scan_en),
    .wr_clk(clk),
    .wr_rst_n(core_rst_n),
    .wr_push(rsp_valid),
    .wr_data({rsp_addr, rsp_data}),
    .wr_open(rsp_open),
    .wr_full(rsp_full),
    .wr_reader_up(rsp_ring_up),
    .rd_clk(ring_clk),
    .rd_rst_n(ring_reset_n),
    .rd_pop(send_response),
    .rd_valid(rsp_pending),
    .rd_data(rsp_entry)
  );

endmodule
