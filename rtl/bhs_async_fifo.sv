// Eight-entry clock-crossing FIFO with Gray pointers, emptied as a unit by the reset of one side.
module bhs_async_fifo #(
  parameter int WIDTH = 48,
  parameter logic EMPTY_ON_WRITE_RESET = 1'b1  // 0: the read side's reset empties it instead
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_open,      // both sides out of reset and in step
  output logic             wr_full,
  output logic             wr_reader_up, // the read side's up flag as this side sees it

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;
  localparam int INDEX_W = 3;
  localparam int PTR_W = INDEX_W + 1;
  localparam logic EMPTY_ON_READ_RESET = !EMPTY_ON_WRITE_RESET;

  function automatic logic [PTR_W-1:0] to_binary(input logic [PTR_W-1:0] gray);
    for (int i = 0; i < PTR_W; i++) begin
      to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  logic             wr_up;
  logic             wr_peer_up;
  logic             wr_echo;
  logic             wr_take;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_rd_gray;

  logic             rd_up;
  logic             rd_peer_up;
  logic             rd_echo;
  logic             rd_open;
  logic             rd_take;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_wr_gray;

  logic [WIDTH-1:0] entries [DEPTH];

  // The side whose reset empties the FIFO clears its pointer and chains with that reset. The other side's pointer
  // outlives its own reset and is cleared only while it sees the first side down, so its pointer and the chains
  // that carry the first side's state have no reset at all and settle from their inputs. Each pointer is a single
  // Gray register, so a reset that asserts near an edge can take or skip one transfer but never half of one.

  // WRITE SIDE RESET HANDSHAKE
  // Each side holds its up flag low until the other side has been seen to notice it,
  // because a core reset can be shorter than a ring clock period.
  bhs_sync #(
    .USE_RESET(EMPTY_ON_WRITE_RESET)
  ) u_wr_peer_up (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_up),
    .q(wr_peer_up)
  );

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

  assign wr_open = wr_up & wr_echo & wr_peer_up;
  assign wr_reader_up = wr_peer_up;

  // WRITE POINTER
  bhs_sync #(
    .WIDTH(PTR_W),
    .STAGES(3),
    .USE_RESET(EMPTY_ON_WRITE_RESET)
  ) u_wr_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(wr_rd_gray)
  );

  assign wr_bin = to_binary(wr_gray);
  assign wr_full = wr_gray == {~wr_rd_gray[PTR_W-1:PTR_W-2], wr_rd_gray[PTR_W-3:0]};
  assign wr_take = wr_push & wr_open & ~wr_full;
  assign wr_bin_next = wr_bin + PTR_W'(wr_take);

  if (EMPTY_ON_WRITE_RESET) begin : g_wr_pointer_reset
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        wr_gray <= '0;
      end else begin
        wr_gray <= to_gray(wr_bin_next);
      end
    end
  end else begin : g_wr_pointer_kept
    always_ff @(posedge wr_clk) begin
      if (!wr_peer_up) begin
        wr_gray <= '0;
      end else begin
        wr_gray <= to_gray(wr_bin_next);
      end
    end
  end

  // STORAGE
  // The free entry at the write pointer is loaded in every cycle in which the read side is seen up and the FIFO is
  // not full, pushed or not. The load then does not depend on the push, so a reset that stops a push near an edge
  // cannot leave the pointer past an entry that was not written.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign load = wr_peer_up & ~wr_full & (wr_bin[INDEX_W-1:0] == INDEX_W'(i));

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
  bhs_sync #(
    .USE_RESET(EMPTY_ON_READ_RESET)
  ) u_rd_peer_up (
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
  // The pointer synchronizers are one stage longer than the handshake's, so a side that keeps its pointer closes
  // before the other side's reset pointer arrives.
  bhs_sync #(
    .WIDTH(PTR_W),
    .STAGES(3),
    .USE_RESET(EMPTY_ON_READ_RESET)
  ) u_rd_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(rd_wr_gray)
  );

  assign rd_bin = to_binary(rd_gray);
  assign rd_valid = rd_open & (rd_gray != rd_wr_gray);
  assign rd_take = rd_pop & rd_valid;
  assign rd_bin_next = rd_bin + PTR_W'(rd_take);

  if (EMPTY_ON_READ_RESET) begin : g_rd_pointer_reset
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_gray <= '0;
      end else begin
        rd_gray <= to_gray(rd_bin_next);
      end
    end
  end else begin : g_rd_pointer_kept
    always_ff @(posedge rd_clk) begin
      if (!rd_peer_up) begin
        rd_gray <= '0;
      end else begin
        rd_gray <= to_gray(rd_bin_next);
      end
    end
  end

  assign rd_data = entries[rd_bin[INDEX_W-1:0]];

endmodule
