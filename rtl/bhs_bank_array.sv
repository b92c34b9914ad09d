// Payload and link macros on the six-cycle bank schedule, with the drain that frees dropped chains.
module bhs_bank_array
  import bhs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  output logic                               ingress_slot,
  output logic [NUM_CARRIERS-1:0]            carrier_slot,
  input  logic                               wr_valid,
  input  logic [CELL_W-1:0]                  wr_cell,
  input  logic [CELL_BITS-1:0]               wr_data,
  input  logic                               wr_link_valid,
  input  logic [CELL_W-1:0]                  wr_link,
  input  logic [NUM_CARRIERS-1:0]            rd_req,
  input  logic [NUM_CARRIERS*CELL_W-1:0]     rd_cell,
  output logic [NUM_CARRIERS-1:0]            rd_valid,
  output logic [CELL_BITS-1:0]               rd_data,
  output logic [CELL_W-1:0]                  rd_link,
  input  logic [NUM_CARRIERS:0]              dr_valid,
  input  logic [(NUM_CARRIERS+1)*CELL_W-1:0] dr_head,
  input  logic [(NUM_CARRIERS+1)*LEN_W-1:0]  dr_cells,
  output logic [NUM_CARRIERS:0]              dr_ready,
  output logic                               free_valid,
  output logic [CELL_W-1:0]                  free_cell
);

  localparam int BANKS = CELL_BITS / PIECE_W;
  localparam int ROW_W = CELL_W - 1;
  localparam int BANK_W = 2 * PIECE_W;
  localparam int LINK_W = 16;
  localparam int READ_LATENCY = 3;
  localparam int DRAIN_PORTS = NUM_CARRIERS + 1;
  localparam int DRAIN_DEPTH = 8;
  localparam int DRAIN_PTR_W = $clog2(DRAIN_DEPTH);

  // PHASE COUNTER
  // One-hot, so bit p is high in phase p and serves as that carrier's strobe.
  logic [SCHED_LEN-1:0]    phase_q;
  logic [SCHED_LEN-1:0]    phase_next;
  logic                    ingress_slot_q;

  assign phase_next = {phase_q[SCHED_LEN-2:0], phase_q[SCHED_LEN-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= SCHED_LEN'(1);
      ingress_slot_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      ingress_slot_q <= phase_next[PHASE_INGRESS_A] | phase_next[PHASE_INGRESS_B];
    end
  end

  assign carrier_slot[0] = phase_q[PHASE_CARRIER0];
  assign carrier_slot[1] = phase_q[PHASE_CARRIER1];
  assign carrier_slot[2] = phase_q[PHASE_CARRIER2];
  assign carrier_slot[3] = phase_q[PHASE_CARRIER3];

  assign ingress_slot = ingress_slot_q;

  // SLOT OWNER REQUEST
  logic                    ingress_take;
  logic [NUM_CARRIERS-1:0] carrier_take;
  logic                    read_take;
  logic                    idle_slot;
  logic [CELL_W-1:0]       slot_cell;

  assign ingress_take = ingress_slot_q & wr_valid;
  assign carrier_take = carrier_slot & rd_req;
  assign read_take = |carrier_take;
  assign idle_slot = (ingress_slot_q & ~wr_valid) | (|(carrier_slot & ~rd_req));

  always_comb begin
    slot_cell = '0;
    if (ingress_slot_q) begin
      slot_cell = wr_cell;
    end
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      if (carrier_slot[k]) begin
        slot_cell = slot_cell | rd_cell[k*CELL_W +: CELL_W];
      end
    end
  end

  // PAYLOAD BANKS
  // Half 0 of a row is bits 31:0 and half 1 is bits 63:32.
  logic              bank_en;
  logic [BANK_W-1:0] bank_dout [BANKS];

  assign bank_en = ingress_take | read_take;

  for (genvar j = 0; j < BANKS; j++) begin : g_payload
    bhs_sram_512x64 u_payload (
      .clk(clk),
      .scan_en(scan_en),
      .req_en(bank_en),
      .req_we(ingress_take),
      .req_addr(slot_cell[CELL_W-1:1]),
      .req_half(slot_cell[0]),
      .req_piece(wr_data[j*PIECE_W +: PIECE_W]),
      .rd_data(bank_dout[j])
    );
  end

  // LINK MACROS
  logic              drain_read;
  logic [CELL_W-1:0] walk_cell_q;
  logic              link_write;
  logic [1:0]        link_en;
  logic [ROW_W-1:0]  link_addr;
  logic [LINK_W-1:0] link_dout [2];

  assign link_write = ingress_take & wr_link_valid;
  assign link_addr = drain_read ? walk_cell_q[CELL_W-1:1] : slot_cell[CELL_W-1:1];

  for (genvar m = 0; m < 2; m++) begin : g_link
    assign link_en[m] = ((read_take | link_write) & (slot_cell[0] == m[0])) | (drain_read & (walk_cell_q[0] == m[0]));

    bhs_sram_512x16 u_link (
      .clk(clk),
      .scan_en(scan_en),
      .req_en(link_en[m]),
      .req_we(link_write),
      .req_addr(link_addr),
      .req_din(LINK_W'(wr_link)),
      .rd_data(link_dout[m])
    );
  end

  // READ RETURN
  logic [NUM_CARRIERS-1:0] read_owner_q [READ_LATENCY];
  logic                    read_half_q [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < READ_LATENCY; s++) begin
        read_owner_q[s] <= '0;
      end
    end else begin
      read_owner_q[0] <= carrier_take;
      for (int s = 1; s < READ_LATENCY; s++) begin
        read_owner_q[s] <= read_owner_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_half_q[0] <= slot_cell[0];
    for (int s = 1; s < READ_LATENCY; s++) begin
      read_half_q[s] <= read_half_q[s-1];
    end
  end

  assign rd_valid = read_owner_q[READ_LATENCY-1];

  for (genvar j = 0; j < BANKS; j++) begin : g_half_select
    assign rd_data[j*PIECE_W +: PIECE_W] = read_half_q[READ_LATENCY-1] ? bank_dout[j][BANK_W-1:PIECE_W] : bank_dout[j][PIECE_W-1:0];
  end

  assign rd_link = read_half_q[READ_LATENCY-1] ? link_dout[1][CELL_W-1:0] : link_dout[0][CELL_W-1:0];

  // DRAIN QUEUE
  logic [DRAIN_PORTS-1:0] push_take;
  logic                   push;
  logic                   pop;
  logic [CELL_W-1:0]      push_head;
  logic [LEN_W-1:0]       push_cells;
  logic [CELL_W-1:0]      chain_head [DRAIN_DEPTH];
  logic [LEN_W-1:0]       chain_cells [DRAIN_DEPTH];
  logic [DRAIN_PTR_W-1:0] chain_wr_ptr_q;
  logic [DRAIN_PTR_W-1:0] chain_rd_ptr_q;
  logic [DRAIN_PTR_W:0]   chain_count_q;
  logic [DRAIN_PTR_W:0]   chain_count_next;

  assign push_take = dr_valid & dr_ready;
  assign push = |push_take;

  always_comb begin
    push_head = '0;
    push_cells = '0;
    for (int port = 0; port < DRAIN_PORTS; port++) begin
      if (push_take[port]) begin
        push_head = push_head | dr_head[port*CELL_W +: CELL_W];
        push_cells = push_cells | dr_cells[port*LEN_W +: LEN_W];
      end
    end
  end

  assign chain_count_next = chain_count_q + (DRAIN_PTR_W+1)'(push) - (DRAIN_PTR_W+1)'(pop);

  // Each entry is clocked only when a chain is pushed into it.
  for (genvar e = 0; e < DRAIN_DEPTH; e++) begin : g_chain
    logic              entry_clk;
    logic [CELL_W-1:0] head_q;
    logic [LEN_W-1:0]  cells_q;

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(push & (chain_wr_ptr_q == DRAIN_PTR_W'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      head_q <= push_head;
      cells_q <= push_cells;
    end

    assign chain_head[e] = head_q;
    assign chain_cells[e] = cells_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_wr_ptr_q <= '0;
      chain_rd_ptr_q <= '0;
      chain_count_q <= '0;
    end else begin
      chain_wr_ptr_q <= chain_wr_ptr_q + DRAIN_PTR_W'(push);
      chain_rd_ptr_q <= chain_rd_ptr_q + DRAIN_PTR_W'(pop);
      chain_count_q <= chain_count_next;
    end
  end

  // PUSH GRANT
  // The grant is registered, so it goes only to a port that is still waiting and is always used.
  logic [DRAIN_PORTS-1:0] dr_ready_q;
  logic [DRAIN_PORTS-1:0] last_grant_q;
  logic [DRAIN_PORTS-1:0] waiting;
  logic [DRAIN_PORTS-1:0] waiting_above;
  logic [DRAIN_PORTS-1:0] grant_pool;
  logic [DRAIN_PORTS-1:0] grant_next;

  assign waiting = dr_valid & ~push_take;
  assign waiting_above = waiting & ~((last_grant_q << 1) - DRAIN_PORTS'(1));
  assign grant_pool = (|waiting_above) ? waiting_above : waiting;
  assign grant_next = (chain_count_next < (DRAIN_PTR_W+1)'(DRAIN_DEPTH)) ? (grant_pool & (~grant_pool + DRAIN_PORTS'(1))) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_ready_q <= '0;
      last_grant_q <= DRAIN_PORTS'(1) << (DRAIN_PORTS - 1);
    end else begin
      dr_ready_q <= grant_next;
      if (push) begin
        last_grant_q <= push_take;
      end
    end
  end

  assign dr_ready = dr_ready_q;

  // CHAIN WALK
  // A cell is freed only once its link has been read, so it can't be reused before the walk leaves it.
  logic                     walk_active_q;
  logic [LEN_W-1:0]         walk_left_q;
  logic [READ_LATENCY-1:0]  link_wait_q;
  logic                     link_back;
  logic                     walk_end;
  logic [CELL_W-1:0]        drain_link;
  logic                     free_valid_q;
  logic [CELL_W-1:0]        free_cell_q;

  assign pop = ~walk_active_q & (chain_count_q != '0);
  assign link_back = link_wait_q[READ_LATENCY-1];
  assign walk_end = walk_active_q & ~(|link_wait_q) & (walk_left_q == LEN_W'(1));
  assign drain_read = walk_active_q & ~(|link_wait_q) & (walk_left_q != LEN_W'(1)) & idle_slot;
  assign drain_link = walk_cell_q[0] ? link_dout[1][CELL_W-1:0] : link_dout[0][CELL_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      link_wait_q <= '0;
      free_valid_q <= 1'b0;
    end else begin
      if (pop) begin
        walk_active_q <= 1'b1;
      end else if (walk_end) begin
        walk_active_q <= 1'b0;
      end
      link_wait_q <= {link_wait_q[READ_LATENCY-2:0], drain_read};
      free_valid_q <= walk_end | link_back;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      walk_cell_q <= chain_head[chain_rd_ptr_q];
      walk_left_q <= chain_cells[chain_rd_ptr_q];
    end else if (link_back) begin
      walk_cell_q <= drain_link;
      walk_left_q <= walk_left_q - LEN_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    free_cell_q <= walk_cell_q;
  end

  assign free_valid = free_valid_q;
  assign free_cell = free_cell_q;

endmodule
