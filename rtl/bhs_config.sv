// Register file: configuration shadows, commit and swap, cell quota and event counters.
module bhs_config
  import bhs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cmd_valid,
  input  logic                          cmd_read,
  input  logic [15:0]                   cmd_addr,
  input  logic [31:0]                   cmd_data,
  output logic                          cmd_ready,
  output logic                          rsp_valid,
  output logic [15:0]                   rsp_addr,
  output logic [31:0]                   rsp_data,
  input  logic                          rsp_ready,

  input  logic                          sf_pulse,
  output logic                          commit,
  output logic                          swap,
  output logic [NUM_BEAMS*MAP_W-1:0]    shadow_map,
  output logic [NUM_BEAMS*OFFSET_W-1:0] shadow_offset,
  output logic [NUM_BEAMS*LEN_W-1:0]    shadow_longest,
  output logic [SLOT_W-1:0]             sf_slots,         // the new length already in the swap cycle
  output logic [SLOT_W-1:0]             shadow_sf_slots,
  output logic [OCC_W-1:0]              cell_quota,
  output logic                          plan_wr_valid,
  output logic [8:0]                    plan_wr_addr,
  output logic [31:0]                   plan_wr_data,
  input  logic [OCC_W-1:0]              free_count,

  input  logic                          ev_refused_map,
  input  logic                          ev_refused_length,
  input  logic                          ev_refused_cells,
  input  logic                          ev_refused_desc,
  input  logic                          ev_refused_quota,
  input  logic                          ev_early_tlast,
  input  logic                          ev_late_tlast,
  input  logic                          ev_admitted,
  input  logic [NUM_CARRIERS-1:0]       ev_dropped,
  input  logic [NUM_CARRIERS-1:0]       ev_cut,
  input  logic [NUM_CARRIERS-1:0]       ev_sent,
  input  logic                          ev_flushed
);

  localparam logic [OCC_W-1:0] QUOTA_RESET = OCC_W'(NUM_CELLS);
  // A swap must not come before the walk of the armed plan has ended. The walk reads 4 x 128 rows, and
  // every record that it writes back holds its reads for one cycle, at most once per row, so for the
  // largest plan the walk ends 2 x 4 x 128 + 6 cycles after the commit pulse. That pulse follows the
  // commit by one cycle and sf_pulse is registered once after the port, so a port pulse 1032 cycles
  // after the commit would leave two cycles spare, and 1040 leaves ten.
  localparam int AGE_W = 11;
  localparam logic [AGE_W-1:0] AGE_SWAP = AGE_W'(2 * NUM_CARRIERS * PLAN_ENTRIES + 16);  // counter value at the swap, 1040
  localparam int COUNT_W = $clog2(NUM_CARRIERS + 1);

  function automatic logic [COUNT_W-1:0] count_ones(input logic [NUM_CARRIERS-1:0] bits);
    count_ones = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      count_ones = count_ones + COUNT_W'(bits[k]);
    end
  endfunction

  logic              exec_valid;
  logic              exec_read;
  logic [15:0]       exec_addr;
  logic [31:0]       exec_data;
  logic              exec_clk;
  logic              take;
  logic              response_free;
  logic              read_exec;
  logic              write_exec;
  logic              write_shadow;
  logic              write_refused;
  logic              commit_exec;
  logic              in_reset;

  logic [7:0]        page;
  logic [7:0]        index;
  logic              beam_in_range;
  logic              hit_id;
  logic              hit_status;
  logic              hit_commit;
  logic              hit_quota;
  logic              hit_sf_slots;
  logic              hit_counter;
  logic              hit_map;
  logic              hit_offset;
  logic              hit_longest;
  logic              hit_plan;
  logic              hit_shadowed;

  logic              pending;
  logic              plan_active;
  logic [AGE_W-1:0]  age;
  logic [SLOT_W-1:0] sf_slots_shadow;
  logic [SLOT_W-1:0] sf_slots_active;
  logic              sf_shadow_clk;
  logic              sf_active_clk;
  logic              quota_clk;
  logic              plan_clk;
  logic              response_clk;

  logic [MAP_W-1:0]    map_read;
  logic [OFFSET_W-1:0] offset_read;
  logic [LEN_W-1:0]    longest_read;
  logic [31:0]         counter_read;
  logic [31:0]         read_value;

  logic [8:0]          single_event;
  logic [COUNT_W-1:0]  dropped_count;
  logic [COUNT_W-1:0]  cut_count;
  logic [COUNT_W-1:0]  sent_count;
  logic                refused_event;
  logic [COUNT_W-1:0]  increment [NUM_COUNTERS];
  logic [31:0]         counter [NUM_COUNTERS];

  // COMMAND REGISTER
  // A read waits here until the response register is free.
  assign response_free = ~rsp_valid | rsp_ready;
  assign read_exec = exec_valid & exec_read & response_free;
  assign write_exec = exec_valid & ~exec_read;
  assign cmd_ready = ~exec_valid | write_exec | response_free;
  assign take = cmd_valid & cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= take | (exec_valid & ~cmd_ready);
    end
  end

  bhs_clock_gate u_exec_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    if (take) begin
      exec_read <= cmd_read;
      exec_addr <= cmd_addr;
      exec_data <= cmd_data;
    end
  end

  // ADDRESS DECODE
  assign page = exec_addr[15:8];
  assign index = exec_addr[7:0];
  assign beam_in_range = 9'(index) < 9'(NUM_BEAMS);

  assign hit_id = exec_addr == REG_ID;
  assign hit_status = exec_addr == REG_STATUS;
  assign hit_commit = exec_addr == REG_COMMIT;
  assign hit_quota = exec_addr == REG_CELL_QUOTA;
  assign hit_sf_slots = exec_addr == REG_SF_SLOTS;
  assign hit_counter = (exec_addr[15:4] == REG_COUNTER_BASE[15:4]) & (5'(exec_addr[3:0]) < 5'(NUM_COUNTERS));
  assign hit_map = (page == REG_MAP_BASE[15:8]) & beam_in_range;
  assign hit_offset = (page == REG_OFFSET_BASE[15:8]) & beam_in_range;
  assign hit_longest = (page == REG_LONGEST_BASE[15:8]) & beam_in_range;
  assign hit_plan = exec_addr[15:9] == REG_PLAN_BASE[15:9];
  assign hit_shadowed = hit_commit | hit_sf_slots | hit_map | hit_offset | hit_longest | hit_plan;

  // Writes to shadows, plans and COMMIT are refused from the commit until the end of the swap cycle.
  assign write_shadow = write_exec & ~pending;
  assign write_refused = write_exec & pending & hit_shadowed;

  // COMMIT AND SWAP
  assign commit_exec = write_shadow & hit_commit & exec_data[0];
  assign swap = sf_pulse & pending & (age == AGE_SWAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      commit <= 1'b0;
      age <= '0;
      plan_active <= 1'b0;
    end else begin
      pending <= commit_exec | (pending & ~swap);
      commit <= commit_exec;
      age <= commit_exec ? '0 : age + AGE_W'(age != AGE_SWAP);
      plan_active <= plan_active | swap;
    end
  end

  // BEAM SHADOWS
  // The gates of banks with a reset value stay open while rst_n is low, so that a simulator
  // that sees no reset edge at time zero still loads the reset value.
  assign in_reset = ~rst_n;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    logic                load_map;
    logic                load_offset;
    logic                load_longest;
    logic                beam_clk;
    logic [MAP_W-1:0]    map;
    logic [OFFSET_W-1:0] offset;
    logic [LEN_W-1:0]    longest;

    assign load_map = write_shadow & hit_map & (index == 8'(b));
    assign load_offset = write_shadow & hit_offset & (index == 8'(b));
    assign load_longest = write_shadow & hit_longest & (index == 8'(b));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(load_map | load_offset | load_longest | in_reset),
      .test_enable(scan_en),
      .gated_clk(beam_clk)
    );

    always_ff @(posedge beam_clk or negedge rst_n) begin
      if (!rst_n) begin
        map <= '0;
        offset <= '0;
        longest <= '0;
      end else begin
        if (load_map) begin
          map <= exec_data[MAP_W-1:0];
        end
        if (load_offset) begin
          offset <= exec_data[OFFSET_W-1:0];
        end
        if (load_longest) begin
          longest <= exec_data[LEN_W-1:0];
        end
      end
    end

    assign shadow_map[b*MAP_W +: MAP_W] = map;
    assign shadow_offset[b*OFFSET_W +: OFFSET_W] = offset;
    assign shadow_longest[b*LEN_W +: LEN_W] = longest;
  end

  // SUPERFRAME LENGTH
  bhs_clock_gate u_sf_shadow_gate (
    .clk(clk),
    .enable((write_shadow & hit_sf_slots) | in_reset),
    .test_enable(scan_en),
    .gated_clk(sf_shadow_clk)
  );

  always_ff @(posedge sf_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_slots_shadow <= '0;
    end else if (write_shadow & hit_sf_slots) begin
      sf_slots_shadow <= exec_data[SLOT_W-1:0];
    end
  end

  bhs_clock_gate u_sf_active_gate (
    .clk(clk),
    .enable(swap | in_reset),
    .test_enable(scan_en),
    .gated_clk(sf_active_clk)
  );

  always_ff @(posedge sf_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_slots_active <= '0;
    end else if (swap) begin
      sf_slots_active <= sf_slots_shadow;
    end
  end

  // Every carrier registers the length beside it, so the output leads the active copy by the swap
  // cycle, and the carriers' copies change exactly when the active copy does.
  assign sf_slots = swap ? sf_slots_shadow : sf_slots_active;
  assign shadow_sf_slots = sf_slots_shadow;

  // CELL QUOTA
  bhs_clock_gate u_quota_gate (
    .clk(clk),
    .enable((write_exec & hit_quota) | in_reset),
    .test_enable(scan_en),
    .gated_clk(quota_clk)
  );

  always_ff @(posedge quota_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_quota <= QUOTA_RESET;
    end else if (write_exec & hit_quota) begin
      cell_quota <= exec_data[OCC_W-1:0];
    end
  end

  // PLAN WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_wr_valid <= 1'b0;
    end else begin
      plan_wr_valid <= write_shadow & hit_plan;
    end
  end

  bhs_clock_gate u_plan_gate (
    .clk(clk),
    .enable(write_shadow & hit_plan),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (write_shadow & hit_plan) begin
      plan_wr_addr <= exec_addr[8:0];
      plan_wr_data <= exec_data;
    end
  end

  // EVENT REGISTER
  // Events are registered here before the counter adders, because they arrive from across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_event <= '0;
      dropped_count <= '0;
      cut_count <= '0;
      sent_count <= '0;
      refused_event <= 1'b0;
    end else begin
      single_event <= {ev_flushed, ev_admitted, ev_late_tlast, ev_early_tlast, ev_refused_quota,
                       ev_refused_desc, ev_refused_cells, ev_refused_length, ev_refused_map};
      dropped_count <= count_ones(ev_dropped);
      cut_count <= count_ones(ev_cut);
      sent_count <= count_ones(ev_sent);
      refused_event <= write_refused;
    end
  end

  assign increment[CNT_REFUSED_MAP] = COUNT_W'(single_event[0]);
  assign increment[CNT_REFUSED_LENGTH] = COUNT_W'(single_event[1]);
  assign increment[CNT_REFUSED_CELLS] = COUNT_W'(single_event[2]);
  assign increment[CNT_REFUSED_DESC] = COUNT_W'(single_event[3]);
  assign increment[CNT_REFUSED_QUOTA] = COUNT_W'(single_event[4]);
  assign increment[CNT_EARLY_TLAST] = COUNT_W'(single_event[5]);
  assign increment[CNT_LATE_TLAST] = COUNT_W'(single_event[6]);
  assign increment[CNT_DROPPED] = dropped_count;
  assign increment[CNT_FLUSHED] = COUNT_W'(single_event[8]);
  assign increment[CNT_CUT] = cut_count;
  assign increment[CNT_WRITES_REFUSED] = COUNT_W'(refused_event);
  assign increment[CNT_ADMITTED] = COUNT_W'(single_event[7]);
  assign increment[CNT_SENT] = sent_count;

  // COUNTERS
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable((increment[i] != '0) | in_reset),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (increment[i] != '0) begin
        count <= count + 32'(increment[i]);
      end
    end

    assign counter[i] = count;
  end

  // READ MULTIPLEXER
  always_comb begin
    map_read = '0;
    offset_read = '0;
    longest_read = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      map_read = map_read | (shadow_map[b*MAP_W +: MAP_W] & {MAP_W{index == 8'(b)}});
      offset_read = offset_read | (shadow_offset[b*OFFSET_W +: OFFSET_W] & {OFFSET_W{index == 8'(b)}});
      longest_read = longest_read | (shadow_longest[b*LEN_W +: LEN_W] & {LEN_W{index == 8'(b)}});
    end
  end

  always_comb begin
    counter_read = '0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_read = counter_read | (counter[i] & {32{exec_addr[3:0] == 4'(i)}});
    end
  end

  always_comb begin
    read_value = '0;
    read_value = read_value | (ID_VALUE & {32{hit_id}});
    read_value = read_value | ({5'd0, free_count, 14'd0, plan_active, pending} & {32{hit_status}});
    read_value = read_value | (32'(cell_quota) & {32{hit_quota}});
    read_value = read_value | (32'(sf_slots_shadow) & {32{hit_sf_slots}});
    read_value = read_value | (counter_read & {32{hit_counter}});
    read_value = read_value | (32'(map_read) & {32{hit_map}});
    read_value = read_value | (32'(offset_read) & {32{hit_offset}});
    read_value = read_value | (32'(longest_read) & {32{hit_longest}});
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_exec | (rsp_valid & ~rsp_ready);
    end
  end

  bhs_clock_gate u_response_gate (
    .clk(clk),
    .enable(read_exec),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_exec) begin
      rsp_addr <= exec_addr;
      rsp_data <= read_value;
    end
  end

endmodule
