// Single-port 512x16 SRAM macro, written a whole word at a time, with registered inputs and outputs.
module bhs_sram_512x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req_en,       // access this cycle
  input  logic        req_we,       // write, else read
  input  logic [8:0]  req_addr,
  input  logic [15:0] req_din,
  output logic [15:0] rd_data       // valid three cycles after a read request
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_q;
  logic [8:0]  addr_q;
  logic [15:0] din_q;
  logic [15:0] macro_dout;
  logic [15:0] dout_q;
  logic        access_clk;
  logic        write_clk;
  logic        read_clk;

  // CONTROL REGISTERS
  // read_q marks the cycle in which the macro's read data settles at its outputs.
  always_ff @(posedge clk) begin
    men_q <= req_en;
    wen_q <= req_en & req_we;
    ren_q <= req_en & ~req_we;
    read_q <= ren_q;
  end

  // ADDRESS AND WRITE DATA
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
    din_q <= req_din;
  end

  // MACRO
  // A_DLY is tied high as the datasheet asks; BIST is unused. Every write stores the whole word, so the mask is tied.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // OUTPUT REGISTER
  // The macro's clock-to-output leaves no room for logic ahead of this register, so it is gated on the clock and
  // loads only when a read settles.
  bhs_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout_q <= macro_dout;
  end

  assign rd_data = dout_q;

endmodule
