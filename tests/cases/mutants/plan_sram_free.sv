module bhs_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [8:0]  req_addr,
  input  logic [31:0] req_din,
  output logic [31:0] rd_data
);

  // Read data is left undriven, so the proof takes any plan word in every cycle.
  logic [31:0] any_word;

  assign rd_data = any_word;

endmodule
