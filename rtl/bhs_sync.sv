// Flop chain synchronizer for level signals from another clock domain.
module bhs_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic USE_RESET = 1'b1,          // without it the chain settles from its input
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) begin
          stage[i] <= RESET_VALUE;
        end
      end else begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
