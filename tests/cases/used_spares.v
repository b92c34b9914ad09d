module frydek_bhs (clk, scan_en, in_tvalid, scan_in, scan_out);
  input clk;
  input scan_en;
  input in_tvalid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire head_q;
  sg13g2_sdfrbpq_1 chain_head (.CLK(clk), .D(in_tvalid), .SCD(scan_in[0]), .SCE(scan_en), .Q(head_q));
  sg13g2_sdfrbpq_1 \u_core_reset_sync.stage1  (.CLK(clk), .D(head_q), .SCD(head_q), .SCE(scan_en), .Q(scan_out[0]));
endmodule
