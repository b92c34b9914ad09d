// Plan walker that places each dwell's data part from the plan, the offsets and SF_SLOTS.
module bhs_carrier_walker
  import bhs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // SUPERFRAME AND CONFIGURATION
  input  logic                sf_pulse,
  input  logic                swap,
  input  logic                plan_active,
  input  logic                armed_none,
  input  logic [6:0]          armed_last,
  input  logic [BEAM_W-1:0]   armed_first_beam,
  input  logic [SLOT_W:0]     armed_first_start,
  input  logic [SLOT_W:0]     armed_first_end,
  input  logic [SLOT_W:0]     armed_first_sod,
  input  logic                armed_second,
  input  logic [6:0]          armed_second_index,
  input  logic [SLOT_W-1:0]   armed_second_nominal,
  input  logic [SLOT_W-1:0]   sf_slots,

  // QUEUE STATE SELECT
  output logic [BEAM_W-1:0]   sel_beam,
  input  logic [OFFSET_W-1:0] sel_offset,
  input  logic                probe_safe,    // no fit decision in the next cycle
  output logic                probing,       // sel_beam shows a beam whose offset is being read

  // ROWS THAT THE WALKER READS, FROM THE SECOND PART ON
  input  logic                entry_valid,
  input  logic [PLAN_ENTRY_W-1:0] entry,
  input  logic [6:0]          entry_index,
  output logic                entry_pop,
  output logic                fetch_enable,
  output logic                fetch_restart,
  output logic [6:0]          fetch_first,   // first entry that a restart reads
  output logic [6:0]          fetch_last,    // last entry with a data part

  // TIMELINE
  input  logic [SLOT_W:0]     slot,
  input  logic [SLOT_W:0]     filled_to,     // first slot not yet given out
  input  logic                hand_over,     // serve the next part's beam from now on
  output logic                plan_on,       // this superframe runs a plan
  output logic                part_valid,
  output logic [BEAM_W-1:0]   part_beam,
  output logic [SLOT_W:0]     part_start_next, // DS from the next cycle on
  output logic [SLOT_W:0]     part_end,      // E
  output logic [SLOT_W:0]     part_end_next, // E from the next cycle on
  output logic [SLOT_W:0]     part_sod,
  output logic                handed_over,
  output logic                part_over,     // current part fully given out
  output logic                next_near,     // the next part's shifted start is inside this part and close
  output logic                plan_done,     // no data part follows
  output logic                first_open,    // the first part is not yet placed
  output logic                first_data,    // slot 0 is in a data part
  output logic                first_sod,
  output logic                first_dummy,   // no data part in the superframe
  output logic [DWELL_W-1:0]  first_dwell    // slots of the first part from slot 0
);

  localparam int ROOM_W = SLOT_W + 2;   // signed difference of two slot positions

  // True when a signed slot difference lies below the offset.
  function automatic logic below_offset(input logic [ROOM_W-1:0] room, input logic [OFFSET_W-1:0] offset);
    return $signed(room) < $signed(ROOM_W'(offset));
  endfunction

  typedef enum logic [2:0] {
    W_IDLE,
    W_START,
    W_LOAD,
    W_PROBE,
    W_CAPTURE,
    W_SUM,
    W_EVAL,
    W_END
  } walk_e;

  walk_e               state;
  logic                starting;      // the first part is placed in this cycle
  logic                wrapped;       // the entries after the second part were read again for the next superframe
  logic                part_final;    // no dwell after the current part has data
  logic [SLOT_W:0]     part_start;

  // Armed walk result of the active plan
  logic                known_none;
  logic [6:0]          known_last;
  logic [BEAM_W-1:0]   first_beam;
  logic [SLOT_W:0]     first_start;
  logic [SLOT_W:0]     first_end;
  logic [SLOT_W:0]     first_sod_slot;
  logic                second_valid;
  logic [6:0]          second_index;
  logic [SLOT_W-1:0]   second_nominal;
  logic                known_clk;

  // Candidate dwell
  logic [BEAM_W-1:0]   cand_beam;
  logic [6:0]          cand_index;
  logic                cand_short;        // given by a short record
  logic                cand_inside;       // S lies inside the part before it
  logic [SLOT_W-1:0]   cand_base;         // T, or DE for a short record
  logic [SLOT_W-1:0]   cand_nominal;      // T
  logic [SLOT_W-1:0]   cand_nominal_end;  // T + D
  logic [SLOT_W-1:0]   cand_guard_end;    // T + G
  logic [OFFSET_W-1:0] offset_q;
  logic [ROOM_W-1:0]   limit_room;        // F - (T + D)
  logic [ROOM_W-1:0]   guard_room;        // DE - (T + G)
  logic [ROOM_W-1:0]   start_room;        // DE - T
  logic [SLOT_W:0]     data_end;          // DE of the last placed part

  // Next part, placed while the current one runs
  logic                next_valid;
  logic [BEAM_W-1:0]   next_beam;
  logic [SLOT_W-1:0]   next_shifted;      // S, which T and the offset keep below 2^20
  logic                next_inside;       // S counts as next_shifted - 1, inside the current part
  logic [SLOT_W:0]     next_start;
  logic [SLOT_W:0]     next_end;
  logic [SLOT_W:0]     next_sod;
  logic                next_final;

  // Part queued behind the next one
  logic                queue_valid;
  logic [BEAM_W-1:0]   queue_beam;
  logic [SLOT_W-1:0]   queue_shifted;     // S
  logic                queue_inside;
  logic [SLOT_W:0]     queue_start;
  logic [SLOT_W:0]     queue_end;
  logic [SLOT_W:0]     queue_sod;
  logic                queue_final;

  // Candidate placed with its beam's offset
  logic [SLOT_W:0]     shifted;           // S
  logic [SLOT_W:0]     stop_full;         // S + D
  logic [SLOT_W:0]     guard_end;         // S + G
  logic [SLOT_W:0]     stop;              // E
  logic [SLOT_W:0]     data_start;        // DS
  logic [SLOT_W:0]     sod_slot;
  logic                final_dwell;
  logic                has_data;
  logic                limit_on;
  logic                eval_data;
  logic                place_current;
  logic                place_now;         // the candidate becomes the current part
  logic                place_next;        // the candidate becomes the next part
  logic                place_queue;       // the candidate is queued behind the next part
  logic                promote;           // the queued part becomes the next part
  logic                enter_end;
  logic                probe_ok;
  logic                probe_start;
  logic [BEAM_W-1:0]   probe_beam;
  logic [BEAM_W-1:0]   target_beam;

  logic [BEAM_W-1:0]   entry_beam;
  logic [DWELL_W-1:0]  entry_dwell;
  logic [GUARD_W-1:0]  entry_guard;
  logic [ROW_KIND_W-1:0] entry_kind;
  logic                entry_far;         // far record: the part's T, its own row follows
  logic                entry_short;       // short record: the part's slots from DE

  assign limit_on = sf_slots != '0;

  // ARMED WALK RESULT
  // The plan store's walk of the armed plan gives the first data part with its slots, the second
  // data part's entry, index and T, and the last dwell with a data part. The plan, offsets and
  // SF_SLOTS change only at a swap, so the result holds for every superframe up to the next one, and
  // the commit rule lets no swap come before the walk has ended.
  bhs_clock_gate u_known_gate (
    .clk(clk),
    .enable(swap | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(known_clk)
  );

  always_ff @(posedge known_clk or negedge rst_n) begin
    if (!rst_n) begin
      known_none <= 1'b1;
      known_last <= '0;
      first_beam <= '0;
      first_start <= '0;
      first_end <= '0;
      first_sod_slot <= '0;
      second_valid <= 1'b0;
      second_index <= '0;
      second_nominal <= '0;
    end else if (swap) begin
      known_none <= armed_none;
      known_last <= armed_last;
      first_beam <= armed_first_beam;
      first_start <= armed_first_start;
      first_end <= armed_first_end;
      first_sod_slot <= armed_first_sod;
      second_valid <= armed_second;
      second_index <= armed_second_index;
      second_nominal <= armed_second_nominal;
    end
  end

  // SLOT 0
  // The first part is placed in the cycle after the pulse, which word 0 can reach, so slot 0 is
  // judged from the kept copy in that cycle.
  assign first_data = ~known_none & (first_start == '0);
  assign first_sod = ~known_none & (first_sod_slot == '0);
  assign first_dummy = known_none;
  assign first_dwell = DWELL_W'(first_end);

  // PART PLACEMENT
  // The candidate's slots are worked out in W_SUM and registered, and W_EVAL places the part from
  // these registers. The limits that pick E, DS and the dwell marker are compared with the offset
  // alone, from differences taken in W_CAPTURE, so each choice is ready when its sum is.
  assign shifted = {1'b0, cand_nominal} + (SLOT_W+1)'(offset_q);
  assign stop_full = {1'b0, cand_nominal_end} + (SLOT_W+1)'(offset_q);
  assign guard_end = {1'b0, cand_guard_end} + (SLOT_W+1)'(offset_q);
  assign has_data = stop > data_start;

  assign starting = (state == W_START) & ~sf_pulse;
  assign part_over = part_valid & (filled_to >= part_end);
  assign place_current = ~part_valid | (part_over & ~next_valid & ~queue_valid);

  // A part found while the current, next and queued parts are held waits in the evaluation registers.
  // When the current part ends, the next part takes over at once. The queued part moves up a cycle
  // later, so the next part's registers change only when next_valid rises, and the waiting part is
  // queued in that same cycle. A late part can end as soon as it takes over, and the queued part then
  // takes over directly.
  assign eval_data = (state == W_EVAL) & has_data & ~sf_pulse;
  assign promote = ~sf_pulse & ~next_valid & queue_valid & ~part_over;
  assign place_now = eval_data & place_current;
  assign place_next = eval_data & ~place_current & ~next_valid & ~queue_valid;
  assign place_queue = eval_data & ~place_current & ((next_valid & ~queue_valid & ~part_over) | promote);

  // The carrier registers its slot compares from these. The bounds are formed for a cycle in which
  // the current part goes on and for one in which it ends, and part_over, which arrives late from its
  // compare, only chooses between them.
  logic [SLOT_W:0] start_on;
  logic [SLOT_W:0] end_on;
  logic [SLOT_W:0] start_over;
  logic [SLOT_W:0] end_over;

  always_comb begin
    if (starting) begin
      start_on = first_start;
      end_on = first_end;
    end else if (eval_data & ~part_valid) begin
      start_on = data_start;
      end_on = stop;
    end else begin
      start_on = part_start;
      end_on = part_end;
    end

    if (eval_data & ~next_valid & ~queue_valid) begin
      start_over = data_start;
      end_over = stop;
    end else if (next_valid) begin
      start_over = next_start;
      end_over = next_end;
    end else begin
      start_over = queue_start;
      end_over = queue_end;
    end
  end

  assign part_start_next = (~sf_pulse & part_over) ? start_over : start_on;
  assign part_end_next = (~sf_pulse & part_over) ? end_over : end_on;
  assign next_near = next_valid & (next_inside | ({1'b0, next_shifted} < part_end))
                   & ((slot + (SLOT_W+1)'(2) + (SLOT_W+1)'(next_inside)) >= {1'b0, next_shifted});

  assign entry_beam = entry[PLAN_DWELL_LSB-1:PLAN_BEAM_LSB];
  assign entry_dwell = entry[PLAN_GUARD_LSB-1:PLAN_DWELL_LSB];
  assign entry_guard = entry[PLAN_GUARD_LSB+GUARD_W-1:PLAN_GUARD_LSB];
  assign entry_pop = (state == W_LOAD) & entry_valid & ~sf_pulse;

  // RECORDS
  // A far record only sets T for the row after it. A short record is placed like a dwell at T = DE with
  // no offset, which gives sod = DE, DS = DE + G and E = DE + D; where its S lies inside the part before
  // it, S counts as DE - 1 for the hand-over.
  assign entry_kind = entry[PLAN_ENTRY_W-1:PLAN_FIELDS_W];
  assign entry_far = entry_kind == ROW_FAR;
  assign entry_short = (entry_kind == ROW_SHORT) | (entry_kind == ROW_INSIDE);
  assign cand_base = entry_short ? data_end[SLOT_W-1:0] : cand_nominal_end;

  assign enter_end = ~sf_pulse & ((starting & known_none) | (part_over & ~next_valid & ~queue_valid & part_final));

  // OFFSET PROBE
  // While a part runs, sel_beam leaves its beam for one cycle to read a candidate's offset, and
  // only in a cycle that cannot hold a fit decision. The probe starts with the entry's pop where
  // that cycle allows it.
  assign probe_ok = (probe_safe | ~part_valid) & ~sf_pulse;
  assign probe_start = ((state == W_PROBE) | (entry_pop & (entry_kind == ROW_PLAIN))) & probe_ok;
  assign probe_beam = (state == W_PROBE) ? cand_beam : entry_beam;
  assign probing = (state == W_CAPTURE) & part_valid & ~cand_short;

  // Beam that the select serves from the next cycle on.
  always_comb begin
    if (part_over & next_valid) begin
      target_beam = next_beam;
    end else if (part_over & queue_valid) begin
      target_beam = queue_beam;
    end else if (part_valid & ~part_over) begin
      target_beam = (handed_over | hand_over) ? next_beam : part_beam;
    end else if (starting | (state == W_END) | enter_end | (part_over & part_final)) begin
      target_beam = first_beam;
    end else begin
      target_beam = cand_beam;
    end
  end

  // The entries from the second part on are read again for the next superframe once the plan is
  // done; a pulse without a swap keeps them.
  assign fetch_enable = plan_on & second_valid;
  assign fetch_restart = (sf_pulse & (swap | ~wrapped)) | enter_end;
  assign fetch_first = swap ? armed_second_index : second_index;
  assign fetch_last = known_last;

  // WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= W_IDLE;
      plan_on <= 1'b0;
      first_open <= 1'b0;
      wrapped <= 1'b0;
      sel_beam <= '0;
      part_valid <= 1'b0;
      part_final <= 1'b0;
      handed_over <= 1'b0;
      next_valid <= 1'b0;
      queue_valid <= 1'b0;
      cand_beam <= '0;
    end else if (sf_pulse) begin
      state <= (plan_active | swap) ? W_START : W_IDLE;
      plan_on <= plan_active | swap;
      first_open <= plan_active | swap;
      wrapped <= 1'b0;
      sel_beam <= swap ? armed_first_beam : first_beam;
      part_valid <= 1'b0;
      handed_over <= 1'b0;
      next_valid <= 1'b0;
      queue_valid <= 1'b0;
    end else begin
      sel_beam <= probe_start ? probe_beam : target_beam;

      // Current part ends: the next one takes over at once, or the queued one where no next part is held.
      if (part_over) begin
        part_valid <= next_valid | queue_valid;
        part_final <= next_valid ? next_final : queue_final;
        handed_over <= 1'b0;
        next_valid <= 1'b0;
        if (~next_valid) begin
          queue_valid <= 1'b0;
        end
        if (~next_valid & ~queue_valid & part_final) begin
          state <= W_END;
        end
      end else if (hand_over) begin
        handed_over <= 1'b1;
      end

      if (promote) begin
        next_valid <= 1'b1;
        queue_valid <= place_queue;
      end

      case (state)
        W_START: begin
          first_open <= 1'b0;
          part_valid <= ~known_none;
          part_final <= ~second_valid;
          if (known_none) begin
            state <= W_END;
          end else begin
            state <= second_valid ? W_LOAD : W_IDLE;
          end
        end

        W_LOAD: begin
          if (entry_pop & ~entry_far) begin
            cand_beam <= entry_beam;
            state <= (probe_ok | entry_short) ? W_CAPTURE : W_PROBE;
          end
        end

        W_PROBE: begin
          if (probe_start) begin
            state <= W_CAPTURE;
          end
        end

        W_CAPTURE: begin
          state <= W_SUM;
        end

        W_SUM: begin
          state <= W_EVAL;
        end

        W_EVAL: begin
          if (place_now) begin
            part_valid <= 1'b1;
            part_final <= final_dwell;
          end else if (place_next) begin
            next_valid <= 1'b1;
          end else if (place_queue & ~promote) begin
            queue_valid <= 1'b1;
          end
          if (place_now | place_next | place_queue) begin
            state <= final_dwell ? W_IDLE : W_LOAD;
          end else if (~has_data) begin
            state <= W_LOAD;
          end
        end

        default: ;
      endcase

      // Before the next superframe the lookahead serves the first part's beam.
      if (enter_end) begin
        wrapped <= 1'b1;
      end
    end
  end

  // DWELL REGISTERS
  // Each group is clocked only in the cycles in which the walk loads it. The candidate and the end of
  // the data part restart from the second part's place in the plan, and the other groups hold through
  // the pulse.
  logic candidate_load;
  logic capture_load;
  logic sum_load;
  logic end_load;
  logic part_load;
  logic next_load;
  logic queue_load;
  logic candidate_clk;
  logic capture_clk;
  logic sum_clk;
  logic end_clk;
  logic part_clk;
  logic next_clk;
  logic queue_clk;

  assign candidate_load = starting | entry_pop;
  assign capture_load = ~sf_pulse & (state == W_CAPTURE);
  assign sum_load = ~sf_pulse & (state == W_SUM);
  assign end_load = starting | place_now | place_next | place_queue;
  assign part_load = starting | place_now | (~sf_pulse & part_over);
  assign next_load = place_next | promote;
  assign queue_load = place_queue;

  bhs_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(candidate_load),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  // The walk resumes at the second part. The rows that the walker passes over add nothing to T, or
  // lead up to a record, so each row brings its own index. A short record stands in the row before
  // its part. A far record loads T alone, and the row after it loads the rest again.
  always_ff @(posedge candidate_clk) begin
    if (starting) begin
      cand_nominal <= second_nominal;
      cand_nominal_end <= second_nominal;
      cand_guard_end <= second_nominal;
    end else begin
      cand_index <= entry_index + 7'(entry_short);
      cand_short <= entry_short;
      cand_inside <= entry_kind == ROW_INSIDE;
      cand_nominal <= cand_base;
      cand_nominal_end <= entry_far ? entry[SLOT_W-1:0] : cand_base + SLOT_W'(entry_dwell);
      cand_guard_end <= cand_base + SLOT_W'(entry_guard);
    end
  end

  bhs_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // A short record has no offset.
  always_ff @(posedge capture_clk) begin
    offset_q <= sel_offset & {OFFSET_W{~cand_short}};
    limit_room <= ROOM_W'(sf_slots) - ROOM_W'(cand_nominal_end);
    guard_room <= ROOM_W'(data_end) - ROOM_W'(cand_guard_end);
    start_room <= ROOM_W'(data_end) - ROOM_W'(cand_nominal);
  end

  // The walk ends at the last dwell with a data part, which the armed walk gives.
  bhs_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_load),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    stop <= (limit_on & below_offset(limit_room, offset_q)) ? {1'b0, sf_slots} : stop_full;
    data_start <= below_offset(guard_room, offset_q) ? guard_end : data_end;
    sod_slot <= below_offset(start_room, offset_q) ? shifted : data_end;
    final_dwell <= cand_index == known_last;
  end

  bhs_clock_gate u_end_gate (
    .clk(clk),
    .enable(end_load),
    .test_enable(scan_en),
    .gated_clk(end_clk)
  );

  always_ff @(posedge end_clk) begin
    data_end <= starting ? first_end : stop;
  end

  // A part placed at once takes precedence over the hand-over of the held one in the same cycle.
  bhs_clock_gate u_part_gate (
    .clk(clk),
    .enable(part_load),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    if (starting) begin
      part_beam <= first_beam;
      part_sod <= first_sod_slot;
    end else if (place_now) begin
      part_beam <= cand_beam;
      part_sod <= sod_slot;
    end else if (next_valid) begin
      part_beam <= next_beam;
      part_sod <= next_sod;
    end else begin
      part_beam <= queue_beam;
      part_sod <= queue_sod;
    end
  end

  // The candidate registers hold until the next pop, so S is taken from them when the part moves up.
  bhs_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (place_next) begin
      next_beam <= cand_beam;
      next_shifted <= shifted[SLOT_W-1:0];
      next_inside <= cand_inside;
      next_start <= data_start;
      next_end <= stop;
      next_sod <= sod_slot;
      next_final <= final_dwell;
    end else begin
      next_beam <= queue_beam;
      next_shifted <= queue_shifted;
      next_inside <= queue_inside;
      next_start <= queue_start;
      next_end <= queue_end;
      next_sod <= queue_sod;
      next_final <= queue_final;
    end
  end

  bhs_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_load),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_beam <= cand_beam;
    queue_shifted <= shifted[SLOT_W-1:0];
    queue_inside <= cand_inside;
    queue_start <= data_start;
    queue_end <= stop;
    queue_sod <= sod_slot;
    queue_final <= final_dwell;
  end

  always_ff @(posedge clk) begin
    part_start <= part_start_next;
    part_end <= part_end_next;
  end

  assign plan_done = state == W_END;

endmodule
