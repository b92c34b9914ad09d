// Single-port 512x32 SRAM macro with registered inputs and outputs.
module bhs_sram_512x32 (
  input  logic        clk,
  input  logic        req_en,       // access this cycle
  input  logic        req_we,       // write, else read
  input  logic [8:0]  req_addr,
  input  logic [31:0] req_din,
  input  logic [31:0] req_bm,       // bit write mask, 1 writes
  output logic [31:0] rd_data       // valid three cycles after a read request
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;
  logic [31:0] bm_q;
  logic [31:0] macro_dout;
  logic [31:0] dout_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    men_q <= req_en;
    wen_q <= req_en & req_we;
    ren_q <= req_en & ~req_we;
    addr_q <= req_addr;
    din_q <= req_din;
    bm_q <= req_bm;
  end

  // MACRO
  // A_DLY is tied high as the datasheet asks; BIST is unused.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm_q),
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
  // The macro's clock-to-output leaves no room for logic ahead of this register, so it loads every cycle.
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  assign rd_data = dout_q;

endmodule
