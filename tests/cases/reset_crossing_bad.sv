// Two clock domains in which a clk_b flop that the domain A reset clears feeds clk_b logic.
module reset_crossing_bad (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic start,
  output logic busy_b
);

  logic       up_a;
  logic [1:0] up_sync_b;
  logic       hold_b;     // clk_b flop on the domain A reset

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      up_a <= 1'b0;
    end else begin
      up_a <= 1'b1;
    end
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      up_sync_b <= '0;
    end else begin
      up_sync_b <= {up_sync_b[0], up_a};
    end
  end

  always_ff @(posedge clk_b or negedge rst_a_n) begin
    if (!rst_a_n) begin
      hold_b <= 1'b0;
    end else begin
      hold_b <= up_sync_b[1];
    end
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      busy_b <= 1'b0;
    end else begin
      busy_b <= start & hold_b;
    end
  end

endmodule
