// Two cell buffers of a carrier engine and the select of one word from them.
module bhs_carrier_buffers
  import bhs_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [1:0]           load,         // capture the read bus into buffer 0 or 1
  input  logic [CELL_BITS-1:0] rd_data,
  input  logic                 word_buffer,
  input  logic [3:0]           word_piece,
  output logic [PIECE_W-1:0]   word_data
);

  logic [1:0]           buffer_clk;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [CELL_BITS-1:0] content;

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load[b]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[b])
    );

    always_ff @(posedge buffer_clk[b]) begin
      if (load[b]) begin
        content <= rd_data;
      end
    end
  end

  logic [CELL_BITS-1:0] selected;

  assign selected = word_buffer ? g_buffer[1].content : g_buffer[0].content;
  assign word_data = selected[word_piece*PIECE_W +: PIECE_W];

endmodule
