// Carrier engine: dwell timeline, fit loop, cell streaming and the answer to every word request.
module bhs_carrier
  import bhs_pkg::*;
#(
  parameter int CARRIER = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // MODULATOR
  input  logic                 car_req,
  output logic                 car_valid,
  output logic [31:0]          car_data,
  output logic                 car_sosf,
  output logic                 car_sod,
  output logic                 car_sof,
  output logic [1:0]           car_kind,
  output logic [6:0]           car_beam,
  output logic [6:0]           car_modcod,

  // SUPERFRAME AND CONFIGURATION
  input  logic                 sf_pulse,
  input  logic                 swap,
  input  logic [SLOT_W-1:0]    sf_slots,     // new in the swap cycle, registered here
  input  logic                 plan_active,
  input  logic                 armed_none,
  input  logic [6:0]           armed_last,
  input  logic [BEAM_W-1:0]    armed_first_beam,
  input  logic [SLOT_W:0]      armed_first_start,
  input  logic [SLOT_W:0]      armed_first_end,
  input  logic [SLOT_W:0]      armed_first_sod,
  input  logic                 armed_second,
  input  logic [31:0]          armed_second_entry,
  input  logic [6:0]           armed_second_index,
  input  logic [SLOT_W-1:0]    armed_second_nominal,

  // PLAN READS
  output logic                 plan_req,
  output logic [6:0]           plan_after,
  output logic [6:0]           plan_last,
  input  logic                 plan_ack,
  input  logic [6:0]           plan_row,
  input  logic                 plan_rsp_valid,
  input  logic [PLAN_ENTRY_W-1:0] plan_rsp_data,
  input  logic [6:0]           plan_rsp_index,

  // QUEUE STATE
  output logic [BEAM_W-1:0]    sel_beam,
  input  logic                 head_valid,
  input  logic [LEN_W-1:0]     head_len,
  input  logic [MODCOD_W-1:0]  head_modcod,
  input  logic [CELL_W-1:0]    head_cell,
  input  logic [MAP_W-1:0]     sel_map,
  input  logic [OFFSET_W-1:0]  sel_offset,
  input  logic [LEN_W-1:0]     sel_longest,
  input  logic                 sel_queued,
  output logic                 deq,

  // CELL READS
  input  logic                 bank_slot,
  output logic                 rd_req,
  output logic [CELL_W-1:0]    rd_cell,
  input  logic                 rd_valid,
  input  logic [CELL_BITS-1:0] rd_data,
  input  logic [CELL_W-1:0]    rd_link,

  // DRAIN AND FREES
  output logic                 dr_valid,
  output logic [CELL_W-1:0]    dr_head,
  output logic [LEN_W-1:0]     dr_cells,
  input  logic                 dr_ready,
  output logic                 free_valid,
  output logic [CELL_W-1:0]    free_cell,

  // EVENTS
  output logic                 ev_cut,
  output logic                 ev_dropped,
  output logic                 ev_sent
);

  localparam int POS_W = SLOT_W + 1;     // slot within a superframe, past SF_SLOTS by the offset
  localparam int WORD_W = 12;            // word of a frame, up to 8 x 512
  localparam int CELLS_W = 9;            // cells of a frame, up to 256

  localparam logic [1:0] LA_NONE = 2'd0;
  localparam logic [1:0] LA_WAIT = 2'd1;
  localparam logic [1:0] LA_READY = 2'd2;

  // REQUEST PIPELINE
  // The request and the pulse are registered once more before the timeline, because a swap
  // shows the new map, offsets and SF_SLOTS only in the cycle after the pulse.
  logic req_s1;
  logic req_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_s1 <= 1'b0;
      req_s2 <= 1'b0;
    end else begin
      req_s1 <= car_req;
      req_s2 <= req_s1;
    end
  end

  // SUPERFRAME LENGTH
  // The length comes from across the die, so it is registered here before any use.
  logic [SLOT_W-1:0] sf_slots_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_slots_q <= '0;
    end else begin
      sf_slots_q <= sf_slots;
    end
  end

  // PLAN ENTRIES
  logic                     entry_valid;
  logic [PLAN_ENTRY_W-1:0]  entry;
  logic [6:0]               entry_index;
  logic                     entry_pop;
  logic                     fetch_enable;
  logic                     fetch_restart;
  logic [6:0]               fetch_first;
  logic [6:0]               fetch_last;

  bhs_carrier_plan_fetch u_plan_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(fetch_enable),
    .restart(fetch_restart),
    .first_index(fetch_first),
    .reuse(~swap),
    .preload(swap),
    .preload_entry(armed_second_entry),
    .last_index(fetch_last),
    .pop(entry_pop),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_index(entry_index),
    .plan_req(plan_req),
    .plan_after(plan_after),
    .plan_last(plan_last),
    .plan_ack(plan_ack),
    .plan_row(plan_row),
    .plan_rsp_valid(plan_rsp_valid),
    .plan_rsp_data(plan_rsp_data),
    .plan_rsp_index(plan_rsp_index)
  );

  // TIMELINE STATE
  logic               sf_first;           // next word is word 0 of a superframe
  logic [2:0]         word_pos;
  logic [POS_W-1:0]   slot;
  logic [1:0]         slot_kind;          // guard, dummy or idle, for words 1 to 7 of the slot
  logic [BEAM_W-1:0]  slot_beam;          // beam of a dummy slot

  // PLAN WALKER
  logic               probe_safe;
  logic               probing;
  logic               hand_over;
  logic               plan_on;
  logic               part_valid;
  logic [BEAM_W-1:0]  part_beam;
  logic [POS_W-1:0]   part_start_next;
  logic [POS_W-1:0]   part_end;
  logic [POS_W-1:0]   part_end_next;
  logic [POS_W-1:0]   part_sod;
  logic               handed_over;
  logic               part_over;
  logic               next_near;
  logic               plan_done;
  logic               first_open;
  logic               first_data;
  logic               first_sod;
  logic               first_dummy;
  logic [DWELL_W-1:0] first_dwell;
  logic [POS_W-1:0]   filled_to;              // first slot not yet given out

  bhs_carrier_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sf_pulse(sf_pulse),
    .swap(swap),
    .plan_active(plan_active),
    .armed_none(armed_none),
    .armed_last(armed_last),
    .armed_first_beam(armed_first_beam),
    .armed_first_start(armed_first_start),
    .armed_first_end(armed_first_end),
    .armed_first_sod(armed_first_sod),
    .armed_second(armed_second),
    .armed_second_index(armed_second_index),
    .armed_second_nominal(armed_second_nominal),
    .sf_slots(sf_slots_q),
    .sel_beam(sel_beam),
    .sel_offset(sel_offset),
    .probe_safe(probe_safe),
    .probing(probing),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_index(entry_index),
    .entry_pop(entry_pop),
    .fetch_enable(fetch_enable),
    .fetch_restart(fetch_restart),
    .fetch_first(fetch_first),
    .fetch_last(fetch_last),
    .slot(slot),
    .filled_to(filled_to),
    .hand_over(hand_over),
    .plan_on(plan_on),
    .part_valid(part_valid),
    .part_beam(part_beam),
    .part_start_next(part_start_next),
    .part_end(part_end),
    .part_end_next(part_end_next),
    .part_sod(part_sod),
    .handed_over(handed_over),
    .part_over(part_over),
    .next_near(next_near),
    .plan_done(plan_done),
    .first_open(first_open),
    .first_data(first_data),
    .first_sod(first_sod),
    .first_dummy(first_dummy),
    .first_dwell(first_dwell)
  );

  // FRAME IN PROGRESS
  logic               frame_active;
  logic [WORD_W-1:0]  frame_word;         // next word to send
  logic [WORD_W-1:0]  frame_last_word;
  logic [CELLS_W-1:0] frame_cells;
  logic [CELLS_W-1:0] frame_fetched;      // cells read or being read, the lookahead cell included
  logic               frame_buffer;       // buffer of cell 0
  logic [BEAM_W-1:0]  frame_beam;
  logic [MODCOD_W-1:0] frame_modcod;

  // CELL READS AND LOOKAHEAD
  logic               read_buffer;        // buffer that the pending request fills
  logic               read_lookahead;
  logic               flight;             // read taken, data due
  logic               flight_buffer;
  logic               flight_lookahead;
  logic               flight_stale;       // cell of a cut frame, freed and followed on arrival
  logic [CELL_W-1:0]  flight_cell;
  logic [1:0]         look_state;
  logic [CELL_W-1:0]  look_cell;
  logic               look_buffer;
  logic [CELL_W-1:0]  buffer_link [2];
  logic               cut_wait;

  // SLOT CLASS
  logic               slot_start;
  logic               open_slot;
  logic               quick;
  logic [DWELL_W-1:0] part_left;
  logic               inside_part;
  logic               decide_slot;
  logic               dummy_slot;
  logic               sod_here;
  logic               fits_first;
  logic               fits_part;

  assign slot_start = word_pos == 3'd0;
  assign open_slot = req_s2 & slot_start & ~frame_active;
  assign quick = sf_first & first_open;

  assign decide_slot = plan_on & (quick ? first_data : (part_valid & inside_part));
  assign dummy_slot = ~plan_on | (quick ? first_dummy : (~part_valid & plan_done));
  assign sod_here = plan_on & (quick ? first_sod : (part_valid & (slot == part_sod)));

  // FIT LOOP
  logic mapped;
  logic look_match;
  logic look_here;
  logic fits;
  logic too_long;
  logic drain_free;
  logic decide;
  logic take;
  logic drop;
  logic [BEAM_W-1:0] dwell_beam;

  assign mapped = sel_map[2] & (sel_map[1:0] == 2'(CARRIER));
  assign look_match = look_cell == head_cell;

  // A lookahead that arrives in the decision cycle is accepted, since its first word is selected
  // in the cycle after.
  assign look_here = (look_state == LA_READY) | ((look_state == LA_WAIT) & rd_valid & ~sf_pulse);

  // The dwell and the superframe limit are compared with the length side by side, since the
  // length arrives late from the select.
  assign fits_first = (DWELL_W'(head_len) <= first_dwell) & ((sf_slots_q == '0) | (SLOT_W'(head_len) <= sf_slots_q));
  assign fits_part = DWELL_W'(head_len) <= part_left;
  assign fits = quick ? fits_first : fits_part;
  assign too_long = head_len > sel_longest;
  assign drain_free = ~dr_valid & ~cut_wait;
  assign decide = open_slot & decide_slot & ~handed_over;
  assign take = decide & mapped & head_valid & ~too_long & look_here & look_match & fits & drain_free;
  assign drop = decide & mapped & head_valid & too_long & drain_free;
  assign deq = take | drop;

  // The select shows the part's beam except for single probe cycles, which never hold a fit
  // decision: a probe is placed only when the next word is not the first of a slot.
  assign probe_safe = ~(req_s1 & ((word_pos + 3'(req_s2)) == 3'd0));
  assign dwell_beam = part_valid ? part_beam : sel_beam;

  // TIMELINE
  logic [POS_W-1:0] slot_next;
  logic [POS_W-1:0] filled_frame;
  logic [POS_W-1:0] filled_dummy;

  assign slot_next = sf_pulse ? '0 : (req_s2 & (word_pos == 3'd7)) ? slot + POS_W'(1) : slot;

  assign filled_frame = slot + POS_W'(head_len);
  assign filled_dummy = slot + POS_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_first <= 1'b0;
      word_pos <= '0;
      slot <= '0;
      filled_to <= '0;
    end else begin
      slot <= slot_next;
      if (sf_pulse) begin
        sf_first <= 1'b1;
        word_pos <= '0;
        filled_to <= '0;
      end else if (req_s2) begin
        sf_first <= 1'b0;
        word_pos <= word_pos + 3'd1;
        if (open_slot) begin
          filled_to <= take ? filled_frame : filled_dummy;
        end
      end
    end
  end

  // The slot's place in the part is registered from the next slot and part bounds, so the fit
  // loop starts from flops.
  always_ff @(posedge clk) begin
    inside_part <= (slot_next >= part_start_next) & (slot_next < part_end_next);
    part_left <= DWELL_W'(part_end_next - slot_next);
  end

  always_ff @(posedge clk) begin
    if (open_slot) begin
      slot_kind <= dummy_slot ? KIND_IDLE : (decide_slot ? KIND_DUMMY : KIND_GUARD);
      slot_beam <= dummy_slot ? '0 : dwell_beam;
    end
  end

  // FRAME
  logic stream_raise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (sf_pulse) begin
      frame_active <= 1'b0;
    end else if (take) begin
      frame_active <= 1'b1;
    end else if (req_s2 & frame_active & (frame_word == frame_last_word)) begin
      frame_active <= 1'b0;
    end
  end

  // The frame's descriptor is clocked only when a frame is taken.
  logic frame_clk;

  bhs_clock_gate u_frame_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_last_word <= WORD_W'({head_len, 3'b000} - 13'd1);
    frame_cells <= CELLS_W'((head_len + LEN_W'(1)) >> 1);
    frame_buffer <= look_buffer;
    frame_beam <= dwell_beam;
    frame_modcod <= head_modcod;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      frame_word <= WORD_W'(1);
    end else if (req_s2 & frame_active) begin
      frame_word <= frame_word + WORD_W'(1);
    end

    if (take) begin
      frame_fetched <= CELLS_W'(1);
    end else if (stream_raise) begin
      frame_fetched <= frame_fetched + CELLS_W'(1);
    end
  end

  // CELL FETCH
  // A buffer is refilled only when its last word is sure to be selected before the new cell
  // lands. Words up to the one in stage 1 are known, and a read lands four cycles after it is
  // raised at the earliest, so that bound holds however the requests are spaced.
  logic [WORD_W:0]  words_soon;
  logic             stream_clear;
  logic             port_idle;
  logic             look_clear;
  logic             look_serves;
  logic             look_raise;
  logic             look_target;
  logic             look_drop;
  logic [CELL_W-1:0] stream_cell;

  assign port_idle = ~rd_req & ~flight;
  assign words_soon = {1'b0, frame_word} + (WORD_W+1)'(req_s2) + (WORD_W+1)'(req_s1);

  assign stream_clear = (frame_fetched == CELLS_W'(1)) | (words_soon >= {frame_fetched - CELLS_W'(1), 4'b0000});
  assign stream_raise = port_idle & frame_active & (frame_fetched < frame_cells) & stream_clear & ~sf_pulse;
  assign stream_cell = buffer_link[frame_buffer ^ ~frame_fetched[0]];

  // The lookahead goes to the buffer that the frame's last cell does not use.
  assign look_clear = ~frame_active
                      | ((frame_fetched == frame_cells)
                         & ((frame_cells == CELLS_W'(1)) | (words_soon >= {frame_cells - CELLS_W'(1), 4'b0000})));
  assign look_target = frame_active ? (frame_buffer ^ frame_cells[0]) : look_buffer;
  assign look_serves = plan_on & ((part_valid & ~part_over) | first_open | plan_done) & ~probing;
  assign look_raise = port_idle & look_serves & ~sf_pulse & head_valid & mapped & ~too_long
                      & ~((look_state == LA_READY) & look_match) & look_clear;

  // HAND-OVER
  // When the next part's shifted start lies inside this part, the lookahead turns to the next
  // beam once this part's head can no longer follow the frame in progress.
  logic [POS_W-1:0] room;
  logic             successor_fits;
  logic             successor_refill;

  assign room = part_end - filled_to;
  assign successor_fits = head_valid & mapped & ~too_long & (POS_W'(head_len) <= room);

  // The head cache is empty for up to 12 cycles after every dequeue and drop. The hand-over waits
  // for the new head while the beam still holds a frame, since an empty cache says nothing about it.
  assign successor_refill = ~head_valid & mapped & sel_queued;

  assign hand_over = part_valid & next_near & ~handed_over & ~probing & ~open_slot & port_idle & look_clear
                     & ~successor_fits & ~successor_refill;

  // At a swap the beam may change carrier and be flushed, and a dropped head goes to the drain,
  // so in both cases the lookahead cell is no longer ours to use.
  assign look_drop = (sf_pulse & swap) | (drop & look_match & (look_state != LA_NONE));

  // CUT
  logic               frame_cut;          // cut of the frame in flight
  logic               cut;
  logic [CELLS_W-1:0] frame_left;
  logic [CELLS_W-1:0] taken_left;
  logic               stream_waiting;
  logic               stream_in_air;
  logic               landing;
  logic               stream_landing;
  logic               stale_landing;
  logic               capture;
  logic [CELL_W-1:0]  frame_link;

  assign landing = flight & rd_valid;
  assign stream_landing = landing & ~flight_lookahead & ~flight_stale;
  assign stale_landing = landing & ~flight_lookahead & flight_stale;
  assign capture = stream_landing | (landing & flight_lookahead & (look_state == LA_WAIT));

  // A frame taken in the pulse cycle is cut as well.
  assign frame_cut = sf_pulse & frame_active & ~(req_s2 & (frame_word == frame_last_word));
  assign cut = take ? sf_pulse : frame_cut;
  assign frame_left = frame_cells - frame_fetched;
  assign taken_left = CELLS_W'((head_len + LEN_W'(1)) >> 1) - CELLS_W'(1);
  assign stream_waiting = rd_req & ~read_lookahead & ~bank_slot;
  assign stream_in_air = (rd_req & ~read_lookahead & bank_slot) | (flight & ~flight_lookahead & ~rd_valid);
  assign frame_link = stream_landing ? rd_link : buffer_link[frame_buffer ^ ~frame_fetched[0]];

  // READ PORT
  // A pending request is withdrawn when its cell is no longer wanted; one that is already taken
  // lands, and a cut frame's cell is then freed and followed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_cell <= '0;
      flight <= 1'b0;
    end else begin
      if (stream_raise | look_raise) begin
        rd_req <= 1'b1;
        rd_cell <= stream_raise ? stream_cell : head_cell;
      end else if (bank_slot | (cut & ~read_lookahead) | (look_drop & read_lookahead)) begin
        rd_req <= 1'b0;
      end

      if (rd_req & bank_slot) begin
        flight <= 1'b1;
      end else if (rd_valid) begin
        flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_raise | look_raise) begin
      read_buffer <= stream_raise ? (frame_buffer ^ frame_fetched[0]) : look_target;
      read_lookahead <= ~stream_raise;
    end

    if (rd_req & bank_slot) begin
      flight_stale <= cut & ~read_lookahead;
    end else if (cut & flight & ~flight_lookahead) begin
      flight_stale <= 1'b1;
    end
  end

  // The read in flight is clocked only when the bank takes it.
  logic flight_clk;

  bhs_clock_gate u_flight_gate (
    .clk(clk),
    .enable(rd_req & bank_slot),
    .test_enable(scan_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_buffer <= read_buffer;
    flight_lookahead <= read_lookahead;
    flight_cell <= rd_cell;
  end

  // LOOKAHEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_state <= LA_NONE;
      look_buffer <= 1'b0;
    end else if (take | look_drop) begin
      look_state <= LA_NONE;
    end else if (look_raise) begin
      look_state <= LA_WAIT;
      look_buffer <= look_target;
    end else if (landing & flight_lookahead & (look_state == LA_WAIT)) begin
      look_state <= LA_READY;
    end
  end

  logic look_clk;

  bhs_clock_gate u_look_gate (
    .clk(clk),
    .enable(look_raise),
    .test_enable(scan_en),
    .gated_clk(look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_cell <= head_cell;
  end

  // CELL BUFFERS
  logic [1:0]         buffer_load;
  logic               word_buffer;
  logic [3:0]         word_piece;
  logic [PIECE_W-1:0] word_data;

  assign buffer_load = {capture & flight_buffer, capture & ~flight_buffer};

  for (genvar b = 0; b < 2; b++) begin : g_link
    logic              link_clk;
    logic [CELL_W-1:0] link_q;

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_load[b]),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= rd_link;
    end

    assign buffer_link[b] = link_q;
  end

  bhs_carrier_buffers u_buffers (
    .clk(clk),
    .scan_en(scan_en),
    .load(buffer_load),
    .rd_data(rd_data),
    .word_buffer(word_buffer),
    .word_piece(word_piece),
    .word_data(word_data)
  );

  // DRAIN, FREES AND EVENTS
  // A dequeue waits for an empty drain register, so a later cut of that frame always finds one.
  // The register's next state is formed for a cycle with no decision and for a cycle with a take,
  // and take and drop, which arrive late, only choose between them.
  logic               idle_valid;
  logic [CELL_W-1:0]  idle_head;
  logic [LEN_W-1:0]   idle_cells;
  logic               idle_wait;
  logic               rest_valid;
  logic [CELL_W-1:0]  rest_head;
  logic [LEN_W-1:0]   rest_cells;
  logic               rest_wait;
  logic               taken_valid;
  logic [CELL_W-1:0]  taken_head;
  logic [LEN_W-1:0]   taken_cells;
  logic               taken_wait;

  always_comb begin
    idle_valid = dr_valid;
    idle_head = dr_head;
    idle_cells = dr_cells;
    idle_wait = cut_wait;
    if (stale_landing) begin
      idle_valid = dr_cells != '0;
      idle_head = rd_link;
      idle_wait = 1'b0;
    end else if (dr_ready) begin
      idle_valid = 1'b0;
    end

    rest_valid = idle_valid;
    rest_head = idle_head;
    rest_cells = idle_cells;
    rest_wait = idle_wait;
    if (frame_cut & stream_waiting) begin
      rest_valid = 1'b1;
      rest_head = rd_cell;
      rest_cells = LEN_W'(frame_left) + LEN_W'(1);
      rest_wait = cut_wait;
    end else if (frame_cut & stream_in_air) begin
      rest_valid = dr_valid;
      rest_head = dr_head;
      rest_cells = LEN_W'(frame_left);
      rest_wait = 1'b1;
    end else if (frame_cut & (frame_left != '0)) begin
      rest_valid = 1'b1;
      rest_head = frame_link;
      rest_cells = LEN_W'(frame_left);
      rest_wait = cut_wait;
    end

    taken_valid = idle_valid;
    taken_head = idle_head;
    taken_cells = idle_cells;
    taken_wait = idle_wait;
    if (sf_pulse & (taken_left != '0)) begin
      taken_valid = 1'b1;
      taken_head = buffer_link[look_buffer];
      taken_cells = LEN_W'(taken_left);
      taken_wait = cut_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_head <= '0;
      dr_cells <= '0;
      cut_wait <= 1'b0;
      free_valid <= 1'b0;
      free_cell <= '0;
      ev_cut <= 1'b0;
      ev_dropped <= 1'b0;
      ev_sent <= 1'b0;
    end else begin
      if (drop) begin
        dr_valid <= 1'b1;
        dr_head <= head_cell;
        dr_cells <= (head_len + LEN_W'(1)) >> 1;
      end else if (take) begin
        dr_valid <= taken_valid;
        dr_head <= taken_head;
        dr_cells <= taken_cells;
        cut_wait <= taken_wait;
      end else begin
        dr_valid <= rest_valid;
        dr_head <= rest_head;
        dr_cells <= rest_cells;
        cut_wait <= rest_wait;
      end

      free_valid <= take | stream_landing | stale_landing;
      free_cell <= take ? look_cell : flight_cell;
      ev_cut <= cut;
      ev_dropped <= drop;
      ev_sent <= take;
    end
  end

  // WORD DESCRIPTOR
  logic               word_valid;
  logic               word_sosf;
  logic               word_sod;
  logic               word_sof;
  logic [1:0]         word_kind;
  logic [BEAM_W-1:0]  word_beam;
  logic [MODCOD_W-1:0] word_modcod;
  logic               word_data_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sosf <= 1'b0;
      word_sod <= 1'b0;
      word_sof <= 1'b0;
      word_kind <= KIND_DATA;
      word_beam <= '0;
      word_modcod <= '0;
      word_data_on <= 1'b0;
    end else begin
      word_valid <= req_s2;
      word_sosf <= req_s2 & sf_first;
      word_sod <= open_slot & sod_here;
      word_sof <= open_slot & (take | decide_slot | dummy_slot);
      word_data_on <= (req_s2 & frame_active) | take;

      if (req_s2 & frame_active) begin
        word_kind <= KIND_DATA;
        word_beam <= frame_beam;
        word_modcod <= frame_modcod;
      end else if (req_s2 & ~slot_start) begin
        // Guard words take the beam as it stands, so a part that the walker places while the slot
        // runs still names the right beam on the slot's later words.
        word_kind <= slot_kind;
        word_beam <= (slot_kind == KIND_GUARD) ? dwell_beam : slot_beam;
        word_modcod <= '0;
      end else if (open_slot) begin
        word_kind <= take ? KIND_DATA : (dummy_slot ? KIND_IDLE : (decide_slot ? KIND_DUMMY : KIND_GUARD));
        word_beam <= dummy_slot ? '0 : dwell_beam;
        word_modcod <= take ? head_modcod : '0;
      end else begin
        word_kind <= KIND_DATA;
        word_beam <= '0;
        word_modcod <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_buffer <= frame_active ? (frame_buffer ^ frame_word[4]) : look_buffer;
    word_piece <= frame_active ? frame_word[3:0] : 4'd0;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_valid <= 1'b0;
      car_data <= '0;
      car_sosf <= 1'b0;
      car_sod <= 1'b0;
      car_sof <= 1'b0;
      car_kind <= '0;
      car_beam <= '0;
      car_modcod <= '0;
    end else begin
      car_valid <= word_valid;
      car_data <= word_data_on ? word_data : '0;
      car_sosf <= word_sosf;
      car_sod <= word_sod;
      car_sof <= word_sof;
      car_kind <= word_kind;
      car_beam <= word_beam;
      car_modcod <= word_modcod;
    end
  end

endmodule
