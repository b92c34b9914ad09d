// Eight-entry clock-crossing FIFO with Gray pointers, emptied as a unit when either side resets.
module bhs_async_fifo #(
  parameter int WIDTH = 48,
  parameter logic CLOSE_ON_READ_RESET = 1'b0  // write side closes as the read reset asserts
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_open,      // both sides out of reset and in step
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;
  localparam int INDEX_W = 3;
  localparam int PTR_W = INDEX_W + 1;

  logic             wr_reader_up;
  logic             wr_up;
  logic             wr_peer_up;
  logic             wr_echo;
  logic             wr_take;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_rd_gray;

  logic             rd_up;
  logic             rd_peer_up;
  logic             rd_echo;
  logic             rd_open;
  logic             rd_take;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_wr_gray;

  logic [WIDTH-1:0] entries [DEPTH];

  // WRITE SIDE RESET HANDSHAKE
  // Each side holds its up flag low until the other side has been seen to notice it,
  // because a core reset can be shorter than a ring clock period.
  bhs_sync u_wr_peer_up (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_up),
    .q(wr_peer_up)
  );

  // A second copy of the reader's flag is cleared by the read reset itself, so that the write side closes as
  // that reset asserts and takes no word while the reader is in reset. Its release is safe because rd_up, its
  // input, is held low by the same reset.
  if (CLOSE_ON_READ_RESET) begin : g_reader_up
    bhs_sync u_wr_reader_up (
      .clk(wr_clk),
      .rst_n(rd_rst_n),
      .d(rd_up),
      .q(wr_reader_up)
    );
  end else begin : g_reader_open
    assign wr_reader_up = 1'b1;
  end

  bhs_sync #(
    .RESET_VALUE(1'b1)
  ) u_wr_echo (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_peer_up),
    .q(wr_echo)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_up <= 1'b0;
    end else begin
      wr_up <= wr_up | ~wr_echo;
    end
  end

  assign wr_open = wr_up & wr_echo & wr_peer_up & wr_reader_up;

  // WRITE POINTER
  bhs_sync #(
    .WIDTH(PTR_W),
    .STAGES(3)
  ) u_wr_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(wr_rd_gray)
  );

  assign wr_full = wr_gray == {~wr_rd_gray[PTR_W-1:PTR_W-2], wr_rd_gray[PTR_W-3:0]};
  assign wr_take = wr_push & wr_open & ~wr_full;
  assign wr_bin_next = wr_bin + PTR_W'(wr_take);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!wr_open) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign load = wr_take & (wr_bin[INDEX_W-1:0] == INDEX_W'(i));

    bhs_clock_gate u_gate (
      .clk(wr_clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry <= wr_data;
      end
    end

    assign entries[i] = entry;
  end

  // READ SIDE RESET HANDSHAKE
  bhs_sync u_rd_peer_up (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_up),
    .q(rd_peer_up)
  );

  bhs_sync #(
    .RESET_VALUE(1'b1)
  ) u_rd_echo (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_peer_up),
    .q(rd_echo)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_up <= 1'b0;
    end else begin
      rd_up <= rd_up | ~rd_echo;
    end
  end

  assign rd_open = rd_up & rd_echo & rd_peer_up;

  // READ POINTER
  // The pointer synchronizer is one stage longer than the handshake's, so a reset of the
  // write side closes this side before the reset pointer arrives.
  bhs_sync #(
    .WIDTH(PTR_W),
    .STAGES(3)
  ) u_rd_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(rd_wr_gray)
  );

  assign rd_valid = rd_open & (rd_gray != rd_wr_gray);
  assign rd_take = rd_pop & rd_valid;
  assign rd_bin_next = rd_bin + PTR_W'(rd_take);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!rd_open) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = entries[rd_bin[INDEX_W-1:0]];

endmodule
