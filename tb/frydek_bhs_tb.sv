module frydek_bhs_tb;
  import bhs_pkg::*;
  import bhs_ref_model::*;

  // CLOCKS AND RESETS
  real period_ns = 7.843;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // PORTS
  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic [63:0] in_tdata = '0;
  logic        in_tlast = 1'b0;
  logic [23:0] in_tuser = '0;
  logic [3:0]  car_req = '0;
  logic [3:0]  car_valid;
  logic [31:0] car_data[4];
  logic [3:0]  car_sosf;
  logic [3:0]  car_sod;
  logic [3:0]  car_sof;
  logic [1:0]  car_kind[4];
  logic [6:0]  car_beam[4];
  logic [6:0]  car_modcod[4];
  logic        sf_pulse = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [15:0] scan_out;

  frydek_bhs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .car0_req(car_req[0]),
    .car0_valid(car_valid[0]),
    .car0_data(car_data[0]),
    .car0_sosf(car_sosf[0]),
    .car0_sod(car_sod[0]),
    .car0_sof(car_sof[0]),
    .car0_kind(car_kind[0]),
    .car0_beam(car_beam[0]),
    .car0_modcod(car_modcod[0]),
    .car1_req(car_req[1]),
    .car1_valid(car_valid[1]),
    .car1_data(car_data[1]),
    .car1_sosf(car_sosf[1]),
    .car1_sod(car_sod[1]),
    .car1_sof(car_sof[1]),
    .car1_kind(car_kind[1]),
    .car1_beam(car_beam[1]),
    .car1_modcod(car_modcod[1]),
    .car2_req(car_req[2]),
    .car2_valid(car_valid[2]),
    .car2_data(car_data[2]),
    .car2_sosf(car_sosf[2]),
    .car2_sod(car_sod[2]),
    .car2_sof(car_sof[2]),
    .car2_kind(car_kind[2]),
    .car2_beam(car_beam[2]),
    .car2_modcod(car_modcod[2]),
    .car3_req(car_req[3]),
    .car3_valid(car_valid[3]),
    .car3_data(car_data[3]),
    .car3_sosf(car_sosf[3]),
    .car3_sod(car_sod[3]),
    .car3_sof(car_sof[3]),
    .car3_kind(car_kind[3]),
    .car3_beam(car_beam[3]),
    .car3_modcod(car_modcod[3]),
    .sf_pulse(sf_pulse),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // RUN STATE
  bhs_model model;
  bhs_random rng;
  bhs_random ring_rng;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_limit = 40000;
  bit finishing = 1'b0;

  // The ring clock starts at an odd phase so that its edges drift across the core clock.
  initial begin
    #(1.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.7);
    forever #(12.5) ring_clk = ~ring_clk;
  end

  // FAILURE
  function automatic void finish_fail(string text);
    if (finishing) return;
    finishing = 1'b1;
    $display("[%0t] cycle %0d: %s", $time, cycle, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endfunction

  // INGRESS SOURCE
  typedef struct {
    int beam;
    int modcod;
    int slots;
    int words;
    longint not_before;
  } frame_spec_t;

  frame_spec_t source_queue[$];
  frame_spec_t source_frame;
  bit source_busy = 1'b0;
  bit source_presenting = 1'b0;
  int source_index = 0;
  int source_seq = 0;
  int source_frame_seq = 0;
  int source_gap_percent = 0;
  longint ingress_offered = 0;
  longint ingress_taken = 0;
  bit ingress_measure = 1'b0;
  bit tready_must_hold = 1'b0;

  function automatic void queue_frame(int beam, int modcod, int slots, int words = -1, longint not_before = 0);
    frame_spec_t spec;
    spec.beam = beam;
    spec.modcod = modcod;
    spec.slots = slots;
    spec.words = (words < 0) ? 4 * slots : words;
    spec.not_before = not_before;
    source_queue.push_back(spec);
  endfunction

  function automatic void present_word();
    logic [23:0] user;
    int low = 2 * source_index;
    in_tvalid = 1'b1;
    in_tdata = {payload_word(source_frame.beam, source_frame_seq, low + 1),
                payload_word(source_frame.beam, source_frame_seq, low)};
    in_tlast = (source_index == source_frame.words - 1);
    user[6:0] = source_frame.beam[6:0];
    user[13:7] = source_frame.modcod[6:0];
    user[23:14] = source_frame.slots[9:0];
    // TUSER is only read on the first word, so the others carry noise.
    in_tuser = (source_index == 0) ? user : 24'(rng.next());
    source_presenting = 1'b1;
  endfunction

  // Drop the frame in progress, as an upstream would at a reset.
  function automatic void source_abort();
    source_busy = 1'b0;
    source_presenting = 1'b0;
    in_tvalid = 1'b0;
  endfunction

  // CARRIER REQUESTS AND PULSES
  int request_percent[4] = '{100, 100, 100, 100};
  longint pulse_next = -1;
  longint pulse_period = 0;

  always @(negedge clk) begin
    sf_pulse = (cycle + 1 == pulse_next);
    for (int k = 0; k < 4; k++) begin
      car_req[k] = (request_percent[k] >= 100) ? 1'b1 : (request_percent[k] <= 0) ? 1'b0 : rng.chance(request_percent[k]);
    end
    if (!source_presenting && rst_n) begin
      if (!source_busy && source_queue.size() != 0 && source_queue[0].not_before <= cycle + 1) begin
        source_frame = source_queue.pop_front();
        source_busy = 1'b1;
        source_index = 0;
        source_frame_seq = source_seq;
        source_seq = (source_seq + 1) % 8192;
      end
      if (source_busy && !(source_gap_percent > 0 && rng.chance(source_gap_percent))) begin
        present_word();
      end else begin
        in_tvalid = 1'b0;
      end
    end
  end

  // CORE CYCLE
  bit core_reset_seen = 1'b1;
  longint tready_due = -1;
  bit tready_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;

    // RESET EDGES
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      model.core_reset_assert(cycle);
      ring_core_reset();
    end else if (rst_n && core_reset_seen) begin
      core_reset_seen = 1'b0;
      model.core_reset_release(cycle);
      tready_due = cycle + 1 + 8;
      tready_seen = 1'b0;
    end
    model.tick(cycle);

    // PULSE
    if (sf_pulse) begin
      model.pulse(cycle);
      if (pulse_period > 0) pulse_next = cycle + pulse_period;
    end

    // CARRIERS
    for (int k = 0; k < 4; k++) begin
      if (car_req[k]) model.carriers[k].request(cycle, model.core_answers(cycle));
    end
    // Outputs are judged from the third edge, once the reset has acted from any start state.
    for (int k = 0; k < 4; k++) begin
      if (cycle >= 3) begin
        model.carriers[k].answer(cycle, car_valid[k], car_data[k], car_sosf[k], car_sod[k], car_sof[k],
                                 car_kind[k], car_beam[k], car_modcod[k]);
      end
    end

    // INGRESS
    if (in_tready !== 1'b0 && in_tready !== 1'b1 && rst_n) model.fail("in_tready is unknown");
    if (cycle < 3) begin
    end else if (core_reset_seen || cycle <= model.core_leave_edge) begin
      if (in_tready !== 1'b0) model.fail("in_tready high while the core is in reset");
    end else if (tready_due > 0 && !tready_seen) begin
      if (in_tready === 1'b1) tready_seen = 1'b1;
      else if (cycle >= tready_due && in_tvalid) model.fail("in_tready not back within 8 cycles of the reset");
    end
    if (ingress_measure && in_tvalid) begin
      ingress_offered++;
      if (in_tready === 1'b1) ingress_taken++;
    end
    if (tready_must_hold && in_tvalid && in_tready !== 1'b1) model.fail("in_tready dropped under a continuous stream");
    if (in_tvalid && in_tready === 1'b1) begin
      model.ingress_word(cycle, in_tdata, in_tlast, in_tuser);
      source_presenting = 1'b0;
      source_index++;
      if (source_index == source_frame.words) source_busy = 1'b0;
    end

    if (cycle > watchdog_limit) model.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
    if (model.failed) finish_fail(model.first_failure);
  end

  // RING MASTER
  // pulse_on_sample, when set, places the pulse pulse_after cycles after the core cycle in which the ring samples
  // that command; a pulse 1 cycle after it is driven at once, since the next falling edge of clk may come too late.
  bhs_ring_command pulse_on_sample = null;
  int pulse_after = 0;
  bhs_ring_command ring_queue[$];
  bhs_ring_command ring_reads[$];
  int ring_foreign_percent = 30;
  longint ring_edge = 0;
  bit ring_reset_seen = 1'b1;
  longint ring_reset_edge = 0;
  longint ring_leave_edge = NEVER;
  longint ring_passed = 0;

  // Words sampled by the node, oldest first; the output answers the oldest.
  localparam int RING_DELAY = 1;
  int ring_drive_kind = 0;
  bhs_ring_command ring_drive_command;
  int ring_kinds[$];
  logic [63:0] ring_datas[$];
  bhs_ring_command ring_commands[$];
  int ring_last_kind = 0;
  logic [63:0] ring_last_data;
  bhs_ring_command ring_last_command;

  always @(negedge ring_clk) begin
    ring_drive_command = null;
    // Reads are held back while six responses are due, so the response side never fills.
    if (ring_queue.size() != 0 && ring_rst_n && !(ring_queue[0].read && ring_reads.size() >= 5)) begin
      ring_drive_command = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = ring_drive_command.word();
      ring_drive_kind = 2;
    end else if (ring_rng.chance(ring_foreign_percent)) begin
      logic [63:0] word;
      int node;
      word = {ring_rng.next(), ring_rng.next()};
      node = ring_rng.range(0, 15);
      word[63:60] = node[3:0];
      if (node == 2) word[RING_RESPONSE_BIT] = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = word;
      ring_drive_kind = 1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {ring_rng.next(), ring_rng.next()};
      ring_drive_kind = 0;
    end
  end

  function automatic void ring_core_reset();
    foreach (ring_reads[i]) ring_reads[i].optional = 1'b1;
  endfunction

  function automatic void ring_response(logic [63:0] word);
    int addr = int'(word[47:32]);
    if (word[63:60] != RING_NODE || !word[RING_READ_BIT] || !word[RING_RESPONSE_BIT] || word[RING_REFUSED_BIT] ||
        word[56:48] != 0) begin
      model.fail($sformatf("ring word %h in a free slot is not a response of this node", word));
      return;
    end
    while (ring_reads.size() != 0 && ring_reads[0].optional && ring_reads[0].addr != addr) begin
      ring_reads[0].state = 5;
      void'(ring_reads.pop_front());
    end
    if (ring_reads.size() == 0) begin
      model.fail($sformatf("ring response %h without a read", word));
      return;
    end
    if (ring_reads[0].addr != addr) begin
      model.fail($sformatf("ring response for %h while the read of %h is due", addr, ring_reads[0].addr));
      return;
    end
    ring_reads[0].answer = word[31:0];
    ring_reads[0].state = 4;
    if (!ring_reads[0].optional) model.check_read(addr, word[31:0], ring_reads[0].t_sample, model.now);
    void'(ring_reads.pop_front());
  endfunction

  always @(posedge ring_clk) begin
    bit in_reset_window;
    ring_edge++;

    // RESET EDGES
    if (!ring_rst_n && !ring_reset_seen) begin
      ring_reset_seen = 1'b1;
      ring_reset_edge = ring_edge;
      ring_leave_edge = NEVER;
      model.ring_reset(model.now);
      foreach (ring_reads[i]) ring_reads[i].optional = 1'b1;
    end else if (ring_rst_n && ring_reset_seen) begin
      ring_reset_seen = 1'b0;
      ring_leave_edge = ring_edge + 1;
    end

    // OUTPUT AGAINST THE WORD SAMPLED RING_DELAY EDGES BEFORE
    ring_last_kind = 0;
    ring_last_command = null;
    if (ring_kinds.size() >= RING_DELAY) begin
      ring_last_kind = ring_kinds.pop_front();
      ring_last_data = ring_datas.pop_front();
      ring_last_command = ring_commands.pop_front();
    end
    in_reset_window = (ring_edge >= ring_reset_edge && ring_edge <= ring_leave_edge + RING_DELAY);
    if (ring_edge < 3) begin
    end else if (in_reset_window) begin
      if (ring_out_valid !== 1'b0) model.fail("ring_out_valid high while the ring node is in reset");
      if (ring_last_kind == 2) begin
        ring_last_command.state = 5;
        if (ring_last_command.read) begin
          ring_last_command.optional = 1'b1;
          ring_reads.push_back(ring_last_command);
        end else begin
          model.ring_write(ring_last_command.addr, ring_last_command.data, ring_last_command.t_sample, 1'b1);
        end
      end
    end else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      model.fail("ring_out_valid is unknown");
    end else if (ring_last_kind == 1) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== ring_last_data) begin
        model.fail($sformatf("passing ring word %h came out as %b %h", ring_last_data, ring_out_valid, ring_out_data));
      end
      ring_passed++;
    end else if (ring_last_kind == 2) begin
      logic [63:0] refused_word;
      refused_word = ring_last_data;
      refused_word[RING_REFUSED_BIT] = 1'b1;
      if (ring_out_valid === 1'b1 && ring_out_data === refused_word) begin
        ring_last_command.state = 3;
        if (!ring_last_command.may_refuse) begin
          model.fail($sformatf("ring command %h refused", ring_last_data));
        end
      end else begin
        ring_last_command.state = 2;
        if (ring_last_command.must_refuse) model.fail($sformatf("ring command %h accepted during a core reset", ring_last_data));
        if (ring_last_command.read) begin
          if (ring_last_command.may_refuse) ring_last_command.optional = 1'b1;
          ring_reads.push_back(ring_last_command);
        end else begin
          model.ring_write(ring_last_command.addr, ring_last_command.data, ring_last_command.t_sample, 1'b0);
        end
        if (ring_out_valid === 1'b1) ring_response(ring_out_data);
      end
    end else if (ring_out_valid === 1'b1) begin
      ring_response(ring_out_data);
    end

    // READ TIMEOUT
    if (ring_reads.size() != 0 && !ring_reads[0].optional && ring_edge - ring_reads[0].ring_edge > 200) begin
      model.fail($sformatf("no response to the read of %h", ring_reads[0].addr));
    end

    // WORD SAMPLED AT THIS EDGE
    ring_kinds.push_back(ring_rst_n ? ring_drive_kind : 0);
    ring_datas.push_back(ring_in_data);
    ring_commands.push_back(ring_drive_command);
    if (!ring_rst_n) begin
      if (ring_drive_kind == 2) ring_drive_command.state = 5;
    end else if (ring_drive_kind == 2) begin
      ring_drive_command.state = 1;
      ring_drive_command.t_sample = model.now;
      ring_drive_command.ring_edge = ring_edge;
      ring_drive_command.may_refuse = model.ring_may_refuse(model.now) ||
                                      (ring_edge >= ring_reset_edge && ring_edge <= ring_leave_edge + 8 + RING_DELAY);
      ring_drive_command.must_refuse = model.ring_must_refuse(model.now);
      if (ring_drive_command == pulse_on_sample) begin
        pulse_next = model.now + pulse_after;
        if (pulse_after == 1) sf_pulse = 1'b1;
        pulse_on_sample = null;
      end
    end
    ring_drive_kind = 0;
    if (model.failed) finish_fail(model.first_failure);
  end

  // RING TASKS
  function automatic bhs_ring_command ring_post(bit read, int addr, logic [31:0] data = 32'h0);
    bhs_ring_command command = new(read, addr, data);
    ring_queue.push_back(command);
    return command;
  endfunction

  task automatic ring_wait(bhs_ring_command command, int done_state);
    while (command.state < done_state) @(posedge ring_clk);
  endtask

  // A command refused where the rules allow it is sent again.
  task automatic write_reg(int addr, logic [31:0] data);
    for (int tries = 0; tries < 40; tries++) begin
      bhs_ring_command command;
      command = ring_post(1'b0, addr, data);
      ring_wait(command, 2);
      if (command.state == 2) return;
    end
    model.fail($sformatf("ring write of %h refused on every try", addr));
  endtask

  // A read whose response a reset may have taken is given up after a while and sent again.
  task automatic read_reg(int addr, output logic [31:0] data);
    for (int tries = 0; tries < 40; tries++) begin
      bhs_ring_command command;
      command = ring_post(1'b1, addr);
      ring_wait(command, 2);
      for (int wait_count = 0; command.state == 2 && (!command.optional || wait_count < 250); wait_count++) begin
        @(posedge ring_clk);
      end
      if (command.state == 4) begin
        data = command.answer;
        return;
      end
    end
    model.fail($sformatf("ring read of %h refused on every try", addr));
  endtask

  task automatic read_check(int addr);
    logic [31:0] value;
    read_reg(addr, value);
  endtask

  // Reads every counter and STATUS; the model checks each answer.
  task automatic read_counters(output logic [31:0] values[NUM_COUNTERS]);
    bhs_ring_command commands[NUM_COUNTERS];
    bhs_ring_command status = ring_post(1'b1, REG_STATUS);
    for (int i = 0; i < NUM_COUNTERS; i++) commands[i] = ring_post(1'b1, REG_COUNTER_BASE + i);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ring_wait(commands[i], 3);
      if (commands[i].state == 3) model.fail("counter read refused");
      ring_wait(commands[i], 4);
      values[i] = commands[i].answer;
    end
    ring_wait(status, 4);
  endtask

  // Reads a run of addresses with several reads in flight; the model checks every answer.
  task automatic read_block(int base, int count);
    bhs_ring_command commands[$];
    for (int i = 0; i < count; i++) commands.push_back(ring_post(1'b1, base + i));
    foreach (commands[i]) begin
      ring_wait(commands[i], 3);
      if (commands[i].state == 3) model.fail($sformatf("read of %h refused", commands[i].addr));
      ring_wait(commands[i], 4);
    end
  endtask

  // Map, offset and longest frame of every beam and of the first two addresses past the last beam.
  task automatic read_beam_shadows();
    read_block(REG_MAP_BASE, NUM_BEAMS + 2);
    read_block(REG_OFFSET_BASE, NUM_BEAMS + 2);
    read_block(REG_LONGEST_BASE, NUM_BEAMS + 2);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // CONFIGURATION HELPERS
  typedef struct {
    int beam;
    int dwell;
    int guard;
    int unused;      // bits 30:28 of the entry
  } dwell_t;

  dwell_t plans[4][$];

  function automatic void add_dwell(int carrier, int beam, int dwell, int guard);
    dwell_t entry;
    entry.beam = beam;
    entry.dwell = dwell;
    entry.guard = guard;
    entry.unused = 0;
    plans[carrier].push_back(entry);
  endfunction

  function automatic logic [31:0] plan_word(dwell_t entry, bit last);
    logic [31:0] word = '0;
    word[PLAN_DWELL_LSB-1:PLAN_BEAM_LSB] = entry.beam[6:0];
    word[PLAN_GUARD_LSB-1:PLAN_DWELL_LSB] = entry.dwell[12:0];
    word[GUARD_MSB:PLAN_GUARD_LSB] = entry.guard[7:0];
    word[PLAN_LAST_BIT-1:GUARD_MSB+1] = entry.unused[2:0];
    word[PLAN_LAST_BIT] = last;
    return word;
  endfunction

  // Writes the plans of every carrier; a carrier without dwells gets one of an unused beam.
  task automatic write_plans();
    for (int k = 0; k < 4; k++) begin
      if (plans[k].size() == 0) add_dwell(k, 127, 4, 1);
      for (int e = 0; e < plans[k].size(); e++) begin
        write_reg(REG_PLAN_BASE + PLAN_ENTRIES * k + e, plan_word(plans[k][e], e == plans[k].size() - 1));
      end
    end
  endtask

  function automatic void clear_plans();
    for (int k = 0; k < 4; k++) plans[k].delete();
  endfunction

  task automatic set_beam(int beam, int carrier, bit mapped, int offset, int longest);
    write_reg(REG_MAP_BASE + beam, {29'h0, mapped, carrier[1:0]});
    write_reg(REG_OFFSET_BASE + beam, offset);
    write_reg(REG_LONGEST_BASE + beam, longest);
  endtask

  // A pulse that would leave the swap in doubt is moved past the crossing bound. Periodic pulses go on until the
  // swap, which takes SWAP_MARGIN cycles at least, so every pulse up to it is looked at before it is driven.
  task automatic commit_and_swap();
    int swaps_before = model.swaps;
    longint sure;
    bhs_ring_command command;
    do begin
      command = ring_post(1'b0, REG_COMMIT, 1);
      ring_wait(command, 2);
    end while (command.state != 2);
    sure = command.t_sample + CROSSING_BOUND + SWAP_MARGIN + 2;
    while (model.swaps == swaps_before) begin
      if (pulse_next < cycle ||
          (pulse_next > cycle + 1 && pulse_next < sure && pulse_next >= command.t_sample + SWAP_MARGIN - 2)) begin
        pulse_next = max2(sure + 6, cycle + 2);
      end
      @(posedge clk);
    end
  endtask

  task automatic start_pulses(int first, int period);
    pulse_next = cycle + first;
    pulse_period = period;
  endtask

  task automatic wait_pulses(int count);
    int target = model.sf_count + count;
    while (model.sf_count < target) @(posedge clk);
  endtask

  // Waits until the model counts every flushed, cut or dropped cell as free again.
  task automatic wait_drained();
    while (cycle < model.drain_until + 16) @(posedge clk);
  endtask

  task automatic wait_source_idle();
    while (source_queue.size() != 0 || source_busy) @(posedge clk);
  endtask

  task automatic reset_core(int length);
    @(negedge clk);
    rst_n = 1'b0;
    source_abort();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Both resets fall at time 0, so that the asynchronous resets see an edge in a four-state simulator.
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(6);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles(16);
  endtask

  // END OF A RUN
  task automatic finish_run();
    int waited = 0;
    cycles(16);
    while (ring_reads.size() != 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    cycles(8);
    if (model.failed) finish_fail(model.first_failure);
    $display("run %s: %0d cycles, %0d passing ring words; frames since the last reset: %s", test_name, cycle, ring_passed,
             model.summary());
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic expect_delivered();
    int left = model.undelivered();
    if (left != 0) model.fail($sformatf("%0d admitted frames were never sent", left));
  endtask

  // TRAFFIC FEEDER
  bit feed_enable = 1'b0;
  int feed_beams[$];
  int feed_min_slots = 1;
  int feed_max_slots = 8;
  int feed_odd_percent = 0;
  int feed_next = 0;
  int feed_longest[int];        // per-beam upper length, where set

  always @(posedge clk) begin
    if (feed_enable && source_queue.size() < 2 && feed_beams.size() != 0) begin
      int beam;
      int slots;
      int words;
      beam = feed_beams[feed_next];
      if (feed_longest.exists(beam) && !rng.chance(10)) slots = rng.range(1, feed_longest[beam]);
      else slots = rng.range(feed_min_slots, feed_max_slots);
      words = 4 * slots;
      feed_next = (feed_next + 1) % feed_beams.size();
      if (feed_odd_percent > 0 && rng.chance(feed_odd_percent)) begin
        words = rng.chance(50) ? rng.range(1, 4 * slots) : 4 * slots + rng.range(1, 6);
      end
      queue_frame(beam, rng.range(0, 127), slots, words);
    end
  end

  task automatic stop_feed();
    feed_enable = 1'b0;
    wait_source_idle();
  endtask

  // BACKGROUND READS
  bit reader_enable = 1'b0;
  int reader_interval = 150;

  always @(posedge clk) begin
    if (reader_enable && cycle % reader_interval == 0 && ring_queue.size() == 0 && ring_reads.size() < 3) begin
      int pick;
      int addr;
      pick = rng.range(0, 9);
      case (pick)
        0: addr = REG_ID;
        1, 2: addr = REG_STATUS;
        3, 4: addr = REG_COUNTER_BASE + rng.range(0, 15);
        5: addr = REG_MAP_BASE + rng.range(0, NUM_BEAMS);
        6: addr = REG_OFFSET_BASE + rng.range(0, NUM_BEAMS);
        7: addr = REG_LONGEST_BASE + rng.range(0, NUM_BEAMS);
        8: addr = rng.chance(50) ? REG_SF_SLOTS : REG_CELL_QUOTA;
        default: addr = rng.chance(50) ? 16'h0005 : REG_PLAN_BASE + rng.range(0, 511);
      endcase
      void'(ring_post(1'b1, addr));
    end
  end

  // WORKLOAD
  // Sixteen beams, four dwells on every carrier, frames of 2 to 60 slots at one word a cycle.
  task automatic run_workload();
    int period = 4 * 96 * 8 + 16;
    logic [31:0] counters[NUM_COUNTERS];
    longint drops;
    real ingress_rate;
    real carrier_rate = 1.0;
    longint load_end;
    watchdog_limit = 24000;
    clear_plans();
    for (int b = 0; b < 16; b++) set_beam(b, b / 4, 1'b1, (b % 4 == 0) ? 1 : 0, 60);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) add_dwell(k, 4 * k + i, 96, 2);
    end
    write_plans();
    start_pulses(60, period);
    commit_and_swap();

    // LOAD
    for (int b = 0; b < 16; b++) feed_beams.push_back(b);
    feed_min_slots = 2;
    feed_max_slots = 60;
    feed_enable = 1'b1;
    cycles(2);
    ingress_measure = 1'b1;
    tready_must_hold = 1'b1;
    load_end = cycle + 3 * period;
    while (cycle < load_end) @(posedge clk);
    stop_feed();
    ingress_measure = 1'b0;
    tready_must_hold = 1'b0;

    // DRAIN
    wait_pulses(2);
    cycles(100);
    read_counters(counters);
    expect_delivered();

    // FIGURES
    drops = model.undelivered();
    for (int i = CNT_REFUSED_MAP; i <= CNT_REFUSED_QUOTA; i++) drops += counters[i];
    drops += counters[CNT_DROPPED] + counters[CNT_FLUSHED] + counters[CNT_CUT];
    ingress_rate = (ingress_offered == 0) ? 0.0 : real'(ingress_taken) / real'(ingress_offered);
    for (int k = 0; k < 4; k++) begin
      real rate;
      rate = real'(model.carriers[k].answers) / real'(model.carriers[k].requests - model.carriers[k].pipe.size());
      if (rate < carrier_rate) carrier_rate = rate;
    end
    $display("ingress: %0d words taken in %0d offered cycles; %0d frames sent", ingress_taken, ingress_offered, counters[CNT_SENT]);
    $display("FIGURE ingress_words_per_cycle %0.4f", ingress_rate);
    $display("FIGURE carrier_words_per_cycle %0.4f", carrier_rate);
    $display("FIGURE workload_drops %0d", drops);
    if (ingress_rate < 1.0 || carrier_rate < 1.0 || drops != 0) model.fail("workload below its targets");
  endtask

  // SHARED SMALL CONFIGURATION
  // Eight beams, two dwells on every carrier, a superframe of 96 slots.
  task automatic small_config(int offset_beam0);
    clear_plans();
    for (int b = 0; b < 8; b++) set_beam(b, b / 2, 1'b1, (b == 0) ? offset_beam0 : 0, 22);
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, 2 * k, 48, 2);
      add_dwell(k, 2 * k + 1, 48, 2);
    end
    write_plans();
    write_reg(REG_SF_SLOTS, 0);
  endtask

  function automatic void small_feed();
    feed_beams.delete();
    for (int b = 0; b < 8; b++) feed_beams.push_back(b);
    feed_min_slots = 1;
    feed_max_slots = 22;
    feed_next = 0;
    source_gap_percent = 10;
    feed_enable = 1'b1;
  endfunction

  // CORE RESET ALONE
  task automatic run_reset_core();
    int period = 96 * 8 + 8;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 14000;
    ring_foreign_percent = 40;
    small_config(0);
    start_pulses(40, period);
    commit_and_swap();
    small_feed();
    reader_enable = 1'b1;
    cycles(period + period / 2);

    // RESET IN MID-TRAFFIC
    reader_enable = 1'b0;
    void'(ring_post(1'b1, REG_STATUS));
    void'(ring_post(1'b1, REG_COUNTER_BASE + CNT_ADMITTED));
    @(negedge clk);
    rst_n = 1'b0;
    source_abort();
    cycles(20);
    void'(ring_post(1'b0, REG_MAP_BASE + 3, 32'h4));
    void'(ring_post(1'b1, REG_ID));
    void'(ring_post(1'b0, REG_COMMIT, 32'h1));
    cycles(20);

    // ACCESS ON EVERY PORT FROM THE FIRST CYCLE
    // The source and the carriers keep requesting through the release.
    for (int i = 0; i < 12; i++) void'(ring_post(1'b1, REG_ID));
    @(negedge clk);
    rst_n = 1'b1;
    cycles(60);

    // RESET VALUES
    read_check(REG_STATUS);
    read_beam_shadows();
    read_check(REG_SF_SLOTS);
    read_check(REG_CELL_QUOTA);
    read_counters(counters);
    if (counters[CNT_REFUSED_MAP] == 0) model.fail("no frame refused after the core reset");

    // BACK TO WORK
    small_config(0);
    commit_and_swap();
    reader_enable = 1'b1;
    cycles(period);
    stop_feed();
    reader_enable = 1'b0;
    wait_pulses(2);
    expect_delivered();
    read_counters(counters);
  endtask

  // RING RESET ALONE
  task automatic run_reset_ring();
    int period = 96 * 8 + 8;
    logic [31:0] counters[NUM_COUNTERS];
    bhs_ring_command burst[$];
    int out_of_range[3] = '{NUM_BEAMS, 127, 255};
    watchdog_limit = 16000;
    ring_foreign_percent = 40;
    small_config(0);
    start_pulses(40, period);
    commit_and_swap();
    small_feed();
    cycles(period / 2);

    // SHADOWS WRITTEN WITHOUT A COMMIT
    // Beams 8 and up carry no traffic, so every value is allowed; each field sees both levels of every bit.
    for (int b = 8; b < NUM_BEAMS; b++) begin
      write_reg(REG_MAP_BASE + b, (b % 2 == 0) ? b % 8 : 7 - b % 8);
      write_reg(REG_OFFSET_BASE + b, (b % 2 == 0) ? 37 * b % 1024 : 1023 - 37 * b % 1024);
      write_reg(REG_LONGEST_BASE + b, (b % 2 == 0) ? 1023 - 53 * b % 1024 : 53 * b % 1024);
    end
    write_reg(REG_OFFSET_BASE + 0, 9);
    foreach (out_of_range[i]) begin
      write_reg(REG_MAP_BASE + out_of_range[i], 7);
      write_reg(REG_OFFSET_BASE + out_of_range[i], 1023);
      write_reg(REG_LONGEST_BASE + out_of_range[i], 1023);
    end
    read_beam_shadows();
    foreach (out_of_range[i]) read_check(REG_MAP_BASE + out_of_range[i]);

    // RESET WITH COMMANDS IN FLIGHT
    for (int i = 0; i < 8; i++) begin
      burst.push_back(ring_post(1'b0, REG_OFFSET_BASE + 24 + i, 100 + i));
      if (i % 2 == 1) burst.push_back(ring_post(1'b1, REG_COUNTER_BASE + i));
    end
    while (burst[4].state == 0) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // COMMANDS FROM THE FIRST CYCLE AFTER
    for (int i = 0; i < 12; i++) void'(ring_post(1'b1, REG_ID));
    repeat (14) @(posedge ring_clk);
    read_check(REG_STATUS);
    read_beam_shadows();

    // NO FALSE SWAP, CARRIERS UNTOUCHED
    wait_pulses(1);
    read_check(REG_STATUS);
    cycles(200);

    // THE SHADOWS STILL COMMIT
    write_plans();
    commit_and_swap();
    cycles(period);
    stop_feed();
    wait_pulses(2);
    expect_delivered();
    read_counters(counters);
  endtask

  // SHORT FRAMES
  task automatic run_short_frames();
    int period = 96 * 8 + 8;
    longint load_end;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 16000;

    // BACK-TO-BACK ONE-SLOT FRAMES
    clear_plans();
    for (int b = 0; b < 16; b++) set_beam(b, b / 4, 1'b1, 0, 8);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) add_dwell(k, 4 * k + i, 24, 2);
    end
    write_plans();
    start_pulses(40, period);
    commit_and_swap();
    for (int b = 0; b < 16; b++) feed_beams.push_back(b);
    feed_min_slots = 1;
    feed_max_slots = 1;
    feed_enable = 1'b1;
    cycles(2);
    ingress_measure = 1'b1;
    tready_must_hold = 1'b1;
    load_end = cycle + 2400;
    while (cycle < load_end) @(posedge clk);
    stop_feed();
    ingress_measure = 1'b0;
    tready_must_hold = 1'b0;
    $display("one-slot frames: %0d words taken in %0d offered cycles", ingress_taken, ingress_offered);
    if (ingress_taken != ingress_offered) model.fail("ingress below one word a cycle with one-slot frames");
    wait_pulses(2);
    expect_delivered();

    // DUMMIES BETWEEN FRAMES OF 1 TO 6 SLOTS
    // Beam L-1 carries six frames of L slots; its dwell follows a long idle dwell so all are queued.
    clear_plans();
    for (int b = 0; b < 6; b++) set_beam(b, 0, 1'b1, 0, 6);
    for (int b = 6; b < 16; b++) set_beam(b, 0, 1'b0, 0, 0);
    add_dwell(0, 15, 100, 2);
    for (int b = 0; b < 6; b++) add_dwell(0, b, 6 * (b + 1) + 12, 2);
    write_plans();
    pulse_period = 310 * 8;
    commit_and_swap();
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 6; i++) queue_frame(b, b + 1, b + 1);
    end
    model.carriers[0].measuring = 1'b1;
    wait_pulses(1);
    model.carriers[0].measuring = 1'b0;
    for (int slots = 1; slots <= 6; slots++) begin
      int gaps;
      int dummies;
      gaps = model.carriers[0].gaps_counted.exists(slots) ? model.carriers[0].gaps_counted[slots] : 0;
      dummies = model.carriers[0].dummies_between.exists(slots) ? model.carriers[0].dummies_between[slots] : 0;
      $display("frames of %0d slots: %0d dummies over %0d gaps", slots, dummies, gaps);
      if (gaps != 5) model.fail($sformatf("frames of %0d slots did not follow each other in one dwell", slots));
      if (slots >= 4 && dummies != 0) model.fail($sformatf("dummies between frames of %0d slots", slots));
    end
    expect_delivered();
    read_counters(counters);
  endtask

  // ENQUEUE AGAINST DEQUEUE
  // Every beam has one 12-slot dwell on its own carrier. Its frame A waits alone and leaves at the
  // data start, while its frame B lands from 24 cycles before to 16 cycles after that decision.
  task automatic run_enq_deq();
    int dwell = 12;
    int guard = 2;
    int tail = 40;
    int period = 190 * 8;            // carrier 1 ends its plan at slot 187
    int data_start[NUM_BEAMS];
    longint pulse;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 76000;

    // Carrier k serves beams k, k + 4 and so on after a lead of 3k slots, so that the decisions of
    // the carriers fall 24 cycles apart. The tail dwell leaves time for the next superframe's A frames.
    clear_plans();
    for (int k = 1; k < 4; k++) add_dwell(k, 127, 3 * k, 0);
    for (int b = 0; b < NUM_BEAMS; b++) begin
      set_beam(b, b % 4, 1'b1, 0, 4);
      add_dwell(b % 4, b, dwell, guard);
      data_start[b] = dwell * (b / 4) + 3 * (b % 4) + guard;
    end
    for (int k = 0; k < 4; k++) add_dwell(k, 127, tail, 1);
    write_plans();
    start_pulses(40, period);
    commit_and_swap();

    pulse = model.pulse_cycle(model.sf_count - 1);
    for (int delta = -24; delta <= 16; delta++) begin
      longint next;
      next = pulse + period;
      for (int b = 0; b < NUM_BEAMS; b++) queue_frame(b, 1, ((delta + b) % 2 == 0) ? 1 : 2, -1, next - 400);
      for (int b = 0; b < NUM_BEAMS; b++) queue_frame(b, 2, 1, -1, next + 8 * data_start[b] + delta - 3);
      wait_pulses(1);
      pulse = model.pulse_cycle(model.sf_count - 1);
      if (pulse != next) model.fail("bench: pulse off its schedule");
    end
    wait_pulses(2);
    expect_delivered();
    read_counters(counters);
  endtask

  // DWELLS, OFFSETS AND OVERLAPS
  task automatic run_dwells();
    int period = 452 * 8 + 16;
    logic [31:0] counters[NUM_COUNTERS];
    int offsets[10] = '{0, 0, 0, 5, 2, 0, 8, 8, 0, 0};
    int longest[10] = '{0, 118, 38, 26, 26, 28, 28, 28, 28, 90};
    watchdog_limit = 70000;
    clear_plans();
    for (int b = 1; b < 10; b++) set_beam(b, 0, 1'b1, offsets[b], longest[b]);
    add_dwell(0, 1, 20, 2);    // short dwell of beam 1
    add_dwell(0, 2, 40, 2);
    add_dwell(0, 1, 120, 2);   // long dwell of beam 1
    add_dwell(0, 3, 30, 4);    // shifted by 5 after an unshifted dwell
    add_dwell(0, 4, 30, 4);    // overlap of 3 inside a guard of 4
    add_dwell(0, 5, 30, 2);    // overlap of 2 consumes the whole guard
    add_dwell(0, 6, 30, 2);    // shifted by 8
    add_dwell(0, 7, 30, 2);    // starts right after a shifted dwell
    add_dwell(0, 8, 30, 2);    // overlap of 8 does not fit the guard
    add_dwell(0, 9, 92, 2);
    write_plans();
    start_pulses(40, period);
    commit_and_swap();

    // FRAMES FOR EVERY DWELL
    queue_frame(2, 10, 5);
    queue_frame(2, 11, 7);
    queue_frame(3, 12, 26);
    queue_frame(4, 13, 24);
    queue_frame(5, 14, 28);
    queue_frame(6, 15, 28);
    queue_frame(7, 16, 28);
    queue_frame(8, 17, 20);
    queue_frame(9, 18, 45);
    queue_frame(9, 19, 45);

    // A frame longer than the short dwell arrives after the long dwell has passed.
    queue_frame(1, 20, 100, -1, cycle + 1500);
    queue_frame(1, 21, 10);
    wait_pulses(2);
    cycles(100);
    expect_delivered();
    read_counters(counters);

    // The interface guarantees the D-G frame after an overlap that takes the whole guard only
    // when at least 2 guard slots remain, so its slot is reported rather than checked.
    foreach (model.frames[i]) begin
      if (model.frames[i].beam == 5 && model.frames[i].t_decision != NEVER) begin
        longint start = 0;
        for (int p = 0; p < model.sf_count; p++) begin
          if (model.pulse_cycle(p) <= model.frames[i].t_decision) start = model.pulse_cycle(p);
        end
        $display("beam 5 frame of 28 slots sent at slot %0d of its superframe; its data part starts at slot 242",
                 (model.frames[i].t_decision - start) / 8);
      end
    end

    // OFFSETS OF EVERY BEAM
    // The first plan raises the offsets with the beam number, the second takes their complement, so
    // that every offset bit of every beam is seen high. The second plan is cut by an early pulse.
    offset_plan(1'b0);
    commit_and_swap();
    offset_frames(1'b0);
    wait_pulses(1);
    expect_delivered();
    offset_plan(1'b1);
    commit_and_swap();
    offset_frames(1'b1);
    // Entry 22 is beam 23, whose data part starts at slot 720; the pulse lands on word 1 of slot 722
    // and cuts its first frame.
    pulse_next = model.pulse_cycle(model.sf_count - 1) + 8 * 722 + 1;
    wait_pulses(2);
    expect_delivered();
    read_counters(counters);
  endtask

  // Every carrier walks all beams in the order of their offsets, so no dwell overlaps the one before
  // and every offset shows in the timeline.
  task automatic offset_plan(bit complement);
    int last_end = 0;
    clear_plans();
    for (int i = 0; i < NUM_BEAMS; i++) begin
      int beam;
      int offset;
      beam = complement ? NUM_BEAMS - 1 - i : i;
      offset = complement ? 1023 - (20 + 21 * beam) : 20 + 21 * beam;
      set_beam(beam, beam % 4, 1'b1, offset, 8);
      for (int k = 0; k < 4; k++) add_dwell(k, beam, 9, 2);
      last_end = 9 * (i + 1) + offset;
    end
    write_plans();
    write_reg(REG_SF_SLOTS, 0);
    read_beam_shadows();
    pulse_period = (last_end + 8) * 8;
  endtask

  // Two frames a beam that fill its 7-slot data part, the first of 4 or 5 slots.
  function automatic void offset_frames(bit complement);
    for (int i = 0; i < NUM_BEAMS; i++) begin
      int beam;
      beam = complement ? NUM_BEAMS - 1 - i : i;
      queue_frame(beam, 40 + beam, 4 + beam % 2);
      queue_frame(beam, 90 - beam, 3 - beam % 2);
    end
  endfunction

  // UNMAPPING BEAMS WITH QUEUED FRAMES
  task automatic run_unmap();
    int period = 90 * 8;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 16000;

    // BEAM MOVED AWAY FROM A CARRIER THAT HOLDS ITS HEAD CELL
    // Carrier 1 holds the first cell of a frame that does not fit its dwell; after the swap carrier 0
    // sends that frame and the freed cell goes to a frame of beam 0, which carrier 1 then sends.
    clear_plans();
    set_beam(1, 1, 1'b1, 0, 3);
    add_dwell(1, 1, 4, 2);
    add_dwell(0, 9, 30, 2);
    write_plans();
    start_pulses(40, 40 * 8);
    commit_and_swap();
    queue_frame(1, 11, 3);
    wait_pulses(2);
    clear_plans();
    set_beam(1, 0, 1'b1, 0, 3);
    set_beam(0, 1, 1'b1, 0, 8);
    add_dwell(0, 1, 10, 2);
    add_dwell(1, 7, 20, 2);
    add_dwell(1, 0, 10, 2);
    write_plans();
    commit_and_swap();
    queue_frame(0, 12, 1, -1, cycle + 60);
    wait_pulses(2);
    expect_delivered();

    // BEAMS UNMAPPED WITH QUEUED FRAMES
    clear_plans();
    set_beam(1, 0, 1'b1, 0, 38);
    set_beam(5, 0, 1'b1, 0, 512);
    set_beam(2, 2, 1'b1, 0, 38);
    set_beam(3, 2, 1'b1, 0, 38);
    set_beam(4, 1, 1'b1, 0, 38);
    add_dwell(0, 1, 40, 2);
    add_dwell(0, 5, 40, 2);
    add_dwell(1, 4, 40, 2);
    add_dwell(2, 3, 40, 2);
    write_plans();
    request_percent[1] = 0;
    pulse_period = period;
    commit_and_swap();

    // FRAMES THAT NO CARRIER TAKES
    for (int i = 0; i < 3; i++) begin
      queue_frame(2, 1, 10);
      queue_frame(4, 2, 10);
    end
    for (int i = 0; i < 2; i++) begin
      queue_frame(1, 3, 10);
      queue_frame(3, 4, 10);
    end
    wait_source_idle();
    wait_pulses(2);
    cycles(40);
    read_check(REG_STATUS);

    // UNMAP BY A COMMIT
    write_reg(REG_MAP_BASE + 2, 0);
    write_reg(REG_MAP_BASE + 4, 0);
    write_plans();
    commit_and_swap();
    cycles(period - 100);
    read_check(REG_STATUS);
    read_check(REG_COUNTER_BASE + CNT_FLUSHED);

    // LONG FRAME UNMAPPED WHILE ARRIVING
    queue_frame(5, 5, 512);
    while (!source_busy || source_index < 40) @(posedge clk);
    write_reg(REG_MAP_BASE + 5, 0);
    write_plans();
    commit_and_swap();
    if (!source_busy) model.fail("bench: the long frame ended before the swap");
    wait_source_idle();
    cycles(period);

    // MAPPED AGAIN LATER
    write_reg(REG_MAP_BASE + 5, 4);
    write_plans();
    commit_and_swap();
    queue_frame(5, 6, 8);
    wait_pulses(2);
    wait_drained();
    read_check(REG_STATUS);
    expect_delivered();
    read_counters(counters);
    if (counters[CNT_FLUSHED] != 7) model.fail($sformatf("FLUSHED is %0d after seven flushed frames", counters[CNT_FLUSHED]));
  endtask

  // COMMIT AGAINST THE PULSE
  // Plans X and Y differ at word 0 of every carrier, so the swap shows at once. Entry 0 is 2 slots
  // and entry 1 has no guard, so entry 1 must be placed within 16 words of the swap. The distances
  // are counted from the ring sample of the commit, so a pulse from SWAP_MARGIN to SWAP_MARGIN +
  // CROSSING_BOUND - 1 cycles after it may or may not swap, and word 0 tells which.
  task automatic sweep_plan(bit plan_y);
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      if (plan_y) begin
        add_dwell(k, k + 5, 2, 0);
        add_dwell(k, k + 1, 6, 0);
        add_dwell(k, k + 5, 4, 1);
      end else begin
        add_dwell(k, k + 1, 2, 0);
        add_dwell(k, k + 5, 6, 0);
        add_dwell(k, k + 1, 4, 1);
      end
    end
    write_plans();
    for (int b = 5; b < 9; b++) write_reg(REG_OFFSET_BASE + b, plan_y ? 1 : 0);
  endtask

  task automatic run_commit_sweep();
    int distances[$];
    bit plan_y = 1'b0;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 60000;
    for (int b = 1; b < 5; b++) set_beam(b, b - 1, 1'b1, 0, 4);
    for (int b = 5; b < 9; b++) set_beam(b, b - 5, 1'b1, 0, 4);
    sweep_plan(plan_y);
    start_pulses(60, 0);
    commit_and_swap();
    for (int b = 1; b < 9; b++) feed_beams.push_back(b);
    feed_min_slots = 1;
    feed_max_slots = 4;
    // Each superframe carries some 44 slots of frames and lasts about 650 cycles, so the source offers a frame
    // word in one cycle of ten and the descriptor rings do not fill.
    source_gap_percent = 90;
    feed_enable = 1'b1;
    // Far below the bound, every cycle from 14 below it to 4 above, and every fourth to the end of the window and past.
    distances = '{1, 16, 100, 300, 500};
    for (int d = SWAP_MARGIN - 14; d <= SWAP_MARGIN + 4; d++) distances.push_back(d);
    for (int d = SWAP_MARGIN + 8; d <= SWAP_MARGIN + CROSSING_BOUND + 8; d += 4) distances.push_back(d);
    distances.push_back(SWAP_MARGIN + 80);

    foreach (distances[i]) begin
      int d;
      int swaps_before;
      int sf_before;
      bit placed;
      bhs_ring_command commit;
      bhs_ring_command refused[$];
      longint last_sample;
      d = distances[i];
      swaps_before = model.swaps;
      plan_y = !plan_y;
      sweep_plan(plan_y);

      // COMMIT d CYCLES BEFORE THE PULSE
      // The ring monitor places the pulse when it sees the commit sampled.
      sf_before = model.sf_count;
      commit = ring_post(1'b0, REG_COMMIT, 1);
      pulse_after = d;
      pulse_on_sample = commit;
      void'(ring_post(1'b1, REG_STATUS));
      ring_wait(commit, 1);
      last_sample = commit.t_sample;

      // WRITES WHILE PENDING
      // They are sampled within some 60 cycles of the commit, so they execute before any swap.
      if (i % 2 == 0) begin
        refused.push_back(ring_post(1'b0, REG_MAP_BASE + 1, 0));
        refused.push_back(ring_post(1'b0, REG_OFFSET_BASE + 2, 3));
        refused.push_back(ring_post(1'b0, REG_PLAN_BASE, 32'h0));
        refused.push_back(ring_post(1'b0, REG_LONGEST_BASE + 3, 1));
        refused.push_back(ring_post(1'b0, REG_COMMIT, 1));
        foreach (refused[j]) begin
          ring_wait(refused[j], 2);
          last_sample = refused[j].t_sample;
        end
        read_check(REG_MAP_BASE + 1);
      end

      while (cycle < commit.t_sample + d + 8) @(posedge clk);
      placed = 1'b0;
      for (int p = sf_before; p < model.sf_count; p++) if (model.pulse_cycle(p) == commit.t_sample + d) placed = 1'b1;
      if (!placed) model.fail($sformatf("bench: the sweep's pulse %0d cycles after the commit was not driven", d));
      if (model.swaps == swaps_before) begin
        pulse_next = max2(cycle + 110, last_sample + CROSSING_BOUND + SWAP_MARGIN + 4);
        while (model.swaps == swaps_before) @(posedge clk);
      end
      if (d < SWAP_MARGIN && model.sf_count < 2) model.fail("bench: sweep lost its pulses");
      $display("commit_sweep: pulse %0d cycles after the ring sample of the commit; swap at the pulse %0d cycles after it",
               d, model.last_swap_cycle - commit.t_sample);
      cycles(110);
    end
    stop_feed();
    pulse_next = cycle + 20;
    cycles(200);
    read_counters(counters);
    if (counters[CNT_WRITES_REFUSED] == 0) model.fail("no write refused while a swap was pending");
  endtask

  // ADMISSION
  task automatic run_admission();
    int period = 50 * 8;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 60000;
    clear_plans();
    set_beam(1, 0, 1'b1, 0, 20);
    set_beam(20, 3, 1'b1, 0, 512);
    set_beam(21, 3, 1'b1, 0, 8);
    set_beam(22, 3, 1'b1, 0, 8);
    add_dwell(0, 1, 40, 2);
    add_dwell(3, 20, 10, 1);
    write_plans();
    request_percent[3] = 0;
    start_pulses(40, period);
    commit_and_swap();

    // REFUSED BY MAP AND LENGTH
    queue_frame(10, 1, 4);
    if (NUM_BEAMS < 128) queue_frame(NUM_BEAMS, 1, 4);
    queue_frame(127, 1, 4);
    queue_frame(10, 1, 0, 1);
    queue_frame(1, 1, 0, 1);
    queue_frame(1, 1, 600, 8);
    queue_frame(1, 1, 21);

    // EARLY AND LATE TLAST
    queue_frame(1, 7, 4, 10);
    queue_frame(1, 8, 2, 12);
    queue_frame(10, 1, 4, 3);
    queue_frame(10, 1, 1, 6);
    wait_source_idle();
    cycles(50);

    // NO DESCRIPTOR
    for (int i = 0; i <= DESC_PER_BEAM; i++) queue_frame(21, 2, 1);
    wait_source_idle();
    cycles(40);

    // QUOTA
    write_reg(REG_CELL_QUOTA, 10);
    cycles(CROSSING_BOUND + 8);
    for (int i = 0; i < 3; i++) queue_frame(22, 3, 8);
    wait_source_idle();
    cycles(40);
    write_reg(REG_CELL_QUOTA, 1024);
    cycles(CROSSING_BOUND + 8);

    // NO CELLS
    // Padded frames reserve their cells at admission, so four need no long stream.
    for (int i = 0; i < 4; i++) queue_frame(20, 4, 512, 1);
    queue_frame(20, 5, 2);
    wait_source_idle();
    cycles(1200);
    read_check(REG_STATUS);
    read_counters(counters);
    if (counters[CNT_REFUSED_CELLS] != 1 || counters[CNT_REFUSED_DESC] != 1 || counters[CNT_REFUSED_QUOTA] != 1) begin
      model.fail("a refusal reason was not seen exactly once");
    end

    // HEAD FRAMES LONGER THAN A NEW LONGEST FRAME
    // Beam 1 carries one 20-slot frame a superframe, so three wait when its longest frame drops to 10.
    for (int i = 0; i < 4; i++) queue_frame(1, 6, 20);
    wait_source_idle();
    wait_pulses(1);
    write_reg(REG_LONGEST_BASE + 1, 10);
    write_plans();
    commit_and_swap();
    queue_frame(1, 9, 10);
    wait_pulses(2);
    read_counters(counters);
    if (counters[CNT_DROPPED] == 0) model.fail("no head frame dropped after its beam's longest frame shrank");

    // FREE EVERYTHING
    write_reg(REG_MAP_BASE + 20, 0);
    write_reg(REG_MAP_BASE + 21, 0);
    write_reg(REG_MAP_BASE + 22, 0);
    write_plans();
    commit_and_swap();
    cycles(FLUSH_BOUND);
    wait_drained();
    read_check(REG_STATUS);
    expect_delivered();
    read_counters(counters);

    // EVERY CELL TAKEN
    // With the carriers stopped, beams 0 to 39 get 90 frames of 11 cells and beams 40 to 45 one frame of
    // 5 cells each, which leaves 4 cells free. Each carrier then serves beams 40 and up first, so the
    // cells taken last are freed first while the third round still waits, and new frames take them.
    clear_plans();
    for (int b = 0; b < NUM_BEAMS; b++) set_beam(b, b % 4, 1'b1, 0, (b < 40) ? 22 : 10);
    for (int b = 40; b < NUM_BEAMS; b++) add_dwell(b % 4, b, 24, 2);
    for (int b = 0; b < 40; b++) add_dwell(b % 4, b, 24, 2);
    write_plans();
    pulse_period = 300 * 8;
    commit_and_swap();
    for (int k = 0; k < 4; k++) request_percent[k] = 0;
    for (int i = 0; i < 90; i++) queue_frame(i % 40, 30 + i / 40, 22);
    for (int b = 40; b < NUM_BEAMS; b++) queue_frame(b, 33, 10);
    queue_frame(40, 34, 10);
    wait_source_idle();
    cycles(40);
    read_check(REG_STATUS);

    // Beam 40 now drops its head frames, so the drain frees cells too; its next frame shows the drops.
    write_reg(REG_LONGEST_BASE + 40, 8);
    write_plans();
    commit_and_swap();
    queue_frame(40, 35, 4);
    for (int k = 0; k < 4; k++) request_percent[k] = 100;
    feed_beams.delete();
    for (int b = 10; b < 40; b++) feed_beams.push_back(b);
    feed_next = 0;
    feed_min_slots = 1;
    feed_max_slots = 8;
    feed_enable = 1'b1;
    wait_pulses(1);
    stop_feed();
    for (int i = 0; i < 8 && model.undelivered() != 0; i++) wait_pulses(1);
    wait_drained();
    read_check(REG_STATUS);
    expect_delivered();
    read_counters(counters);
  endtask

  // PULSES
  task automatic run_pulses();
    int period = 70 * 8;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 40000;
    clear_plans();
    set_beam(1, 0, 1'b1, 0, 38);
    set_beam(2, 0, 1'b1, 6, 22);
    add_dwell(0, 1, 40, 2);
    add_dwell(0, 2, 30, 2);
    write_plans();
    write_reg(REG_SF_SLOTS, 70);
    start_pulses(40, period);
    commit_and_swap();

    // LAST DWELL LIMITED BY SF_SLOTS
    for (int i = 0; i < 3; i++) queue_frame(2, 1, 22);
    queue_frame(1, 2, 30);
    wait_pulses(3);

    // EARLY PULSE CUTS A FRAME
    queue_frame(1, 3, 30);
    wait_pulses(1);
    pulse_period = 0;
    pulse_next = model.pulse_cycle(model.sf_count - 1) + 120;
    while (cycle < pulse_next + 4) @(posedge clk);

    // LATE AND MISSING PULSES
    pulse_next = cycle + period + 200;
    wait_pulses(1);
    pulse_next = cycle + 2 * period;
    wait_pulses(1);
    pulse_period = period;
    pulse_next = cycle + period;
    queue_frame(1, 4, 30);
    queue_frame(2, 5, 22);
    wait_pulses(3);
    wait_drained();
    read_check(REG_STATUS);
    expect_delivered();
    read_counters(counters);
    if (counters[CNT_CUT] != 1) model.fail($sformatf("CUT is %0d after one early pulse", counters[CNT_CUT]));

    // SF_SLOTS BEFORE THE FIRST DATA PART
    // Entry 0 reaches SF_SLOTS, so no dwell has a data part and every slot is a dummy frame.
    pulse_period = 30 * 8;
    set_beam(10, 0, 1'b0, 19, 0);
    set_beam(11, 0, 1'b0, 18, 0);
    clear_plans();
    add_dwell(0, 1, 30, 20);
    add_dwell(0, 2, 10, 1);
    add_dwell(1, 10, 25, 1);
    add_dwell(1, 4, 5, 0);
    add_dwell(2, 5, 20, 25);
    add_dwell(2, 6, 5, 0);
    add_dwell(3, 11, 40, 3);
    add_dwell(3, 8, 8, 1);
    write_plans();
    write_reg(REG_SF_SLOTS, 20);
    commit_and_swap();
    wait_pulses(2);

    // SF_SLOTS INSIDE THE FIRST DATA PART
    for (int k = 0; k < 4; k++) set_beam(2 * k + 1, k, 1'b1, 0, 20);
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, 2 * k + 1, 30, 0);
      add_dwell(k, 2 * k + 2, 10, 1);
    end
    write_plans();
    commit_and_swap();
    for (int k = 0; k < 4; k++) queue_frame(2 * k + 1, 10 + k, 17 + k);
    wait_pulses(3);
    expect_delivered();

    // DWELLS WITHOUT A DATA PART
    // The last dwell has no data part while the part before it still runs.
    write_reg(REG_SF_SLOTS, 0);
    clear_plans();
    add_dwell(0, 1, 20, 2);
    add_dwell(0, 4, 3, 5);
    add_dwell(1, 3, 2, 3);
    add_dwell(1, 9, 10, 2);
    add_dwell(1, 12, 2, 4);
    add_dwell(3, 14, 10, 2);
    add_dwell(3, 15, 2, 3);
    add_dwell(3, 7, 10, 2);
    write_plans();
    commit_and_swap();
    wait_pulses(2);

    // CUTS ACROSS A FRAME
    // A 24-slot frame leaves at slot 2 and the pulse follows 0 to 47 cycles later, so the cut meets
    // every phase of the cell fetches. Carrier 2 requests at random, so its cuts fall anywhere.
    clear_plans();
    set_beam(1, 0, 1'b1, 0, 38);
    set_beam(5, 2, 1'b1, 0, 38);
    add_dwell(0, 1, 30, 2);
    add_dwell(2, 5, 30, 2);
    write_plans();
    pulse_period = 40 * 8;
    commit_and_swap();
    pulse_period = 0;
    request_percent[2] = 70;
    for (int delay = 0; delay < 48; delay++) begin
      queue_frame(1, 20, 24);
      queue_frame(5, 21, 24);
      pulse_next = cycle + 40 * 8;
      wait_pulses(1);
      pulse_next = model.pulse_cycle(model.sf_count - 1) + 16 + delay;
      wait_pulses(1);
    end
    request_percent[2] = 100;
    start_pulses(40, 40 * 8);
    wait_pulses(3);
    wait_drained();
    read_check(REG_STATUS);
    expect_delivered();

    // ONE-SLOT ENTRY 0 AFTER AN EARLY PULSE
    // Entry 1's data part starts at slot 1. The swap superframe runs with spaced requests, because
    // after a swap the carrier cannot place entry 1 by slot 1 at one request a cycle. The pulse
    // after it and a pulse at slot 3 then come before the plan's end.
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      set_beam(2 * k + 1, k, 1'b1, 0, 8);
      set_beam(2 * k + 2, k, 1'b1, 0, 8);
      add_dwell(k, 2 * k + 1, 1, 0);
      add_dwell(k, 2 * k + 2, 5, 0);
    end
    write_plans();
    for (int k = 0; k < 4; k++) request_percent[k] = 30;
    pulse_period = 10 * 8;
    commit_and_swap();
    for (int k = 0; k < 4; k++) queue_frame(2 * k + 2, 30 + k, 2);
    wait_pulses(1);
    for (int k = 0; k < 4; k++) request_percent[k] = 100;
    wait_pulses(2);
    pulse_period = 0;
    pulse_next = model.pulse_cycle(model.sf_count - 1) + 3 * 8 + 2;
    wait_pulses(1);
    start_pulses(10 * 8, 10 * 8);
    wait_pulses(2);
    wait_drained();
    expect_delivered();

    // NO DATA PART IN THE PLAN
    // Requests pause over the start of the swap superframe, so that its walk is complete before
    // word 0. Every later superframe, the one after a pulse before the plan's end included, must be
    // dummy frames from slot 0.
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, 2 * k + 1, 2, 2);
      add_dwell(k, 2 * k + 2, 3, 5);
    end
    write_plans();
    for (int k = 0; k < 4; k++) request_percent[k] = 0;
    commit_and_swap();
    cycles(40);
    for (int k = 0; k < 4; k++) request_percent[k] = 100;
    wait_pulses(2);
    pulse_period = 0;
    pulse_next = model.pulse_cycle(model.sf_count - 1) + 3 * 8 + 2;
    wait_pulses(1);
    start_pulses(10 * 8, 10 * 8);
    wait_pulses(2);
    read_counters(counters);
  endtask

  // ONE-SLOT DWELLS AFTER A SWAP
  // The swap and the early pulse fall in every phase of the plan store's four-cycle read schedule.
  // Entry 2 after a swap and entry 3 after an early pulse are the first entries that the carrier
  // reads itself, and each must still be placed by its slot.
  task automatic one_slot_swaps();
    write_plans();
    start_pulses(40, 10 * 8);
    commit_and_swap();
    wait_pulses(1);

    for (int phase = 0; phase < 4; phase++) begin
      bhs_ring_command command;
      int swaps_before = model.swaps;
      longint sure;

      // SWAP
      write_plans();
      pulse_period = 0;
      do begin
        command = ring_post(1'b0, REG_COMMIT, 1);
        ring_wait(command, 2);
      end while (command.state != 2);
      sure = max2(command.t_sample + CROSSING_BOUND + SWAP_MARGIN + 2, cycle + 2);
      pulse_next = (sure / 4 + 1) * 4 + phase;
      for (int k = 0; k < 4; k++) begin
        queue_frame(2 * k + 1, 50 + k, 1);
        queue_frame(2 * k + 2, 60 + k, 2);
      end
      while (model.swaps == swaps_before) @(posedge clk);

      // EARLY PULSE
      pulse_next = model.pulse_cycle(model.sf_count - 1) + 10 * 8;
      wait_pulses(1);
      pulse_next = model.pulse_cycle(model.sf_count - 1) + 3 * 8 + 2;
      wait_pulses(1);
      pulse_next = model.pulse_cycle(model.sf_count - 1) + 10 * 8;
      wait_pulses(1);
    end

    start_pulses(10 * 8, 10 * 8);
    wait_pulses(2);
    wait_drained();
    expect_delivered();
  endtask

  // SWAP SUPERFRAME CASES
  task automatic run_carrier_open();
    int which = 1;
    void'($value$plusargs("case=%d", which));
    watchdog_limit = 20000;
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      set_beam(2 * k + 1, k, 1'b1, 0, 8);
      set_beam(2 * k + 2, k, 1'b1, 0, 8);
    end
    case (which)
      // Entry 0 of one slot, entry 1 with its data part from slot 1
      1: begin
        for (int k = 0; k < 4; k++) begin
          add_dwell(k, 2 * k + 1, 1, 0);
          add_dwell(k, 2 * k + 2, 5, 0);
        end
      end

      // No dwell with a data part, entry 0 not the last
      2: begin
        for (int k = 0; k < 4; k++) begin
          add_dwell(k, 2 * k + 1, 2, 2);
          add_dwell(k, 2 * k + 2, 3, 5);
        end
      end

      // Three dwells of one slot ahead of a 4-slot dwell
      4: begin
        for (int k = 0; k < 4; k++) begin
          add_dwell(k, 2 * k + 1, 1, 0);
          add_dwell(k, 2 * k + 2, 1, 0);
          add_dwell(k, 2 * k + 1, 1, 0);
          add_dwell(k, 2 * k + 2, 4, 0);
        end
      end

      // Guarded dwells whose entries set the unused bits 30:28
      5: begin
        for (int k = 0; k < 4; k++) begin
          add_dwell(k, 2 * k + 1, 4, 2);
          add_dwell(k, 2 * k + 2, 4, 1);
          plans[k][0].unused = 7;
          plans[k][1].unused = 1 + k;
        end
      end

      // A 2-slot data part, then three dwells without one
      3: begin
        for (int k = 0; k < 4; k++) begin
          add_dwell(k, 2 * k + 1, 2, 0);
          add_dwell(k, 2 * k + 2, 2, 3);
          add_dwell(k, 2 * k + 1, 2, 4);
          add_dwell(k, 2 * k + 2, 1, 1);
        end
      end

      default: finish_fail($sformatf("unknown case %0d", which));
    endcase
    if (which == 4) begin
      one_slot_swaps();
      return;
    end

    write_plans();
    start_pulses(40, 10 * 8);
    commit_and_swap();
    if (which != 2) for (int k = 0; k < 4; k++) queue_frame((which == 1) ? 2 * k + 2 : 2 * k + 1, 30 + k, 2);
    if (which == 5) for (int k = 0; k < 4; k++) queue_frame(2 * k + 2, 40 + k, 3);
    wait_pulses(3);

    // EARLY PULSE WITHOUT A SWAP
    pulse_period = 0;
    pulse_next = model.pulse_cycle(model.sf_count - 1) + 3 * 8 + 2;
    wait_pulses(1);
    start_pulses(10 * 8, 10 * 8);
    wait_pulses(2);
    wait_drained();
    expect_delivered();
  endtask

  // SWAP BEFORE THE WALK OF THE ARMED PLAN HAS ENDED
  // Every carrier runs 128 entries: a 2-slot data part, a 3-slot data part after a guard of 3, and 126 dwells
  // without a data part (G at or above D), so that every slot from slot 8 to the pulse is a dummy frame of beam 0
  // and only a walk of all 128 entries shows it. Plans A and B exchange the beams of entries 0 and 1, so the
  // swap shows at word 0.
  localparam int WALK_PERIOD = 100 * 8;

  task automatic swap_walk_plan(bit plan_b);
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, plan_b ? 2 * k + 2 : 2 * k + 1, 2, 0);
      add_dwell(k, plan_b ? 2 * k + 1 : 2 * k + 2, 6, 3);
      for (int e = 2; e < PLAN_ENTRIES; e++) add_dwell(k, 40 + k, 1 + e % 3, 1 + e % 3 + e % 2);
    end
  endtask

  // Every entry is posted at once; the ring carries one a ring cycle, and the monitor fails a refused one.
  task automatic write_plans_burst();
    bhs_ring_command sent[$];
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < plans[k].size(); e++) begin
        sent.push_back(ring_post(1'b0, REG_PLAN_BASE + PLAN_ENTRIES * k + e, plan_word(plans[k][e], e == plans[k].size() - 1)));
      end
    end
    foreach (sent[i]) ring_wait(sent[i], 2);
  endtask

  // The pulse comes d cycles after the core cycle in which the ring samples the commit, for each d of the list or
  // of +dist=N. The commit executes up to CROSSING_BOUND cycles after that sample, so the model allows a swap at
  // a pulse from SWAP_MARGIN to SWAP_MARGIN + CROSSING_BOUND - 1 cycles after it or at the next pulse, tells which
  // from word 0, and judges every word of the superframe against the plan that runs. Pulses after the commit's
  // come every WALK_PERIOD cycles.
  task automatic run_swap_walk();
    int distances[$];
    int only;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 90000;
    if ($value$plusargs("dist=%d", only)) distances.push_back(only);
    else distances = '{19, 20, 104, 304, 504, 519, 520, 521, 522, 523, 524, 525, 548};
    for (int k = 0; k < 4; k++) begin
      set_beam(2 * k + 1, k, 1'b1, 0, 8);
      set_beam(2 * k + 2, k, 1'b1, 0, 8);
    end

    // A SHORT PLAN FIRST
    // Two 2-slot data parts, so that the 3-slot frames queued for entry 1 of the next plan wait for its swap.
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, 2 * k + 2, 2, 0);
      add_dwell(k, 2 * k + 1, 4, 2);
    end
    write_plans();
    start_pulses(40, WALK_PERIOD);
    commit_and_swap();

    foreach (distances[i]) begin
      int d;
      int swaps_before;
      bhs_ring_command commit;
      d = distances[i];
      if (d < 1) finish_fail("bench: swap_walk places its pulse 1 cycle after the commit's sample at the earliest");
      swaps_before = model.swaps;
      swap_walk_plan(i % 2 == 1);
      write_plans_burst();
      for (int k = 0; k < 4; k++) queue_frame(plans[k][1].beam, 20 + k, 3);

      // COMMIT d CYCLES BEFORE A PULSE
      // The periodic pulses stop at a pulse and go on from the commit's, which the ring monitor places.
      wait_pulses(1);
      pulse_next = -1;
      commit = ring_post(1'b0, REG_COMMIT, 1);
      pulse_after = d;
      pulse_on_sample = commit;
      ring_wait(commit, 2);
      if (commit.state != 2) model.fail("bench: the commit was refused");
      while (model.swaps == swaps_before) @(posedge clk);
      $display("swap_walk: pulse %0d cycles after the ring sample of the commit; swap at the pulse %0d cycles after it",
               d, model.last_swap_cycle - commit.t_sample);

      // THE SWAP SUPERFRAME, WORD BY WORD
      wait_pulses(1);
    end
    wait_pulses(2);
    wait_drained();
    expect_delivered();
    read_counters(counters);
  endtask

  // RANDOM TRAFFIC
  task automatic random_config(output int period);
    int carrier_of[NUM_BEAMS];
    bit mapped[NUM_BEAMS];
    int offset[NUM_BEAMS];
    int longest[NUM_BEAMS];
    int plan_slots[4];
    int longest_plan = 0;
    bhs_config trial = new();
    bhs_timeline line = new();
    clear_plans();
    // The last four beams stay unmapped and the last two in no plan.
    for (int b = 0; b < NUM_BEAMS; b++) begin
      carrier_of[b] = rng.range(0, 3);
      mapped[b] = (b < NUM_BEAMS - 4) && rng.chance(90);
      offset[b] = rng.chance(40) ? rng.range(1, 6) : 0;
    end
    for (int k = 0; k < 4; k++) begin
      int count;
      count = rng.range(2, 8);
      plan_slots[k] = 0;
      for (int i = 0; i < count; i++) begin
        int beam;
        int dwell;
        int guard;
        beam = rng.range(0, NUM_BEAMS - 3);
        dwell = rng.range(6, 60);
        guard = rng.range(0, 4);
        for (int tries = 0; tries < 8 && carrier_of[beam] != k && rng.chance(85); tries++) beam = rng.range(0, NUM_BEAMS - 3);
        add_dwell(k, beam, dwell, guard);
        plan_slots[k] += dwell;
      end
      if (plan_slots[k] + 6 > longest_plan) longest_plan = plan_slots[k] + 6;
    end

    // LONGEST FRAMES FROM THE DATA PARTS
    for (int b = 0; b < NUM_BEAMS; b++) trial.offset[b] = offset[b];
    trial.sf_slots = rng.chance(50) ? 0 : longest_plan - rng.range(0, 10);
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < plans[k].size(); e++) begin
        trial.plan[k][e] = plan_word(plans[k][e], e == plans[k].size() - 1);
        trial.plan_known[k][e] = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BEAMS; b++) longest[b] = 0;
    for (int k = 0; k < 4; k++) begin
      line.build(trial, k);
      foreach (line.parts[p]) begin
        int beam;
        int length;
        beam = line.parts[p].beam;
        length = line.parts[p].data_end - line.parts[p].data_start;
        if (beam < NUM_BEAMS && carrier_of[beam] == k && length > longest[beam]) longest[beam] = length;
      end
    end
    for (int b = 0; b < NUM_BEAMS; b++) begin
      int limit;
      int chosen;
      limit = (longest[b] == 0) ? 8 : longest[b];
      if (limit > 60) limit = 60;
      chosen = rng.chance(70) ? limit : rng.range(1, limit);
      set_beam(b, carrier_of[b], mapped[b], offset[b], chosen);
      feed_longest[b] = chosen;
    end
    write_plans();
    write_reg(REG_SF_SLOTS, trial.sf_slots);
    if (rng.chance(30)) write_reg(REG_CELL_QUOTA, rng.range(60, 1024));
    period = (longest_plan + rng.range(-6, 16)) * 8;
    if (period < 200) period = 200;
  endtask

  task automatic run_random();
    int period;
    longint run_end;
    logic [31:0] counters[NUM_COUNTERS];
    watchdog_limit = 24000;
    ring_foreign_percent = rng.range(0, 50);
    random_config(period);
    start_pulses(40, period);
    commit_and_swap();
    for (int b = 0; b < NUM_BEAMS - 2; b++) feed_beams.push_back(b);
    feed_next = rng.range(0, NUM_BEAMS - 3);
    feed_min_slots = 1;
    feed_max_slots = 40;
    feed_odd_percent = 5;
    source_gap_percent = rng.range(0, 30);
    for (int k = 0; k < 4; k++) request_percent[k] = rng.chance(40) ? 100 : rng.range(70, 99);
    feed_enable = 1'b1;
    reader_enable = 1'b1;
    run_end = cycle + 4000;
    while (cycle < run_end) @(posedge clk);

    // A NEW PLAN IN MID-RUN
    reader_enable = 1'b0;
    random_config(period);
    wait_pulses(1);
    commit_and_swap();
    pulse_period = period;
    reader_enable = 1'b1;
    run_end = cycle + 4000;
    while (cycle < run_end) @(posedge clk);
    stop_feed();
    reader_enable = 1'b0;
    wait_pulses(2);
    cycles(100);
    read_counters(counters);
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    rng = new(seed);
    ring_rng = new(seed * 7 + 3);
    start_up();
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "short_frames": run_short_frames();
      "enq_deq": run_enq_deq();
      "dwells": run_dwells();
      "unmap": run_unmap();
      "commit_sweep": run_commit_sweep();
      "admission": run_admission();
      "pulses": run_pulses();
      "random": run_random();
      "carrier_open": run_carrier_open();
      "swap_walk": run_swap_walk();
      default: finish_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
