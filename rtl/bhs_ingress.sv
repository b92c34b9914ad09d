// Frame ingress: admission, cell assembly, cell allocation, cell and link writes and enqueue.
module bhs_ingress
  import bhs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_tvalid,
  output logic                     in_tready,
  input  logic [63:0]              in_tdata,
  input  logic                     in_tlast,
  input  logic [23:0]              in_tuser,
  output logic [BEAM_W-1:0]        adm_beam,
  input  logic [MAP_W-1:0]         adm_map,
  input  logic [FRAME_COUNT_W-1:0] adm_count,
  input  logic [OCC_W-1:0]         adm_occupancy,
  input  logic [LEN_W-1:0]         adm_longest,
  input  logic [OCC_W-1:0]         cell_quota,
  input  logic [OCC_W-1:0]         free_count,
  input  logic                     alloc_valid,
  input  logic [CELL_W-1:0]        alloc_cell,
  output logic                     alloc_take,
  input  logic                     wr_slot,
  output logic                     wr_valid,
  output logic [CELL_W-1:0]        wr_cell,
  output logic [CELL_BITS-1:0]     wr_data,
  output logic                     wr_link_valid,
  output logic [CELL_W-1:0]        wr_link,
  output logic                     enq_valid,
  output logic [BEAM_W-1:0]        enq_beam,
  output logic [LEN_W-1:0]         enq_len,
  output logic [MODCOD_W-1:0]      enq_modcod,
  output logic [CELL_W-1:0]        enq_head,
  output logic                     ev_refused_map,
  output logic                     ev_refused_length,
  output logic                     ev_refused_cells,
  output logic                     ev_refused_desc,
  output logic                     ev_refused_quota,
  output logic                     ev_early_tlast,
  output logic                     ev_late_tlast,
  output logic                     ev_admitted
);

  localparam int WORD_W = 64;
  localparam int CELL_WORDS = CELL_BITS / WORD_W;
  localparam int POS_W = $clog2(CELL_WORDS);
  localparam int SKID_DEPTH = 2;
  localparam int WORD_COUNT_W = LEN_W + 2;          // words of a stated length up to 1023 slots
  localparam int CELL_COUNT_W = LEN_W - 1;          // cells after the current one, up to 511
  localparam int NEED_W = LEN_W - 1;                // ceil(L/2) for L up to 512
  localparam int MAX_LEN = 512;
  localparam int PEND_DEPTH = 4;
  localparam int PEND_PTR_W = $clog2(PEND_DEPTH);
  localparam int OWN_FRAMES_W = $clog2(PEND_DEPTH + 2);
  localparam int OWN_CELLS_W = OCC_W;
  localparam int SUM_W = OCC_W + 1;

  // PORT FRAMING
  // Word counting, TLAST events and admission all work on the port side, so their timing does not depend on stalls further in.
  logic                    in_tready_q;
  logic                    transfer;
  logic                    port_first_q;
  logic                    port_late_q;
  logic [WORD_COUNT_W-1:0] port_words_left_q;
  logic [CELL_COUNT_W-1:0] port_cells_left_q;
  logic [POS_W-1:0]        port_pos_q;
  logic [LEN_W-1:0]        user_len;
  logic                    user_len_zero;
  logic                    discard;
  logic                    keep;
  logic                    expected_last;
  logic                    frame_end;
  logic                    early;
  logic                    cell_done;
  logic [CELL_COUNT_W-1:0] first_cells_after;
  logic [CELL_COUNT_W-1:0] cells_here;

  assign transfer = in_tvalid & in_tready_q;
  assign user_len = in_tuser[23:14];
  assign user_len_zero = user_len == '0;
  assign discard = ~port_first_q & port_late_q;
  assign keep = transfer & ~discard;

  // A stated length of 0 has no expected words, so its first word already counts as the last one.
  assign expected_last = port_first_q ? user_len_zero : (port_words_left_q == WORD_COUNT_W'(1));
  assign frame_end = in_tlast | expected_last;
  assign early = in_tlast & ~expected_last;
  assign cell_done = (port_pos_q == POS_W'(CELL_WORDS - 1)) | frame_end;
  assign first_cells_after = user_len_zero ? '0 : CELL_COUNT_W'((user_len - LEN_W'(1)) >> 1);
  assign cells_here = port_first_q ? first_cells_after : port_cells_left_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_first_q <= 1'b1;
      port_late_q <= 1'b0;
      port_words_left_q <= '0;
      port_cells_left_q <= '0;
      port_pos_q <= '0;
    end else if (transfer & discard) begin
      port_first_q <= in_tlast;
      port_late_q <= ~in_tlast;
    end else if (transfer) begin
      port_first_q <= in_tlast;
      port_late_q <= expected_last & ~in_tlast;
      port_words_left_q <= port_first_q ? {user_len, 2'b00} - WORD_COUNT_W'(1) : port_words_left_q - WORD_COUNT_W'(1);
      port_cells_left_q <= cells_here - CELL_COUNT_W'(cell_done);
      port_pos_q <= cell_done ? '0 : port_pos_q + POS_W'(1);
    end
  end

  // TLAST EVENTS
  logic ev_early_tlast_q;
  logic ev_late_tlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_early_tlast_q <= 1'b0;
      ev_late_tlast_q <= 1'b0;
    end else begin
      ev_early_tlast_q <= keep & early;
      ev_late_tlast_q <= transfer & in_tlast & (discard | (port_first_q & user_len_zero));
    end
  end

  assign ev_early_tlast = ev_early_tlast_q;
  assign ev_late_tlast = ev_late_tlast_q;

  // SKID BUFFER
  // in_tready is a flop, so the buffer takes the one word that can arrive after it falls.
  // Words past the stated length are accepted but never enter it.
  logic                    skid_pop;
  logic [1:0]              skid_count_q;
  logic [1:0]              skid_count_next;
  logic                    skid_wr_ptr_q;
  logic                    skid_rd_ptr_q;
  logic [WORD_W-1:0]       skid_data [SKID_DEPTH];
  logic                    skid_cell_done [SKID_DEPTH];
  logic                    skid_early [SKID_DEPTH];
  logic [CELL_COUNT_W-1:0] skid_cells_after [SKID_DEPTH];

  assign skid_count_next = skid_count_q + 2'(keep) - 2'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready_q <= 1'b0;
      skid_count_q <= '0;
      skid_wr_ptr_q <= 1'b0;
      skid_rd_ptr_q <= 1'b0;
    end else begin
      in_tready_q <= skid_count_next < 2'(SKID_DEPTH);
      skid_count_q <= skid_count_next;
      skid_wr_ptr_q <= skid_wr_ptr_q ^ keep;
      skid_rd_ptr_q <= skid_rd_ptr_q ^ skid_pop;
    end
  end

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic                    load;
    logic                    gated_clk;
    logic [WORD_W-1:0]       data_q;
    logic                    cell_done_q;
    logic                    early_q;
    logic [CELL_COUNT_W-1:0] cells_after_q;

    assign load = keep & (skid_wr_ptr_q == e[0]);

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        data_q <= in_tdata;
        cell_done_q <= cell_done;
        early_q <= early;
        cells_after_q <= cells_here;
      end
    end

    assign skid_data[e] = data_q;
    assign skid_cell_done[e] = cell_done_q;
    assign skid_early[e] = early_q;
    assign skid_cells_after[e] = cells_after_q;
  end

  assign in_tready = in_tready_q;

  // ADMISSION STAGE 0
  // The first word's attributes, held through the decision in the next cycle.
  logic [BEAM_W-1:0]   adm_beam_q;
  logic [LEN_W-1:0]    new_len_q;
  logic [MODCOD_W-1:0] new_modcod_q;
  logic                new_load;
  logic                new_clk;

  assign new_load = transfer & port_first_q;

  bhs_clock_gate u_new_gate (
    .clk(clk),
    .enable(new_load),
    .test_enable(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    if (new_load) begin
      adm_beam_q <= in_tuser[6:0];
      new_len_q <= user_len;
      new_modcod_q <= in_tuser[13:7];
    end
  end

  assign adm_beam = adm_beam_q;

  // ADMISSION STAGE 1
  // The queue state and own frames not yet enqueued are read in the same cycle, so they agree.
  // Only compares follow the 64-way select, because the room left for the frame comes from local flops.
  logic                    adm_decide_q;
  logic [LEN_W:0]          new_len_plus;
  logic [NEED_W-1:0]       new_need;
  logic                    new_beam_ok;
  logic                    new_len_ok;
  logic [PEND_DEPTH-1:0]   pend_valid_q;
  logic                    pend_admit [PEND_DEPTH];
  logic [BEAM_W-1:0]       pend_beam [PEND_DEPTH];
  logic [NEED_W-1:0]       pend_need [PEND_DEPTH];
  logic                    enq_valid_q;
  logic [BEAM_W-1:0]       enq_beam_q;
  logic [LEN_W-1:0]        enq_len_q;
  logic [LEN_W:0]          enq_len_plus;
  logic                    enq_match;
  logic [OCC_W-1:0]        reserved_q;
  logic [NEED_W-1:0]       last_need_q;
  logic [SUM_W-1:0]        reserved_now;
  logic [OWN_FRAMES_W-1:0] own_frames;
  logic [OWN_CELLS_W-1:0]  own_cells;
  logic [SUM_W-1:0]        desc_room;
  logic [SUM_W:0]          quota_room;
  logic                    map_pass;
  logic                    length_pass;
  logic                    cells_pass;
  logic                    desc_pass;
  logic                    quota_pass;
  logic                    admit;
  logic                    ev_refused_map_q;
  logic                    ev_refused_length_q;
  logic                    ev_refused_cells_q;
  logic                    ev_refused_desc_q;
  logic                    ev_refused_quota_q;
  logic                    ev_admitted_q;

  assign new_len_plus = {1'b0, new_len_q} + (LEN_W+1)'(1);
  assign new_need = NEED_W'(new_len_plus >> 1);
  assign new_beam_ok = adm_beam_q < BEAM_W'(NUM_BEAMS);
  assign new_len_ok = (new_len_q != '0) & (new_len_q <= LEN_W'(MAX_LEN));
  assign enq_len_plus = {1'b0, enq_len_q} + (LEN_W+1)'(1);
  assign enq_match = enq_valid_q & (enq_beam_q == adm_beam_q);

  always_comb begin
    own_frames = OWN_FRAMES_W'(enq_match);
    own_cells = enq_match ? OWN_CELLS_W'(enq_len_plus >> 1) : '0;
    for (int e = 0; e < PEND_DEPTH; e++) begin
      if (pend_valid_q[e] & pend_admit[e] & (pend_beam[e] == adm_beam_q)) begin
        own_frames = own_frames + OWN_FRAMES_W'(1);
        own_cells = own_cells + OWN_CELLS_W'(pend_need[e]);
      end
    end
  end

  assign desc_room = SUM_W'(DESC_PER_BEAM) - SUM_W'(own_frames);
  assign quota_room = (SUM_W+1)'(cell_quota) - (SUM_W+1)'(own_cells) - (SUM_W+1)'(new_need);

  assign map_pass = new_beam_ok & adm_map[2];
  assign length_pass = new_len_ok & (new_len_q <= adm_longest);
  // The reservation of an admission lands a cycle later, so the decision after it adds the need itself.
  assign reserved_now = SUM_W'(reserved_q) + (ev_admitted_q ? SUM_W'(last_need_q) : '0);
  assign cells_pass = {1'b0, free_count} >= (reserved_now + SUM_W'(new_need));
  assign desc_pass = SUM_W'(adm_count) < desc_room;
  assign quota_pass = ~quota_room[SUM_W] & (SUM_W'(adm_occupancy) <= quota_room[SUM_W-1:0]);
  assign admit = adm_decide_q & map_pass & length_pass & cells_pass & desc_pass & quota_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_decide_q <= 1'b0;
      ev_refused_map_q <= 1'b0;
      ev_refused_length_q <= 1'b0;
      ev_refused_cells_q <= 1'b0;
      ev_refused_desc_q <= 1'b0;
      ev_refused_quota_q <= 1'b0;
      ev_admitted_q <= 1'b0;
    end else begin
      adm_decide_q <= new_load;
      ev_refused_map_q <= adm_decide_q & ~map_pass;
      ev_refused_length_q <= adm_decide_q & map_pass & ~length_pass;
      ev_refused_cells_q <= adm_decide_q & map_pass & length_pass & ~cells_pass;
      ev_refused_desc_q <= adm_decide_q & map_pass & length_pass & cells_pass & ~desc_pass;
      ev_refused_quota_q <= adm_decide_q & map_pass & length_pass & cells_pass & desc_pass & ~quota_pass;
      ev_admitted_q <= admit;
    end
  end

  always_ff @(posedge clk) begin
    last_need_q <= new_need;
  end

  assign ev_refused_map = ev_refused_map_q;
  assign ev_refused_length = ev_refused_length_q;
  assign ev_refused_cells = ev_refused_cells_q;
  assign ev_refused_desc = ev_refused_desc_q;
  assign ev_refused_quota = ev_refused_quota_q;
  assign ev_admitted = ev_admitted_q;

  // DECIDED FRAMES
  // Frames leave in order, once their last cell is written or discarded.
  // Four entries cover every case, because each decided frame still holds a skid entry or an assembly buffer.
  logic [PEND_PTR_W-1:0] pend_wr_ptr_q;
  logic [PEND_PTR_W-1:0] pend_rd_ptr_q;
  logic [LEN_W-1:0]      pend_len [PEND_DEPTH];
  logic [MODCOD_W-1:0]   pend_modcod [PEND_DEPTH];
  logic                  frame_done;

  for (genvar e = 0; e < PEND_DEPTH; e++) begin : g_pend
    logic                load;
    logic                gated_clk;
    logic                admit_q;
    logic [BEAM_W-1:0]   beam_q;
    logic [LEN_W-1:0]    len_q;
    logic [MODCOD_W-1:0] modcod_q;
    logic [NEED_W-1:0]   need_q;

    assign load = adm_decide_q & (pend_wr_ptr_q == PEND_PTR_W'(e));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        admit_q <= admit;
        beam_q <= adm_beam_q;
        len_q <= new_len_q;
        modcod_q <= new_modcod_q;
        need_q <= new_need;
      end
    end

    assign pend_admit[e] = admit_q;
    assign pend_beam[e] = beam_q;
    assign pend_len[e] = len_q;
    assign pend_modcod[e] = modcod_q;
    assign pend_need[e] = need_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid_q <= '0;
      pend_wr_ptr_q <= '0;
      pend_rd_ptr_q <= '0;
    end else begin
      for (int e = 0; e < PEND_DEPTH; e++) begin
        if (adm_decide_q & (pend_wr_ptr_q == PEND_PTR_W'(e))) begin
          pend_valid_q[e] <= 1'b1;
        end else if (frame_done & (pend_rd_ptr_q == PEND_PTR_W'(e))) begin
          pend_valid_q[e] <= 1'b0;
        end
      end
      pend_wr_ptr_q <= pend_wr_ptr_q + PEND_PTR_W'(adm_decide_q);
      pend_rd_ptr_q <= pend_rd_ptr_q + PEND_PTR_W'(frame_done);
    end
  end

  // WORD STAGE
  logic                    word_cell_done;
  logic [POS_W-1:0]        pos_q;
  logic                    fill_sel_q;
  logic [1:0]              buffer_full_q;
  logic [CELL_WORDS-1:0]   done_mask;

  assign word_cell_done = skid_cell_done[skid_rd_ptr_q];
  assign skid_pop = (skid_count_q != '0) & ~buffer_full_q[fill_sel_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_q <= '0;
      fill_sel_q <= 1'b0;
    end else if (skid_pop) begin
      pos_q <= word_cell_done ? '0 : pos_q + POS_W'(1);
      fill_sel_q <= fill_sel_q ^ word_cell_done;
    end
  end

  always_comb begin
    for (int i = 0; i < CELL_WORDS; i++) begin
      done_mask[i] = POS_W'(i) <= pos_q;
    end
  end

  // ASSEMBLY BUFFERS
  logic [WORD_W-1:0]       buffer_word [2][CELL_WORDS];
  logic [CELL_WORDS-1:0]   mask [2];
  logic [CELL_COUNT_W-1:0] cells_after [2];
  logic                    pad [2];
  logic                    write_sel_q;
  logic                    pad_step;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                    complete;
    logic                    step;
    logic                    meta_clk;
    logic [CELL_WORDS-1:0]   mask_q;
    logic [CELL_COUNT_W-1:0] cells_after_q;
    logic                    pad_q;

    for (genvar i = 0; i < CELL_WORDS; i++) begin : g_word
      logic              load;
      logic              word_clk;
      logic [WORD_W-1:0] word_q;

      assign load = skid_pop & (fill_sel_q == b[0]) & (pos_q == POS_W'(i));

      bhs_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (load) begin
          word_q <= skid_data[skid_rd_ptr_q];
        end
      end

      assign buffer_word[b][i] = word_q;
    end

    // Cell metadata is set when the cell completes and stepped by each zero cell of a padded frame.
    assign complete = skid_pop & word_cell_done & (fill_sel_q == b[0]);
    assign step = pad_step & (write_sel_q == b[0]);

    bhs_clock_gate u_meta_gate (
      .clk(clk),
      .enable(complete | step),
      .test_enable(scan_en),
      .gated_clk(meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (complete) begin
        mask_q <= done_mask;
        cells_after_q <= skid_cells_after[skid_rd_ptr_q];
        pad_q <= skid_early[skid_rd_ptr_q];
      end else if (step) begin
        mask_q <= '0;
        cells_after_q <= cells_after_q - CELL_COUNT_W'(1);
      end
    end

    assign mask[b] = mask_q;
    assign cells_after[b] = cells_after_q;
    assign pad[b] = pad_q;
  end

  // CELL QUEUE
  // Cells are taken in frame order against the reservation, so the entry behind a cell is its link.
  logic              cellq_wr_ptr_q;
  logic              cellq_rd_ptr_q;
  logic [1:0]        cellq_valid_q;
  logic [CELL_W-1:0] cellq_cell [2];
  logic              write_taken;

  assign alloc_take = alloc_valid & (reserved_q != '0) & ~cellq_valid_q[cellq_wr_ptr_q];

  for (genvar e = 0; e < 2; e++) begin : g_cellq
    logic              load;
    logic              gated_clk;
    logic [CELL_W-1:0] cell_q;

    assign load = alloc_take & (cellq_wr_ptr_q == e[0]);

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        cell_q <= alloc_cell;
      end
    end

    assign cellq_cell[e] = cell_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cellq_valid_q <= '0;
      cellq_wr_ptr_q <= 1'b0;
      cellq_rd_ptr_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (alloc_take & (cellq_wr_ptr_q == e[0])) begin
          cellq_valid_q[e] <= 1'b1;
        end else if (write_taken & (cellq_rd_ptr_q == e[0])) begin
          cellq_valid_q[e] <= 1'b0;
        end
      end
      cellq_wr_ptr_q <= cellq_wr_ptr_q ^ alloc_take;
      cellq_rd_ptr_q <= cellq_rd_ptr_q ^ write_taken;
      reserved_q <= OCC_W'(reserved_now) - OCC_W'(alloc_take);
    end
  end

  // WRITE STAGE
  logic wr_valid_q;
  logic wr_link_valid_q;
  logic frame_open_q;
  logic head_known;
  logic head_admit;
  logic oldest_ready;
  logic oldest_last;
  logic oldest_pad;
  logic cells_ready;
  logic discard_cell;
  logic issue;
  logic release_buffer;

  assign head_known = pend_valid_q[pend_rd_ptr_q];
  assign head_admit = pend_admit[pend_rd_ptr_q];
  assign oldest_ready = buffer_full_q[write_sel_q] & head_known & ~wr_valid_q;
  assign oldest_last = cells_after[write_sel_q] == '0;
  assign oldest_pad = pad[write_sel_q];
  assign cells_ready = cellq_valid_q[cellq_rd_ptr_q] & (oldest_last | cellq_valid_q[~cellq_rd_ptr_q]);

  assign discard_cell = oldest_ready & ~head_admit;
  assign issue = oldest_ready & head_admit & cells_ready;
  assign write_taken = wr_valid_q & wr_slot;

  // After an early TLAST the buffer stays in place and is written again, with its mask cleared, once per zero cell.
  assign pad_step = write_taken & oldest_pad & ~oldest_last;
  assign release_buffer = discard_cell | (write_taken & ~pad_step);
  assign frame_done = (discard_cell & (oldest_last | oldest_pad)) | (write_taken & oldest_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full_q <= '0;
      write_sel_q <= 1'b0;
      wr_valid_q <= 1'b0;
      wr_link_valid_q <= 1'b0;
      frame_open_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (skid_pop & word_cell_done & (fill_sel_q == b[0])) begin
          buffer_full_q[b] <= 1'b1;
        end else if (release_buffer & (write_sel_q == b[0])) begin
          buffer_full_q[b] <= 1'b0;
        end
      end
      write_sel_q <= write_sel_q ^ release_buffer;
      if (issue) begin
        wr_valid_q <= 1'b1;
        wr_link_valid_q <= ~oldest_last;
      end else if (write_taken) begin
        wr_valid_q <= 1'b0;
      end
      if (write_taken) begin
        frame_open_q <= ~oldest_last;
      end
    end
  end

  // Words past the stated length or past an early TLAST are written as zeros.
  always_comb begin
    for (int i = 0; i < CELL_WORDS; i++) begin
      for (int half = 0; half < 2; half++) begin
        if (mask[write_sel_q][i]) begin
          wr_data[(2*i+half)*PIECE_W +: PIECE_W] = buffer_word[write_sel_q][i][half*PIECE_W +: PIECE_W];
        end else begin
          wr_data[(2*i+half)*PIECE_W +: PIECE_W] = '0;
        end
      end
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_link_valid = wr_link_valid_q;
  assign wr_cell = cellq_cell[cellq_rd_ptr_q];
  assign wr_link = cellq_cell[~cellq_rd_ptr_q];

  // ENQUEUE
  // The head cell is kept from the frame's first write, and the next frame's first write is at least three cycles later.
  logic                enq_attr_load;
  logic                enq_head_load;
  logic                enq_attr_clk;
  logic                enq_head_clk;
  logic [MODCOD_W-1:0] enq_modcod_q;
  logic [CELL_W-1:0]   enq_head_q;

  assign enq_attr_load = write_taken & oldest_last;
  assign enq_head_load = write_taken & ~frame_open_q;

  bhs_clock_gate u_enq_attr_gate (
    .clk(clk),
    .enable(enq_attr_load),
    .test_enable(scan_en),
    .gated_clk(enq_attr_clk)
  );

  bhs_clock_gate u_enq_head_gate (
    .clk(clk),
    .enable(enq_head_load),
    .test_enable(scan_en),
    .gated_clk(enq_head_clk)
  );

  always_ff @(posedge enq_attr_clk) begin
    if (enq_attr_load) begin
      enq_beam_q <= pend_beam[pend_rd_ptr_q];
      enq_len_q <= pend_len[pend_rd_ptr_q];
      enq_modcod_q <= pend_modcod[pend_rd_ptr_q];
    end
  end

  always_ff @(posedge enq_head_clk) begin
    if (enq_head_load) begin
      enq_head_q <= wr_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_attr_load;
    end
  end

  assign enq_valid = enq_valid_q;
  assign enq_beam = enq_beam_q;
  assign enq_len = enq_len_q;
  assign enq_modcod = enq_modcod_q;
  assign enq_head = enq_head_q;

endmodule
