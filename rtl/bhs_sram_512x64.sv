// Single-port 512x64 payload SRAM macro, written one 32-bit half at a time, with registered inputs and outputs.
module bhs_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req_en,       // access this cycle
  input  logic        req_we,       // write, else read
  input  logic [8:0]  req_addr,
  input  logic        req_half,     // half of the row, 1 for bits 63:32
  input  logic [31:0] req_piece,    // write data of that half
  output logic [63:0] rd_data       // that half valid three cycles after a read request
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        half_q;
  logic        read_q;
  logic        read_half_q;
  logic [8:0]  addr_q;
  logic [31:0] piece_q;
  logic [63:0] macro_dout;
  logic [31:0] dout_low_q;
  logic [31:0] dout_high_q;
  logic        access_clk;
  logic        write_clk;
  logic        low_clk;
  logic        high_clk;

  // CONTROL REGISTERS
  // read_q marks the cycle in which the macro's read data settles at its outputs.
  always_ff @(posedge clk) begin
    men_q <= req_en;
    wen_q <= req_en & req_we;
    ren_q <= req_en & ~req_we;
    half_q <= req_half;
    read_q <= ren_q;
    read_half_q <= half_q;
  end

  // ADDRESS AND WRITE DATA
  // Both halves of the macro's data input take the same piece, and the write mask picks the half, so one register
  // serves both and the mask needs none of its own.
  bhs_clock_gate u_access_gate (
    .clk(clk),
    .enable(req_en),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    addr_q <= req_addr;
  end

  bhs_clock_gate u_write_gate (
    .clk(clk),
    .enable(req_en & req_we),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    piece_q <= req_piece;
  end

  // MACRO
  // A_DLY is tied high as the datasheet asks; BIST is unused.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN({piece_q, piece_q}),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({{32{half_q}}, {32{~half_q}}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // OUTPUT REGISTERS
  // The macro's clock-to-output leaves no room for logic ahead of these registers, so each half is gated on the
  // clock and loads only when a read of that half settles.
  bhs_clock_gate u_low_gate (
    .clk(clk),
    .enable(read_q & ~read_half_q),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  bhs_clock_gate u_high_gate (
    .clk(clk),
    .enable(read_q & read_half_q),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    dout_low_q <= macro_dout[31:0];
  end

  always_ff @(posedge high_clk) begin
    dout_high_q <= macro_dout[63:32];
  end

  assign rd_data = {dout_high_q, dout_low_q};

endmodule
