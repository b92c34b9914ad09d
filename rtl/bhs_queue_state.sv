// Per-beam queue state with head caches, refills, the beam selects and the flush of unmapped beams.
module bhs_queue_state
  import bhs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // ENQUEUE
  input  logic                              enq_valid,
  input  logic [BEAM_W-1:0]                 enq_beam,
  input  logic [LEN_W-1:0]                  enq_len,
  input  logic [MODCOD_W-1:0]               enq_modcod,
  input  logic [CELL_W-1:0]                 enq_head,

  // ADMISSION SELECT
  input  logic [BEAM_W-1:0]                 adm_beam,
  output logic [MAP_W-1:0]                  adm_map,
  output logic [FRAME_COUNT_W-1:0]          adm_count,
  output logic [OCC_W-1:0]                  adm_occupancy,
  output logic [LEN_W-1:0]                  adm_longest,

  // CARRIER SELECTS AND DEQUEUE
  input  logic [NUM_CARRIERS*BEAM_W-1:0]    sel_beam,
  output logic [NUM_CARRIERS-1:0]           head_valid,
  output logic [NUM_CARRIERS*LEN_W-1:0]     head_len,
  output logic [NUM_CARRIERS*MODCOD_W-1:0]  head_modcod,
  output logic [NUM_CARRIERS*CELL_W-1:0]    head_cell,
  output logic [NUM_CARRIERS*MAP_W-1:0]     sel_map,
  output logic [NUM_CARRIERS*OFFSET_W-1:0]  sel_offset,
  output logic [NUM_CARRIERS*LEN_W-1:0]     sel_longest,
  output logic [NUM_CARRIERS-1:0]           sel_queued,    // the beam holds a frame, the head included
  input  logic [NUM_CARRIERS-1:0]           deq,

  // DESCRIPTOR STORE
  output logic                              dw_valid,
  output logic [8:0]                        dw_row,
  output logic [26:0]                       dw_data,
  output logic                              rf_valid,
  output logic [8:0]                        rf_row,
  output logic [BEAM_W-1:0]                 rf_beam,
  input  logic                              rf_ready,
  input  logic                              rf_rsp_valid,
  input  logic [BEAM_W-1:0]                 rf_rsp_beam,
  input  logic [26:0]                       rf_rsp_data,

  // SWAP
  input  logic                              swap,
  input  logic [NUM_BEAMS*MAP_W-1:0]        shadow_map,
  input  logic [NUM_BEAMS*OFFSET_W-1:0]     shadow_offset,
  input  logic [NUM_BEAMS*LEN_W-1:0]        shadow_longest,

  // FLUSH
  output logic                              fl_valid,
  output logic [CELL_W-1:0]                 fl_head,
  output logic [LEN_W-1:0]                  fl_cells,
  input  logic                              fl_ready,
  output logic                              ev_flushed
);

  localparam int ROW_W = 9;
  localparam int MAPPED_BIT = MAP_W - 1;

  // Cells of a frame of len slots, two slots to a cell.
  function automatic logic [LEN_W-1:0] frame_cells(input logic [LEN_W-1:0] len);
    return LEN_W'(({1'b0, len} + (LEN_W+1)'(1)) >> 1);
  endfunction

  function automatic logic [DESC_PTR_W-1:0] ring_next(input logic [DESC_PTR_W-1:0] slot);
    return (slot == DESC_PTR_W'(DESC_PER_BEAM - 1)) ? '0 : slot + DESC_PTR_W'(1);
  endfunction

  function automatic logic [ROW_W-1:0] ring_row(input int beam, input logic [DESC_PTR_W-1:0] slot);
    return ROW_W'(beam * DESC_PER_BEAM) + ROW_W'(slot);
  endfunction

  // Bit b is set when any bit below b is set.
  function automatic logic [NUM_BEAMS-1:0] any_below(input logic [NUM_BEAMS-1:0] bits);
    logic [NUM_BEAMS-1:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < NUM_BEAMS; b++) begin
      below[b] = below[b-1] | bits[b-1];
    end
    return below;
  endfunction

  function automatic logic [NUM_BEAMS-1:0] lowest_one(input logic [NUM_BEAMS-1:0] bits);
    return bits & ~any_below(bits);
  endfunction

  // BEAM STATE, EXPORTED FOR THE SELECTS
  logic [DESC_PTR_W-1:0]    ring_head_of [NUM_BEAMS];
  logic [DESC_PTR_W-1:0]    ring_tail_of [NUM_BEAMS];
  logic [FRAME_COUNT_W-1:0] count_of [NUM_BEAMS];
  logic [OCC_W-1:0]         occupancy_of [NUM_BEAMS];
  logic [NUM_BEAMS-1:0]     cache_valid;
  logic [LEN_W-1:0]         cache_len_of [NUM_BEAMS];
  logic [MODCOD_W-1:0]      cache_modcod_of [NUM_BEAMS];
  logic [CELL_W-1:0]        cache_cell_of [NUM_BEAMS];
  logic [NUM_BEAMS-1:0]     pending;
  logic [MAP_W-1:0]         map_of [NUM_BEAMS];
  logic [OFFSET_W-1:0]      offset_of [NUM_BEAMS];
  logic [LEN_W-1:0]         longest_of [NUM_BEAMS];
  logic [NUM_BEAMS-1:0]     mapped;

  // BEAM DECODES
  logic [NUM_BEAMS-1:0]    enq_hit;
  logic [NUM_BEAMS-1:0]    adm_hit;
  logic [NUM_BEAMS-1:0]    rsp_hit;
  logic [NUM_BEAMS-1:0]    sel_hit [NUM_CARRIERS];
  logic [NUM_BEAMS-1:0]    selected;
  logic [NUM_BEAMS-1:0]    carrier_deq;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_decode
    assign enq_hit[b] = enq_beam == BEAM_W'(b);
    assign adm_hit[b] = adm_beam == BEAM_W'(b);
    assign rsp_hit[b] = rf_rsp_beam == BEAM_W'(b);
  end

  // The decodes come from the carriers' registered beams, so only deq arrives late in the cycle.
  always_comb begin
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        sel_hit[k][b] = sel_beam[k*BEAM_W +: BEAM_W] == BEAM_W'(b);
      end
    end
  end

  always_comb begin
    selected = '0;
    carrier_deq = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      selected = selected | sel_hit[k];
      carrier_deq = carrier_deq | (sel_hit[k] & {NUM_BEAMS{deq[k]}});
    end
  end

  // ENQUEUE AND DESCRIPTOR WRITE
  logic [LEN_W-1:0] enq_cells;
  logic [ROW_W-1:0] enq_row;

  assign enq_cells = frame_cells(enq_len);

  always_comb begin
    enq_row = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      enq_row = enq_row | (enq_hit[b] ? ring_row(b, ring_tail_of[b]) : '0);
    end
  end

  assign dw_valid = enq_valid;
  assign dw_row = enq_row;
  assign dw_data = {enq_modcod, enq_len, enq_head};

  // REFILL REQUEST
  logic [NUM_BEAMS-1:0] need;
  logic [NUM_BEAMS-1:0] need_after;
  logic [NUM_BEAMS-1:0] refill_grant;
  logic [NUM_BEAMS-1:0] after_grant_q;  // beams after the last grant, first in line
  logic                 rf_valid_q;
  logic [ROW_W-1:0]     rf_row_q;
  logic [BEAM_W-1:0]    rf_beam_q;
  logic                 rf_take;
  logic                 refill_issue;
  logic                 refill_load;
  logic [ROW_W-1:0]     grant_row;
  logic [BEAM_W-1:0]    grant_beam;
  logic                 refill_clk;

  always_comb begin
    for (int b = 0; b < NUM_BEAMS; b++) begin
      need[b] = (count_of[b] != '0) & ~cache_valid[b] & ~pending[b];
    end
  end

  assign need_after = need & after_grant_q;
  assign refill_grant = lowest_one((need_after != '0) ? need_after : need);
  assign rf_take = rf_valid_q & rf_ready;
  assign refill_issue = (~rf_valid_q | rf_take) & (need != '0);
  assign refill_load = refill_issue | rf_take;

  always_comb begin
    grant_row = '0;
    grant_beam = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      grant_row = grant_row | (refill_grant[b] ? ring_row(b, ring_head_of[b]) : '0);
      grant_beam = grant_beam | (refill_grant[b] ? BEAM_W'(b) : '0);
    end
  end

  bhs_clock_gate u_refill_gate (
    .clk(clk),
    .enable(refill_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(refill_clk)
  );

  always_ff @(posedge refill_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_valid_q <= 1'b0;
      after_grant_q <= '0;
    end else if (refill_load) begin
      rf_valid_q <= refill_issue;
      if (refill_issue) begin
        after_grant_q <= any_below(refill_grant);
      end
    end
  end

  always_ff @(posedge refill_clk) begin
    if (refill_load) begin
      rf_row_q <= grant_row;
      rf_beam_q <= grant_beam;
    end
  end

  assign rf_valid = rf_valid_q;
  assign rf_row = rf_row_q;
  assign rf_beam = rf_beam_q;

  // FLUSH ENGINE
  // The beam is chosen over two registers from the flops of two cycles before. The take checks the
  // chosen beam again in the current flops, so a beam that was mapped or lost its head in the
  // meantime is passed over, and a carrier and the flush still never dequeue one beam together.
  logic [NUM_BEAMS-1:0] flush_candidate_q;
  logic [NUM_BEAMS-1:0] flush_choice_q;
  logic [NUM_BEAMS-1:0] flush_deq;
  logic                 flush_room;
  logic                 flush_take;
  logic                 flush_load;
  logic                 fl_valid_q;
  logic [CELL_W-1:0]    fl_head_q;
  logic [LEN_W-1:0]     fl_cells_q;
  logic [CELL_W-1:0]    choice_cell;
  logic [LEN_W-1:0]     choice_len;
  logic                 ev_flushed_q;
  logic                 flush_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_candidate_q <= '0;
      flush_choice_q <= '0;
    end else begin
      flush_candidate_q <= ~mapped & cache_valid;
      flush_choice_q <= lowest_one(flush_candidate_q);
    end
  end

  assign flush_room = ~fl_valid_q | fl_ready;
  assign flush_deq = flush_choice_q & ~mapped & cache_valid & {NUM_BEAMS{flush_room}};
  assign flush_take = flush_deq != '0;
  assign flush_load = flush_take | (fl_valid_q & fl_ready);

  always_comb begin
    choice_cell = '0;
    choice_len = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      choice_cell = choice_cell | (flush_choice_q[b] ? cache_cell_of[b] : '0);
      choice_len = choice_len | (flush_choice_q[b] ? cache_len_of[b] : '0);
    end
  end

  bhs_clock_gate u_flush_gate (
    .clk(clk),
    .enable(flush_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_valid_q <= 1'b0;
    end else if (flush_load) begin
      fl_valid_q <= flush_take;
    end
  end

  always_ff @(posedge flush_clk) begin
    if (flush_take) begin
      fl_head_q <= choice_cell;
      fl_cells_q <= frame_cells(choice_len);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_flushed_q <= 1'b0;
    end else begin
      ev_flushed_q <= flush_take;
    end
  end

  assign fl_valid = fl_valid_q;
  assign fl_head = fl_head_q;
  assign fl_cells = fl_cells_q;
  assign ev_flushed = ev_flushed_q;

  // PER-BEAM STATE
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    logic [DESC_PTR_W-1:0]    ring_head_q;
    logic [DESC_PTR_W-1:0]    ring_tail_q;
    logic [FRAME_COUNT_W-1:0] count_q;
    logic [OCC_W-1:0]         occupancy_q;
    logic                     cache_valid_q;
    logic [LEN_W-1:0]         cache_len_q;
    logic [MODCOD_W-1:0]      cache_modcod_q;
    logic [CELL_W-1:0]        cache_cell_q;
    logic                     pending_q;
    logic [MAP_W-1:0]         map_q;
    logic [OFFSET_W-1:0]      offset_q;
    logic [LEN_W-1:0]         longest_q;

    logic                     enq_here;
    logic                     deq_here;
    logic                     rsp_here;
    logic                     issue_here;
    logic                     direct_load;
    logic                     load;
    (* keep *) logic [DESC_PTR_W-1:0]    ring_head_after;
    (* keep *) logic [FRAME_COUNT_W-1:0] count_plus;
    (* keep *) logic [FRAME_COUNT_W-1:0] count_minus;
    (* keep *) logic [OCC_W-1:0]         occupancy_plus;
    (* keep *) logic [OCC_W-1:0]         occupancy_minus;
    logic [FRAME_COUNT_W-1:0] count_next;
    logic [OCC_W-1:0]         occupancy_next;
    logic                     beam_clk;
    logic                     cache_load;
    logic                     cache_clk;

    assign enq_here = enq_valid & enq_hit[b];
    assign deq_here = carrier_deq[b] | flush_deq[b];
    assign rsp_here = rf_rsp_valid & rsp_hit[b];
    assign issue_here = refill_issue & refill_grant[b];

    // The new frame is the head when the queue was empty or held only the frame dequeued now.
    assign direct_load = enq_here & ((count_q == '0) | ((count_q == FRAME_COUNT_W'(1)) & deq_here));

    // The next head and both counts are formed before deq arrives, which then only chooses. They
    // are kept apart, since synthesis would otherwise fold deq into the adders as a carry.
    assign ring_head_after = ring_next(ring_head_q);
    assign count_plus = count_q + FRAME_COUNT_W'(enq_here);
    assign count_minus = count_plus - FRAME_COUNT_W'(1);
    assign occupancy_plus = occupancy_q + (enq_here ? OCC_W'(enq_cells) : '0);
    assign occupancy_minus = occupancy_plus - OCC_W'(frame_cells(cache_len_q));
    assign count_next = deq_here ? count_minus : count_plus;
    assign occupancy_next = deq_here ? occupancy_minus : occupancy_plus;

    // The clock enable takes any selected or chosen beam with a head instead of deq, which arrives late.
    assign load = swap | enq_here | rsp_here | issue_here | (cache_valid_q & (selected[b] | flush_choice_q[b]));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(beam_clk)
    );

    always_ff @(posedge beam_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_head_q <= '0;
        ring_tail_q <= '0;
        count_q <= '0;
        occupancy_q <= '0;
        cache_valid_q <= 1'b0;
        pending_q <= 1'b0;
        map_q <= '0;
        offset_q <= '0;
        longest_q <= '0;
      end else if (load) begin
        if (deq_here) begin
          ring_head_q <= ring_head_after;
        end
        if (enq_here) begin
          ring_tail_q <= ring_next(ring_tail_q);
        end
        count_q <= count_next;
        occupancy_q <= occupancy_next;

        if (direct_load | rsp_here) begin
          cache_valid_q <= 1'b1;
        end else if (deq_here) begin
          cache_valid_q <= 1'b0;
        end

        if (issue_here) begin
          pending_q <= 1'b1;
        end else if (rsp_here) begin
          pending_q <= 1'b0;
        end

        if (swap) begin
          map_q <= shadow_map[b*MAP_W +: MAP_W];
          offset_q <= shadow_offset[b*OFFSET_W +: OFFSET_W];
          longest_q <= shadow_longest[b*LEN_W +: LEN_W];
        end
      end
    end

    // HEAD CACHE DATA
    // The gate opens for every enqueue to the beam and every response, which are known early in the cycle, and
    // the data takes an enqueue only when the new frame becomes the head. A direct load waits for deq, which ends
    // the fit loop late, and the gate's clock comes earlier than its registers' by the depth of its subtree, so
    // deq reaches the data bits and not the gate. A response comes only for an invalid head, which a direct load
    // never meets, so rsp_here takes precedence.
    assign cache_load = enq_here | rsp_here;

    bhs_clock_gate u_cache_gate (
      .clk(clk),
      .enable(cache_load),
      .test_enable(scan_en),
      .gated_clk(cache_clk)
    );

    always_ff @(posedge cache_clk) begin
      if (rsp_here) begin
        cache_len_q <= rf_rsp_data[DESC_LEN_LSB +: LEN_W];
        cache_modcod_q <= rf_rsp_data[DESC_MODCOD_LSB +: MODCOD_W];
        cache_cell_q <= rf_rsp_data[DESC_HEAD_LSB +: CELL_W];
      end else if (direct_load) begin
        cache_len_q <= enq_len;
        cache_modcod_q <= enq_modcod;
        cache_cell_q <= enq_head;
      end
    end

    assign ring_head_of[b] = ring_head_q;
    assign ring_tail_of[b] = ring_tail_q;
    assign count_of[b] = count_q;
    assign occupancy_of[b] = occupancy_q;
    assign cache_valid[b] = cache_valid_q;
    assign cache_len_of[b] = cache_len_q;
    assign cache_modcod_of[b] = cache_modcod_q;
    assign cache_cell_of[b] = cache_cell_q;
    assign pending[b] = pending_q;
    assign map_of[b] = map_q;
    assign offset_of[b] = offset_q;
    assign longest_of[b] = longest_q;
    assign mapped[b] = map_q[MAPPED_BIT];
  end

  // ADMISSION SELECT
  // Beams at or above NUM_BEAMS match no decode, so they read as unmapped and empty.
  always_comb begin
    adm_map = '0;
    adm_count = '0;
    adm_occupancy = '0;
    adm_longest = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      adm_map = adm_map | (adm_hit[b] ? map_of[b] : '0);
      adm_count = adm_count | (adm_hit[b] ? count_of[b] : '0);
      adm_occupancy = adm_occupancy | (adm_hit[b] ? occupancy_of[b] : '0);
      adm_longest = adm_longest | (adm_hit[b] ? longest_of[b] : '0);
    end
  end

  // CARRIER SELECTS
  // Each beam's match with each carrier is formed from the map flops, so a carrier gets the map
  // entry of its selected beam only when it names that carrier, and zero otherwise. The carrier's
  // own check then folds into one bit after the select.
  logic [NUM_BEAMS-1:0]    mapped_to [NUM_CARRIERS];
  logic [NUM_CARRIERS-1:0] sel_mapped;

  always_comb begin
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        mapped_to[k][b] = mapped[b] & (map_of[b][MAPPED_BIT-1:0] == 2'(k));
      end
    end
  end

  always_comb begin
    head_valid = '0;
    head_len = '0;
    head_modcod = '0;
    head_cell = '0;
    sel_mapped = '0;
    sel_offset = '0;
    sel_longest = '0;
    sel_queued = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        head_valid[k] = head_valid[k] | (sel_hit[k][b] & cache_valid[b]);
        sel_mapped[k] = sel_mapped[k] | (sel_hit[k][b] & mapped_to[k][b]);
        head_len[k*LEN_W +: LEN_W] = head_len[k*LEN_W +: LEN_W] | (sel_hit[k][b] ? cache_len_of[b] : '0);
        head_modcod[k*MODCOD_W +: MODCOD_W] = head_modcod[k*MODCOD_W +: MODCOD_W] | (sel_hit[k][b] ? cache_modcod_of[b] : '0);
        head_cell[k*CELL_W +: CELL_W] = head_cell[k*CELL_W +: CELL_W] | (sel_hit[k][b] ? cache_cell_of[b] : '0);
        sel_offset[k*OFFSET_W +: OFFSET_W] = sel_offset[k*OFFSET_W +: OFFSET_W] | (sel_hit[k][b] ? offset_of[b] : '0);
        sel_longest[k*LEN_W +: LEN_W] = sel_longest[k*LEN_W +: LEN_W] | (sel_hit[k][b] ? longest_of[b] : '0);
        sel_queued[k] = sel_queued[k] | (sel_hit[k][b] & (count_of[b] != '0));
      end
    end
  end

  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_sel_map
    assign sel_map[k*MAP_W +: MAP_W] = sel_mapped[k] ? {1'b1, 2'(k)} : '0;
  end

endmodule
