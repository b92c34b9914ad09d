// Free-cell bitmap with a pipelined lowest-free search and the free-cell count.
module bhs_free_map
  import bhs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  output logic                               alloc_valid,
  output logic [CELL_W-1:0]                  alloc_cell,
  input  logic                               alloc_take,
  input  logic [NUM_CARRIERS:0]              free_valid,
  input  logic [(NUM_CARRIERS+1)*CELL_W-1:0] free_cell,
  output logic [OCC_W-1:0]                   free_count
);

  localparam int FREE_PORTS = NUM_CARRIERS + 1;
  localparam int GROUP_W = 64;
  localparam int GROUPS = NUM_CELLS / GROUP_W;
  localparam int INDEX_W = $clog2(GROUP_W);
  localparam int GROUP_SEL_W = $clog2(GROUPS);

  // Index of the lowest set bit, found by halving the group.
  function automatic logic [INDEX_W-1:0] lowest_in_group(input logic [GROUP_W-1:0] bits);
    logic [GROUP_W-1:0] part;
    logic [INDEX_W-1:0] index;
    part = bits;
    for (int level = INDEX_W - 1; level >= 0; level--) begin
      index[level] = ~|(part & ((GROUP_W'(1) << (1 << level)) - GROUP_W'(1)));
      if (index[level]) begin
        part = part >> (1 << level);
      end
    end
    return index;
  endfunction

  // BITMAP
  // Each group of 64 cells is clocked only in a cycle that frees or takes one of its cells. The gate is also open
  // during reset, so that a simulation whose reset is low from the start still loads the reset value.
  logic [NUM_CELLS-1:0] free_bits;
  logic [NUM_CELLS-1:0] set_bits;
  logic [NUM_CELLS-1:0] clear_bits;

  always_comb begin
    set_bits = '0;
    for (int port = 0; port < FREE_PORTS; port++) begin
      if (free_valid[port]) begin
        set_bits[free_cell[port*CELL_W +: CELL_W]] = 1'b1;
      end
    end
  end

  always_comb begin
    clear_bits = '0;
    if (alloc_take) begin
      clear_bits[alloc_cell] = 1'b1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_bitmap
    logic               load;
    logic               group_clk;
    logic [GROUP_W-1:0] bits_q;

    always_comb begin
      load = ~rst_n | (alloc_take & (alloc_cell[CELL_W-1:INDEX_W] == GROUP_SEL_W'(g)));
      for (int port = 0; port < FREE_PORTS; port++) begin
        load = load | (free_valid[port] & (free_cell[port*CELL_W+INDEX_W +: GROUP_SEL_W] == GROUP_SEL_W'(g)));
      end
    end

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= '1;
      end else begin
        bits_q <= (bits_q & ~clear_bits[g*GROUP_W +: GROUP_W]) | set_bits[g*GROUP_W +: GROUP_W];
      end
    end

    assign free_bits[g*GROUP_W +: GROUP_W] = bits_q;
  end

  // SEARCH STAGE 1
  // Per group of 64 cells: any free, and the lowest free index.
  logic [GROUPS-1:0]  group_any_q;
  logic [INDEX_W-1:0] group_first_q [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any_q[g] <= |free_bits[g*GROUP_W +: GROUP_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first_q[g] <= lowest_in_group(free_bits[g*GROUP_W +: GROUP_W]);
    end
  end

  // SEARCH STAGE 2
  logic [GROUP_SEL_W-1:0] group_sel;
  logic                   take_q;
  logic                   alloc_valid_q;
  logic [CELL_W-1:0]      alloc_cell_q;

  always_comb begin
    group_sel = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        group_sel = GROUP_SEL_W'(g);
      end
    end
  end

  // The search lags the bitmap by two cycles, so the offer is withheld for two cycles after a take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      alloc_valid_q <= 1'b0;
    end else begin
      take_q <= alloc_take;
      alloc_valid_q <= (|group_any_q) & ~alloc_take & ~take_q;
    end
  end

  always_ff @(posedge clk) begin
    alloc_cell_q <= {group_sel, group_first_q[group_sel]};
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_cell = alloc_cell_q;

  // FREE COUNT
  logic [OCC_W-1:0] free_count_q;
  logic [2:0]       freed;

  always_comb begin
    freed = '0;
    for (int port = 0; port < FREE_PORTS; port++) begin
      freed = freed + 3'(free_valid[port]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= OCC_W'(NUM_CELLS);
    end else begin
      free_count_q <= free_count_q + OCC_W'(freed) - OCC_W'(alloc_take);
    end
  end

  assign free_count = free_count_q;

endmodule
