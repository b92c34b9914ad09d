// Active and shadow hopping plans, their swap, carrier reads and the walk of the armed plan.
module bhs_plan_store
  import bhs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       plan_wr_valid,
  input  logic [8:0]                 plan_wr_addr,
  input  logic [31:0]                plan_wr_data,
  input  logic                       commit,
  input  logic                       swap,
  input  logic [NUM_BEAMS*OFFSET_W-1:0] shadow_offset,
  input  logic [SLOT_W-1:0]          shadow_sf_slots,

  input  logic [NUM_CARRIERS-1:0]    rd_req,
  input  logic [NUM_CARRIERS*7-1:0]  rd_after,       // entry of the carrier's last read, or its restart point
  input  logic [NUM_CARRIERS*7-1:0]  rd_last,        // last entry that the carrier reads
  output logic [NUM_CARRIERS-1:0]    rd_ack,
  output logic [6:0]                 rd_row,         // entry of the acknowledged read
  output logic [NUM_CARRIERS-1:0]    rd_valid,
  output logic [PLAN_ENTRY_W-1:0]    rd_data,        // fields and kind of the answered row
  output logic [6:0]                 rd_index,       // entry of the answered read

  output logic                       plan_active,
  output logic [NUM_CARRIERS-1:0]    armed_none,     // no dwell of the armed plan has a data part
  output logic [NUM_CARRIERS*7-1:0]  armed_last,     // last dwell of the armed plan with a data part

  // FIRST TWO DATA PARTS OF THE ARMED PLAN
  output logic [NUM_CARRIERS*BEAM_W-1:0]     first_beam,
  output logic [NUM_CARRIERS*(SLOT_W+1)-1:0] first_start,   // DS
  output logic [NUM_CARRIERS*(SLOT_W+1)-1:0] first_end,     // E
  output logic [NUM_CARRIERS*(SLOT_W+1)-1:0] first_sod,
  output logic [NUM_CARRIERS-1:0]            second_valid,
  output logic [NUM_CARRIERS*32-1:0]         second_entry,
  output logic [NUM_CARRIERS*7-1:0]          second_index,
  output logic [NUM_CARRIERS*SLOT_W-1:0]     second_nominal // T
);

  localparam int CARRIER_W = $clog2(NUM_CARRIERS);
  localparam int ENTRY_W = $clog2(PLAN_ENTRIES);
  localparam int ROW_W = CARRIER_W + ENTRY_W;
  localparam int READ_DELAY = 3;

  logic                    active_macro;      // macro that holds the active plan
  logic [CARRIER_W-1:0]    phase;
  logic                    carrier_issue;
  logic [8:0]              carrier_row;
  logic                    walk_busy;
  logic [ROW_W-1:0]        walk_step;         // entry in the upper bits, carrier in the lower ones
  logic [NUM_CARRIERS-1:0] walk_done;
  logic                    shadow_en;
  logic                    shadow_we;
  logic [8:0]              shadow_row;
  logic [31:0]             shadow_din;
  logic [31:0]             macro_data [2];

  logic [NUM_CARRIERS-1:0] read_valid [READ_DELAY];
  logic                    read_macro [READ_DELAY];
  logic [ENTRY_W-1:0]      read_entry [READ_DELAY];
  logic [31:0]             read_row;
  logic [ENTRY_W-1:0]      read_last;          // last entry of the answered carrier
  logic                    read_record;
  logic [ROW_KIND_W-1:0]   read_kind;
  logic                    fetch_valid [READ_DELAY];
  logic [ROW_W-1:0]        fetch_step [READ_DELAY];

  // Walk entry as read
  logic [31:0]             walk_entry;
  logic [CARRIER_W-1:0]    walk_carrier;
  logic [ENTRY_W-1:0]      walk_index;
  logic [BEAM_W-1:0]       walk_beam;
  logic [OFFSET_W-1:0]     walk_offset;

  // Walk entry with its offset
  logic                    step_valid;
  logic [CARRIER_W-1:0]    step_carrier;
  logic [ENTRY_W-1:0]      step_index;
  logic [OFFSET_W-1:0]     step_offset;
  logic [DWELL_W-1:0]      step_dwell;
  logic [GUARD_W-1:0]      step_guard;
  logic [BEAM_W-1:0]       step_beam;
  logic                    step_last;
  logic                    step_final;
  logic [SLOT_W-1:0]       step_nominal;      // T
  logic [SLOT_W-1:0]       step_nominal_end;  // T + D
  logic [SLOT_W:0]         step_shifted;      // S
  logic [SLOT_W:0]         step_guard_end;    // S + G
  logic [SLOT_W:0]         step_stop_full;    // S + D
  logic                    limit_on;

  // Walk entry with its slots
  logic                    place_valid;
  logic [CARRIER_W-1:0]    place_carrier;
  logic [ENTRY_W-1:0]      place_index;
  logic [SLOT_W:0]         place_end;         // E
  logic                    place_open;        // E lies past S + G
  logic                    place_final;
  logic [SLOT_W:0]         place_data_end;    // DE of the carrier's earlier entries
  logic [BEAM_W-1:0]       place_beam;
  logic [DWELL_W-1:0]      place_dwell;
  logic [GUARD_W-1:0]      place_guard;
  logic [SLOT_W-1:0]       place_nominal;     // T
  logic [SLOT_W:0]         place_shifted;     // S
  logic [SLOT_W:0]         place_guard_end;   // S + G
  logic                    place_has_data;
  logic [NUM_CARRIERS-1:0] place_here;
  logic                    place_second;      // the carrier has two data parts before this one
  logic                    place_run;         // a dwell with D above 0 and no data part lies since its last part
  logic                    place_chain;       // its last part is given by a short record

  // Record of the placed part
  logic [SLOT_W+1:0]       lead_room;         // S - DE
  logic [SLOT_W+1:0]       guard_room;        // S + G - DE
  logic                    record_far;        // S lies past DE
  logic [GUARD_W-1:0]      record_guard;      // DS - DE
  logic [DWELL_W-1:0]      record_length;     // E - DE
  logic                    record_part;
  logic                    record_write;
  logic [8:0]              record_row;
  logic [31:0]             record_data;

  // Running sums of every carrier
  logic [NUM_CARRIERS*SLOT_W-1:0]     walk_nominal;
  logic [NUM_CARRIERS*(SLOT_W+1)-1:0] walk_data_end;
  logic [NUM_CARRIERS-1:0]            walk_second;
  logic [NUM_CARRIERS-1:0]            walk_run;
  logic [NUM_CARRIERS-1:0]            walk_chain;

  // Skip flags of the active plan
  logic [PLAN_ENTRIES-1:0] active_skip [NUM_CARRIERS];

  // Next-entry search
  logic [CARRIER_W-1:0]    search_carrier;
  logic [PLAN_ENTRIES-1:0] search_skip;
  logic [ENTRY_W-1:0]      search_after;
  logic [ENTRY_W-1:0]      search_last;
  logic [PLAN_ENTRIES-1:0] search_rows;
  logic [ENTRY_W-1:0]      search_first;
  logic                    search_hit;
  logic [ENTRY_W-1:0]      search_row;

  // Index of the lowest set bit, found by halving the vector.
  function automatic logic [ENTRY_W-1:0] lowest_row(input logic [PLAN_ENTRIES-1:0] rows);
    logic [PLAN_ENTRIES-1:0] part;
    logic [ENTRY_W-1:0]      index;
    part = rows;
    for (int level = ENTRY_W - 1; level >= 0; level--) begin
      index[level] = ~|(part & ((PLAN_ENTRIES'(1) << (1 << level)) - PLAN_ENTRIES'(1)));
      if (index[level]) begin
        part = part >> (1 << level);
      end
    end
    return index;
  endfunction

  // CARRIER READ SCHEDULE
  // Carrier k owns the active macro in cycles where phase equals k.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // NEXT ENTRY SEARCH
  // In the cycle before its read slot, carrier k's next entry is searched for among its entries after
  // rd_after that are not flagged to skip, up to rd_last, and the result is registered.
  assign search_carrier = phase + 1'b1;

  always_comb begin
    search_skip = '0;
    search_after = '0;
    search_last = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      search_skip = search_skip | (active_skip[k] & {PLAN_ENTRIES{search_carrier == CARRIER_W'(k)}});
      search_after = search_after | (rd_after[k*ENTRY_W +: ENTRY_W] & {ENTRY_W{search_carrier == CARRIER_W'(k)}});
      search_last = search_last | (rd_last[k*ENTRY_W +: ENTRY_W] & {ENTRY_W{search_carrier == CARRIER_W'(k)}});
    end
  end

  assign search_rows = ~search_skip & ({PLAN_ENTRIES{1'b1}} << (8'(search_after) + 8'd1));
  assign search_first = lowest_row(search_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_hit <= 1'b0;
      search_row <= '0;
    end else begin
      search_hit <= (|search_rows) & (search_first <= search_last);
      search_row <= search_first;
    end
  end

  // CARRIER READS
  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_ack
    assign rd_ack[k] = rd_req[k] & search_hit & (phase == CARRIER_W'(k));
  end

  assign carrier_issue = |rd_ack;
  assign carrier_row = {phase, search_row};
  assign rd_row = search_row;

  // ARMED PLAN WALK
  // From the commit on, the shadow macro is read one row a cycle, entry e of carrier k in step
  // 4e + k, through every row. A carrier's entries are 4 steps apart, which gives its running sums
  // a whole cycle in every stage. A record written back takes the macro for a cycle and holds the
  // step, so a carrier's entries only move further apart. The commit rule lets no swap come before
  // the walk has ended, so the macro never changes role under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_step <= '0;
    end else if (commit) begin
      walk_busy <= 1'b1;
      walk_step <= '0;
    end else if (walk_busy & ~record_write) begin
      walk_busy <= walk_step != '1;
      walk_step <= walk_step + 1'b1;
    end
  end

  // SHADOW ACCESS
  // Plan writes meet neither the walk nor its records, because they are refused from the commit until the swap.
  assign shadow_en = plan_wr_valid | walk_busy | record_write;
  assign shadow_we = plan_wr_valid | record_write;
  assign shadow_row = record_write ? record_row :
                      plan_wr_valid ? plan_wr_addr : {walk_step[CARRIER_W-1:0], walk_step[ROW_W-1:CARRIER_W]};
  assign shadow_din = record_write ? record_data : plan_wr_data;

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic active;

    assign active = active_macro == 1'(m);

    bhs_sram_512x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .req_en(active ? carrier_issue : shadow_en),
      .req_we(~active & shadow_we),
      .req_addr(active ? carrier_row : shadow_row),
      .req_din(shadow_din),
      .rd_data(macro_data[m])
    );
  end

  // SWAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_macro <= 1'b0;
      plan_active <= 1'b0;
    end else begin
      active_macro <= active_macro ^ swap;
      plan_active <= plan_active | swap;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        read_valid[i] <= '0;
        fetch_valid[i] <= 1'b0;
      end
    end else begin
      read_valid[0] <= rd_ack;
      fetch_valid[0] <= walk_busy & ~record_write;
      for (int i = 1; i < READ_DELAY; i++) begin
        read_valid[i] <= read_valid[i-1];
        fetch_valid[i] <= fetch_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro[0] <= active_macro;
    read_entry[0] <= search_row;
    fetch_step[0] <= walk_step;
    for (int i = 1; i < READ_DELAY; i++) begin
      read_macro[i] <= read_macro[i-1];
      read_entry[i] <= read_entry[i-1];
      fetch_step[i] <= fetch_step[i-1];
    end
  end

  // ROW KIND
  // Bit 31 of a row read marks a record, except on the carrier's last part's own row, where it is the plan's
  // last flag.
  assign rd_valid = read_valid[READ_DELAY-1];
  assign read_row = macro_data[read_macro[READ_DELAY-1]];

  always_comb begin
    read_last = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      read_last = read_last | (rd_last[k*ENTRY_W +: ENTRY_W] & {ENTRY_W{read_valid[READ_DELAY-1][k]}});
    end
  end

  assign read_record = read_row[PLAN_RECORD_BIT] & (read_entry[READ_DELAY-1] != read_last);
  assign read_kind = ~read_record ? ROW_PLAIN :
                     read_row[PLAN_FAR_BIT] ? ROW_FAR :
                     read_row[PLAN_INSIDE_BIT] ? ROW_INSIDE : ROW_SHORT;
  assign rd_data = {read_kind, read_row[PLAN_FIELDS_W-1:0]};
  assign rd_index = read_entry[READ_DELAY-1];

  // WALK ENTRY
  assign walk_entry = macro_data[~active_macro];
  assign walk_carrier = fetch_step[READ_DELAY-1][CARRIER_W-1:0];
  assign walk_index = fetch_step[READ_DELAY-1][ROW_W-1:CARRIER_W];

  // WALK OFFSET
  assign walk_beam = walk_entry[PLAN_DWELL_LSB-1:PLAN_BEAM_LSB];

  always_comb begin
    walk_offset = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      walk_offset = walk_offset | (shadow_offset[b*OFFSET_W +: OFFSET_W] & {OFFSET_W{walk_beam == BEAM_W'(b)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= fetch_valid[READ_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    step_carrier <= walk_carrier;
    step_index <= walk_index;
    step_offset <= walk_offset;
    step_dwell <= walk_entry[PLAN_GUARD_LSB-1:PLAN_DWELL_LSB];
    step_guard <= walk_entry[PLAN_GUARD_LSB+GUARD_W-1:PLAN_GUARD_LSB];
    step_beam <= walk_beam;
    step_last <= walk_entry[PLAN_LAST_BIT];
  end

  assign step_final = step_last | (step_index == ENTRY_W'(PLAN_ENTRIES - 1));

  // WALK SLOTS
  // E and DS are the walker's: E = S + D cut at SF_SLOTS, DS = max(S + G, DE), and the walk ends
  // where T + D reaches SF_SLOTS.
  always_comb begin
    step_nominal = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      step_nominal = step_nominal | (walk_nominal[k*SLOT_W +: SLOT_W] & {SLOT_W{step_carrier == CARRIER_W'(k)}});
    end
  end

  assign limit_on = shadow_sf_slots != '0;
  assign step_nominal_end = step_nominal + SLOT_W'(step_dwell);
  assign step_shifted = {1'b0, step_nominal} + (SLOT_W+1)'(step_offset);
  assign step_guard_end = step_shifted + (SLOT_W+1)'(step_guard);
  assign step_stop_full = step_shifted + (SLOT_W+1)'(step_dwell);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_carrier <= step_carrier;
    place_index <= step_index;
    place_end <= (limit_on & (step_stop_full > {1'b0, shadow_sf_slots})) ? {1'b0, shadow_sf_slots} : step_stop_full;
    place_open <= (DWELL_W'(step_guard) < step_dwell) & (~limit_on | (step_guard_end < {1'b0, shadow_sf_slots}));
    place_final <= step_final | (limit_on & (step_nominal_end >= shadow_sf_slots));
    place_beam <= step_beam;
    place_dwell <= step_dwell;
    place_guard <= step_guard;
    place_nominal <= step_nominal;
    place_shifted <= step_shifted;
    place_guard_end <= step_guard_end;
  end

  // WALK RESULT
  always_comb begin
    place_data_end = '0;
    place_second = 1'b0;
    place_run = 1'b0;
    place_chain = 1'b0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      place_data_end = place_data_end | (walk_data_end[k*(SLOT_W+1) +: SLOT_W+1] & {(SLOT_W+1){place_carrier == CARRIER_W'(k)}});
      place_second = place_second | (walk_second[k] & (place_carrier == CARRIER_W'(k)));
      place_run = place_run | (walk_run[k] & (place_carrier == CARRIER_W'(k)));
      place_chain = place_chain | (walk_chain[k] & (place_carrier == CARRIER_W'(k)));
    end
  end

  assign place_has_data = place_open & (place_end > place_data_end);

  // RECORDS
  // A part from the third on is given by a record in the row before it when a dwell with D above 0 lies
  // between it and the carrier's last part, or when that last part was given by a short record, since the
  // carrier's walker then has no T to go on. That row holds no data part or is the short record's own part,
  // so it is free. A part whose S lies past DE gets a far record, which costs its walker a second read but
  // leaves it at least one slot more than the part before.
  assign record_part = place_has_data & place_second & (place_run | place_chain);
  assign record_write = (|place_here) & record_part;

  assign lead_room = {1'b0, place_shifted} - {1'b0, place_data_end};
  assign guard_room = {1'b0, place_guard_end} - {1'b0, place_data_end};
  assign record_far = ~lead_room[SLOT_W+1] & (lead_room != '0);
  assign record_guard = guard_room[SLOT_W+1] ? '0 : guard_room[GUARD_W-1:0];
  assign record_length = place_end[DWELL_W-1:0] - place_data_end[DWELL_W-1:0];

  assign record_row = {place_carrier, place_index - ENTRY_W'(1)};
  assign record_data = record_far ? {2'b11, (32-SLOT_W-2)'(0), place_nominal}
                                  : {2'b10, lead_room[SLOT_W+1], 1'b0, record_guard, record_length, place_beam};

  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_walk
    logic              step_here;
    logic              nominal_load;
    logic              result_load;
    logic              nominal_clk;
    logic              result_clk;
    logic [SLOT_W-1:0] nominal;       // T of the carrier's next entry
    logic [SLOT_W:0]   data_end;      // DE of the carrier's entries walked so far
    logic              none;
    logic              second;        // a second data part was found
    logic [6:0]        last;
    logic              first_load;
    logic              second_load;
    logic              first_clk;
    logic              second_clk;
    logic [BEAM_W-1:0] first_beam_q;
    logic [SLOT_W:0]   first_start_q;
    logic [SLOT_W:0]   first_end_q;
    logic [SLOT_W:0]   first_sod_q;
    logic [PLAN_FIELDS_W-1:0] second_entry_q;
    logic [6:0]        second_index_q;
    logic [SLOT_W-1:0] second_nominal_q;
    logic              shift_here;
    logic              shift_clk;
    logic              copy_clk;
    logic              row_read;      // the carrier's walker reads this row
    logic              row_record;    // the row before this one takes its record
    logic              run;
    logic              chain;
    logic [PLAN_ENTRIES-1:0] armed_skip;
    logic [PLAN_ENTRIES-1:0] active_skip_q;

    assign step_here = step_valid & (step_carrier == CARRIER_W'(k));
    assign place_here[k] = place_valid & (place_carrier == CARRIER_W'(k)) & ~walk_done[k];
    assign nominal_load = commit | (step_here & ~walk_done[k]);
    assign result_load = commit | (place_here[k] & place_has_data);

    bhs_clock_gate u_nominal_gate (
      .clk(clk),
      .enable(nominal_load),
      .test_enable(scan_en),
      .gated_clk(nominal_clk)
    );

    always_ff @(posedge nominal_clk) begin
      if (commit) begin
        nominal <= '0;
      end else if (step_here) begin
        nominal <= step_nominal_end;
      end
    end

    bhs_clock_gate u_result_gate (
      .clk(clk),
      .enable(result_load),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (commit) begin
        data_end <= '0;
        none <= 1'b1;
        second <= 1'b0;
        last <= '0;
      end else if (place_here[k] & place_has_data) begin
        data_end <= place_end;
        none <= 1'b0;
        second <= ~none;
        last <= place_index;
      end
    end

    // FIRST TWO DATA PARTS
    // The first part is kept with its slots, since DE is 0 before it. The second is kept as its entry
    // and T, so the walker places it from the entry with DE set to the first part's E.
    assign first_load = place_here[k] & place_has_data & none;
    assign second_load = place_here[k] & place_has_data & ~none & ~second;

    // Both parts have a reset value, because the walker copies them at every swap, also from a plan
    // with fewer data parts. The prefetch queue then restarts from the second part's index, and the
    // select shows the first part's beam.
    bhs_clock_gate u_first_gate (
      .clk(clk),
      .enable(first_load | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_beam_q <= '0;
        first_start_q <= '0;
        first_end_q <= '0;
        first_sod_q <= '0;
      end else begin
        first_beam_q <= place_beam;
        first_start_q <= place_guard_end;
        first_end_q <= place_end;
        first_sod_q <= place_shifted;
      end
    end

    bhs_clock_gate u_second_gate (
      .clk(clk),
      .enable(second_load | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_entry_q <= '0;
        second_index_q <= '0;
        second_nominal_q <= '0;
      end else begin
        second_entry_q <= {place_guard, place_dwell, place_beam};
        second_index_q <= place_index;
        second_nominal_q <= place_nominal;
      end
    end

    // SKIP FLAGS
    // Every walked row shifts in whether the carrier's reads pass over it. They read the data parts
    // from the third on that keep their row, the far records' parts, and the records, whose flags are
    // cleared as the next row shifts in. After the whole walk, entry e sits in bit e.
    assign shift_here = place_valid & (place_carrier == CARRIER_W'(k));
    assign row_read = place_here[k] & place_has_data & place_second & (~record_part | record_far);
    assign row_record = place_here[k] & record_part;

    bhs_clock_gate u_shift_gate (
      .clk(clk),
      .enable(shift_here | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(shift_clk)
    );

    // run and chain start again at every data part, so they need no clearing at the commit, and
    // they are not used after the walk's end.
    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        armed_skip <= '0;
        run <= 1'b0;
        chain <= 1'b0;
      end else begin
        armed_skip <= {~row_read, armed_skip[PLAN_ENTRIES-1] & ~row_record, armed_skip[PLAN_ENTRIES-2:1]};
        run <= ~place_has_data & (run | (place_dwell != '0));
        chain <= place_has_data ? (record_part & ~record_far) : chain;
      end
    end

    bhs_clock_gate u_copy_gate (
      .clk(clk),
      .enable(swap | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_skip_q <= '0;
      end else begin
        active_skip_q <= armed_skip;
      end
    end

    assign active_skip[k] = active_skip_q;

    assign walk_nominal[k*SLOT_W +: SLOT_W] = nominal;
    assign walk_data_end[k*(SLOT_W+1) +: SLOT_W+1] = data_end;
    assign walk_second[k] = second;
    assign walk_run[k] = run;
    assign walk_chain[k] = chain;
    assign armed_none[k] = none;
    assign armed_last[k*7 +: 7] = last;
    assign first_beam[k*BEAM_W +: BEAM_W] = first_beam_q;
    assign first_start[k*(SLOT_W+1) +: SLOT_W+1] = first_start_q;
    assign first_end[k*(SLOT_W+1) +: SLOT_W+1] = first_end_q;
    assign first_sod[k*(SLOT_W+1) +: SLOT_W+1] = first_sod_q;
    assign second_valid[k] = second;
    assign second_entry[k*32 +: 32] = 32'(second_entry_q);
    assign second_index[k*7 +: 7] = second_index_q;
    assign second_nominal[k*SLOT_W +: SLOT_W] = second_nominal_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_done <= '0;
    end else if (commit) begin
      walk_done <= '0;
    end else if (place_final) begin
      walk_done <= walk_done | place_here;
    end
  end

endmodule
