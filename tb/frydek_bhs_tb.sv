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
  int test_case = 1;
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
    if (walk_last_sf >= 0) walk_check_word(cycle);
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
  int ring_read_limit = 5;
  bit ring_hold_check = 1'b0;
  logic [63:0] ring_held_data;
  bit ring_held_known = 1'b0;
  realtime core_fall_time = -1.0;
  longint core_fall_ring_edge = 0;
  bit ring_core_was_up = 1'b0;
  int core_falls = 0;
  int reset_losses[int];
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
    bit held;
    ring_drive_command = null;
    // Reads are held back while six responses are due, so the response side never fills. The queue is looked at
    // only when it holds a command, since Verilator may evaluate both sides of a condition.
    held = 1'b1;
    if (ring_queue.size() != 0 && ring_rst_n) held = ring_queue[0].read && ring_reads.size() >= ring_read_limit;
    if (!held) begin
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

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fall_ring_edge = ring_edge;
    core_falls++;
    reset_losses[core_falls] = 0;
  end

  function automatic void ring_core_reset();
    foreach (ring_reads[i]) begin
      ring_reads[i].optional = 1'b1;
      if (ring_reads[i].loss_reset == 0) ring_reads[i].loss_reset = core_falls;
    end
  endfunction

  // A core reset loses at most the read in the command register and the response in the response register.
  function automatic void ring_give_up(bhs_ring_command command);
    command.state = 5;
    if (command.loss_reset != 0 && command.ring_edge > ring_leave_edge + 8 + RING_DELAY) begin
      reset_losses[command.loss_reset]++;
      if (reset_losses[command.loss_reset] > 2) begin
        model.fail($sformatf("read of %h is the third read lost in one core reset", command.addr));
      end
    end
  endfunction

  function automatic void ring_response(logic [63:0] word);
    int addr = int'(word[47:32]);
    if (word[63:60] != RING_NODE || !word[RING_READ_BIT] || !word[RING_RESPONSE_BIT] || word[RING_REFUSED_BIT] ||
        word[56:48] != 0) begin
      model.fail($sformatf("ring word %h in a free slot is not a response of this node", word));
      return;
    end
    while (ring_reads.size() != 0) begin
      if (!ring_reads[0].optional || ring_reads[0].addr == addr) break;
      ring_give_up(ring_reads.pop_front());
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
    bit fall_window;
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
        if (ring_last_command.must_refuse) begin
          model.fail($sformatf("ring command %h accepted at ring_clk edge %0d after the fall of rst_n", ring_last_data,
                               ring_last_command.ring_edge - core_fall_ring_edge));
        end
        // Only a core reset after the sample, or a ring reset, may lose a command.
        if (ring_last_command.sampled_at < core_fall_time) ring_last_command.loss_reset = core_falls;
        if (ring_last_command.read) begin
          if (ring_last_command.loss_reset != 0 ||
              (ring_last_command.ring_edge >= ring_reset_edge &&
               ring_last_command.ring_edge <= ring_leave_edge + 8 + RING_DELAY)) begin
            ring_last_command.optional = 1'b1;
          end
          ring_reads.push_back(ring_last_command);
        end else begin
          model.ring_write(ring_last_command.addr, ring_last_command.data, ring_last_command.t_sample,
                           ring_last_command.loss_reset != 0);
        end
        if (ring_out_valid === 1'b1) ring_response(ring_out_data);
      end
    end else if (ring_out_valid === 1'b1) begin
      ring_response(ring_out_data);
    end

    // OUTPUT HELD WHILE NOT VALID
    if (ring_edge < 3 || in_reset_window) begin
      ring_held_known = 1'b0;
    end else begin
      if (ring_hold_check && ring_held_known && ring_out_valid === 1'b0 && ring_out_data !== ring_held_data) begin
        model.fail($sformatf("ring_out_data changed from %h to %h while ring_out_valid is low", ring_held_data,
                             ring_out_data));
      end
      ring_held_data = ring_out_data;
      ring_held_known = 1'b1;
    end

    // READ TIMEOUT
    if (ring_reads.size() != 0) begin
      if (!ring_reads[0].optional && ring_edge - ring_reads[0].ring_edge > 200) begin
        model.fail($sformatf("no response to the read of %h", ring_reads[0].addr));
      end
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
      ring_drive_command.sampled_at = $realtime;
      ring_drive_command.ring_edge = ring_edge;
      // The node may still take a command at the first 3 edges after the fall of rst_n. From then on it must refuse
      // until it can have seen the core out of reset, which takes an edge after the core has left. A full command
      // FIFO holds 8 commands, which are all reads still unanswered in the runs that fill it.
      fall_window = ring_edge <= core_fall_ring_edge + 3;
      ring_drive_command.must_refuse = !fall_window && !ring_core_was_up;
      ring_drive_command.may_refuse = ring_drive_command.must_refuse || fall_window ||
                                      model.ring_may_refuse(model.now) ||
                                      (ring_edge >= ring_reset_edge && ring_edge <= ring_leave_edge + 8 + RING_DELAY) ||
                                      ring_reads.size() >= 8;
      if (ring_drive_command == pulse_on_sample) begin
        pulse_next = model.now + pulse_after;
        if (pulse_after == 1) sf_pulse = 1'b1;
        pulse_on_sample = null;
      end
    end
    ring_drive_kind = 0;
    ring_core_was_up = rst_n && model.core_has_left(model.now);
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
    bhs_ring_command kept;
    watchdog_limit = 14000;
    ring_foreign_percent = 40;
    small_config(0);
    start_pulses(40, period);
    commit_and_swap();
    small_feed();
    reader_enable = 1'b1;
    cycles(period + period / 2);

    // RESET IN MID-TRAFFIC
    // The fall comes right after the ring samples the write, so the write still waits in the command FIFO, and the
    // reads behind it fill the first ring slots after the fall.
    reader_enable = 1'b0;
    kept = ring_post(1'b0, REG_OFFSET_BASE + 5, 32'h2a);
    void'(ring_post(1'b1, REG_STATUS));
    void'(ring_post(1'b1, REG_COUNTER_BASE + CNT_ADMITTED));
    for (int i = 0; i < 4; i++) void'(ring_post(1'b1, REG_ID));
    while (kept.state < 1) @(posedge clk);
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
    watchdog_limit = 90000;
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

    // EVERY BEAM ON EVERY CARRIER
    // Over four commits every beam moves once round the carriers, with one frame a beam in each round.
    for (int round = 0; round < 4; round++) begin
      rotate_plan(round);

      // The pulses restart 80 slots apart, which cuts the long offset superframe after all its frames are sent.
      if (round == 0) start_pulses(40, 80 * 8);
      commit_and_swap();
      for (int b = 0; b < NUM_BEAMS; b++) queue_frame(b, 30 + round, 1 + (b + round) % 3);
      wait_source_idle();
      wait_pulses(2);
      expect_delivered();
    end
    read_counters(counters);
  endtask

  // Beam b goes to carrier (b + round) mod 4, whose plan holds a dwell of each of its beams. Offsets and
  // longest frames are written in the first round only.
  task automatic rotate_plan(int round);
    clear_plans();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      int carrier;
      carrier = (b + round) % 4;
      if (round == 0) set_beam(b, carrier, 1'b1, 0, 4);
      else write_reg(REG_MAP_BASE + b, {29'h0, 1'b1, carrier[1:0]});
      add_dwell(carrier, b, 6, 2);
    end
    write_plans();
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
    // Beam 1 carries one 20-slot frame a superframe, so those still queued at the swap, about 1,040 cycles or three
    // superframes after the commit, wait when its longest frame drops to 10.
    for (int i = 0; i < 8; i++) queue_frame(1, 6, 20);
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
    int which = test_case;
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
    else distances = '{19, 20, 104, 304, 504, 1039, 1040, 1041, 1042, 1043, 1044, 1045, 1068};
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
    void'($value$plusargs("case=%d", test_case));
    // A run named NAME-N is case N of NAME, for runners that pass the name alone.
    for (int i = test_name.len() - 1; i > 0; i--) begin
      if (test_name[i] == "-") begin
        test_case = test_name.substr(i + 1, test_name.len() - 1).atoi();
        test_name = test_name.substr(0, i - 1);
        break;
      end
    end
    model = new();
    rng = new(seed);
    ring_rng = new(seed * 7 + 3);
    start_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "flood": run_flood();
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
      "reset_short": run_reset_short();
      "reset_long": run_reset_long();
      "ring_hold": run_ring_hold();
      "walk": run_walk();
      "handover": run_handover();
      default: finish_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // IDLE FRAMES
  // The idle runs hold every carrier request from time 0 and each case opens its own window, so that no idle
  // word outside the window decides the run.
  initial begin
    if ($test$plusargs("test=idle")) foreach (request_percent[k]) request_percent[k] = 0;
  end

  localparam int IDLE_SLOTS = 30;          // superframe of the plan cases, in slots

  // The value takes effect from the next falling edge, away from the rising edge that the model samples.
  task automatic set_requests(int percent);
    @(posedge clk);
    #1;
    foreach (request_percent[k]) request_percent[k] = percent;
  endtask

  task automatic idle_beams();
    for (int k = 0; k < 4; k++) begin
      set_beam(2 * k + 1, k, 1'b1, 0, 8);
      set_beam(2 * k + 2, k, 1'b1, 0, 8);
    end
  endtask

  // Length of a superframe that is over, in cycles.
  function automatic int superframe_cycles(int sf);
    return int'(model.pulse_cycle(sf + 1) - model.pulse_cycle(sf));
  endfunction

  // Superframe sf must hold idle words from slot first_idle to the pulse and none before it. Requests run every
  // cycle from word 0, so the answered words give the count; a whole superframe answers one word a cycle.
  function automatic void expect_idle_tail(int carrier, int sf, int first_idle, bit whole);
    int answered = model.carriers[carrier].answered_words(sf);
    int seen = model.carriers[carrier].idle_words(sf);
    int wanted = model.carriers[carrier].idle_expected(sf);
    int want = (answered > 8 * first_idle) ? answered - 8 * first_idle : 0;
    $display("idle: carrier %0d superframe %0d: %0d words answered, %0d idle, %0d idle from slot %0d", carrier, sf,
             answered, seen, want, first_idle);
    if (answered == 0) model.fail($sformatf("bench: carrier %0d answered nothing in superframe %0d", carrier, sf));
    if (whole && answered != superframe_cycles(sf)) begin
      model.fail($sformatf("carrier %0d answered %0d words in superframe %0d of %0d cycles", carrier, answered, sf,
                           superframe_cycles(sf)));
    end
    if (seen != want || wanted != want) begin
      model.fail($sformatf("carrier %0d superframe %0d: %0d idle words seen and %0d expected by the model, want %0d",
                           carrier, sf, seen, wanted, want));
    end
  endfunction

  // Every answered word of superframe sf is idle; sf is -1 for the words before the first pulse.
  function automatic void expect_all_idle(int carrier, int sf, bit whole);
    expect_idle_tail(carrier, sf, 0, whole);
  endfunction

  // Plan of two dwells a carrier, beams 2k+1 and 2k+2, with the second dwell given per carrier.
  function automatic void two_dwells(int first, int guard_first, int second[4], int guard_second);
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, 2 * k + 1, first, guard_first);
      add_dwell(k, 2 * k + 2, second[k], guard_second);
    end
  endfunction

  // Pulses every IDLE_SLOTS slots, then the plan swapped in; requests start in the swap superframe.
  task automatic swap_with_requests();
    start_pulses(40, IDLE_SLOTS * 8);
    commit_and_swap();
    set_requests(100);
  endtask

  // LAST DWELL ENDS EARLY
  // Beam 2k+2 has offset k and carrier 3 ends with a dwell that has no data part, so DE is slot 18 + k.
  task automatic idle_last_dwell_early();
    int first_sf;
    idle_beams();
    for (int k = 0; k < 4; k++) write_reg(REG_OFFSET_BASE + 2 * k + 2, k);
    two_dwells(10, 2, '{8, 8, 8, 8}, 2);
    add_dwell(3, 7, 2, 3);
    write_plans();
    swap_with_requests();
    first_sf = model.sf_count - 1;
    for (int k = 0; k < 4; k++) begin
      queue_frame(2 * k + 1, 10 + k, 4);
      queue_frame(2 * k + 2, 20 + k, 3);
    end
    wait_pulses(3);
    cycles(LATENCY + 2);
    for (int sf = first_sf; sf < first_sf + 3; sf++) begin
      for (int k = 0; k < 4; k++) expect_idle_tail(k, sf, 18 + k, sf != first_sf);
    end
    expect_delivered();
  endtask

  // PLAN CUT BY SF_SLOTS
  // F is 14. It cuts the last data part of carriers 0 to 2, and carrier 2's last dwell starts past it. Carrier 3's
  // last dwell starts at slot 10 with a guard of 5, so it has no data part and DE stays at slot 10.
  task automatic idle_sf_slots();
    int first_sf;
    idle_beams();
    clear_plans();
    add_dwell(0, 1, 10, 2);
    add_dwell(0, 2, 8, 2);
    add_dwell(1, 3, 20, 2);
    add_dwell(2, 5, 16, 2);
    add_dwell(2, 6, 4, 0);
    add_dwell(3, 7, 10, 2);
    add_dwell(3, 8, 8, 5);
    write_plans();
    write_reg(REG_SF_SLOTS, 14);
    swap_with_requests();
    first_sf = model.sf_count - 1;
    queue_frame(1, 10, 4);
    queue_frame(2, 11, 2);
    queue_frame(3, 12, 6);
    queue_frame(5, 13, 8);
    queue_frame(7, 14, 4);
    wait_pulses(3);
    cycles(LATENCY + 2);
    for (int sf = first_sf; sf < first_sf + 3; sf++) begin
      for (int k = 0; k < 4; k++) expect_idle_tail(k, sf, (k == 3) ? 10 : 14, sf != first_sf);
    end
    expect_delivered();
  endtask

  // PULSE BEFORE THE LAST DWELL ENDS
  // DE is slot 24. The pulses come at word 3 of slot 20, at the last word of slot 23 and exactly at slot 24, so no
  // superframe of the window holds an idle word.
  task automatic idle_early_pulse();
    int first_sf;
    int periods[6] = '{163, 163, 191, 191, 192, 192};
    idle_beams();
    two_dwells(10, 2, '{14, 14, 14, 14}, 2);
    write_plans();
    swap_with_requests();
    first_sf = model.sf_count - 1;
    for (int k = 0; k < 4; k++) begin
      queue_frame(2 * k + 1, 10 + k, 4);
      queue_frame(2 * k + 1, 20 + k, 4);
      queue_frame(2 * k + 2, 30 + k, 6);
    end
    pulse_period = 0;
    foreach (periods[i]) begin
      pulse_next = model.pulse_cycle(model.sf_count - 1) + periods[i];
      wait_pulses(1);
    end
    set_requests(0);
    cycles(LATENCY + 2);
    for (int sf = first_sf; sf < first_sf + 6; sf++) begin
      for (int k = 0; k < 4; k++) begin
        if (superframe_cycles(sf) != periods[sf - first_sf]) model.fail("bench: pulse off its schedule");
        expect_idle_tail(k, sf, 24, sf != first_sf);
      end
    end
    start_pulses(8, IDLE_SLOTS * 8);
    wait_pulses(1);
    expect_delivered();
  endtask

  // BETWEEN A COMMIT AND ITS SWAP
  // Superframes of 12 slots, so the swap waits several of them; no plan has been swapped in since reset. Requests
  // start with the first superframe that begins after the commit has executed.
  task automatic idle_commit_wait();
    int first_sf = -1;
    int commit_sf;
    int swap_sf;
    int waited = 0;
    idle_beams();
    two_dwells(6, 2, '{4, 4, 4, 4}, 2);
    write_plans();
    start_pulses(40, 12 * 8);
    fork
      begin
        while (!model.pending || cycle <= model.commit_hi) @(posedge clk);
        wait_pulses(1);
        first_sf = model.sf_count - 1;
        set_requests(100);
      end
    join_none
    commit_and_swap();
    swap_sf = model.sf_count - 1;
    commit_sf = swap_sf;
    while (commit_sf > 0 && model.pulse_cycle(commit_sf - 1) > model.commit_hi) commit_sf--;
    for (int k = 0; k < 4; k++) begin
      queue_frame(2 * k + 1, 10 + k, 4);
      queue_frame(2 * k + 2, 20 + k, 2);
    end
    wait_pulses(2);
    cycles(LATENCY + 2);
    if (first_sf < commit_sf) model.fail("bench: requests began before the commit had executed");
    for (int sf = first_sf; sf < swap_sf; sf++) begin
      waited++;
      for (int k = 0; k < 4; k++) expect_all_idle(k, sf, sf != first_sf);
    end
    $display("idle: %0d superframes with requests between the commit and its swap", waited);
    if (waited < 3) model.fail("bench: fewer than three superframes between the commit and its swap");
    for (int sf = swap_sf; sf < swap_sf + 2; sf++) begin
      for (int k = 0; k < 4; k++) expect_idle_tail(k, sf, 10, 1'b1);
    end
    expect_delivered();
  endtask

  // FIRST SUPERFRAME AFTER A SWAP
  // Plan A fills the superframe. Plan B ends at slot 18 + 4k, so carrier 3 still has no idle word.
  task automatic idle_after_swap();
    int swap_sf;
    idle_beams();
    two_dwells(14, 2, '{16, 16, 16, 16}, 2);
    write_plans();
    swap_with_requests();
    for (int k = 0; k < 4; k++) begin
      queue_frame(2 * k + 1, 10 + k, 8);
      queue_frame(2 * k + 2, 20 + k, 6);
    end
    wait_pulses(1);

    clear_plans();
    for (int k = 0; k < 4; k++) begin
      add_dwell(k, 2 * k + 2, 8, 2);
      add_dwell(k, 2 * k + 1, 10 + 4 * k, 2);
    end
    write_plans();
    commit_and_swap();
    swap_sf = model.sf_count - 1;
    for (int k = 0; k < 4; k++) begin
      queue_frame(2 * k + 2, 30 + k, 4);
      queue_frame(2 * k + 1, 40 + k, 6);
    end
    wait_pulses(2);
    cycles(LATENCY + 2);
    for (int k = 0; k < 4; k++) begin
      expect_idle_tail(k, swap_sf - 1, IDLE_SLOTS, 1'b1);
      expect_idle_tail(k, swap_sf, 18 + 4 * k, 1'b1);
      expect_idle_tail(k, swap_sf + 1, 18 + 4 * k, 1'b1);
    end
    expect_delivered();
  endtask

  // NO PLAN COMMITTED
  // Shadows and plan entries are written but never committed.
  task automatic idle_no_plan();
    set_requests(100);
    start_pulses(200, 12 * 8);
    idle_beams();
    two_dwells(6, 2, '{4, 4, 4, 4}, 2);
    write_plans();
    write_reg(REG_SF_SLOTS, 10);
    read_check(REG_STATUS);
    wait_pulses(3);
    cycles(LATENCY + 2);
    for (int k = 0; k < 4; k++) begin
      expect_all_idle(k, -1, 1'b0);
      for (int sf = 0; sf < model.sf_count - 1; sf++) expect_all_idle(k, sf, 1'b1);
    end
    read_check(REG_STATUS);
  endtask

  // A plan that fills the superframe, swapped in with frames on every dwell. The task returns at word 3 of slot 20,
  // while a frame of the second data part is being sent.
  task automatic plan_before_reset();
    idle_beams();
    two_dwells(14, 2, '{16, 16, 16, 16}, 2);
    write_plans();
    swap_with_requests();
    for (int k = 0; k < 4; k++) begin
      queue_frame(2 * k + 1, 10 + k, 8);
      queue_frame(2 * k + 2, 20 + k, 6);
      queue_frame(2 * k + 2, 30 + k, 6);
    end
    wait_pulses(2);
    cycles(LATENCY + 2);
    for (int k = 0; k < 4; k++) expect_idle_tail(k, model.sf_count - 2, IDLE_SLOTS, 1'b1);
    while (cycle < model.pulse_cycle(model.sf_count - 1) + 8 * 20 + 3) @(posedge clk);
  endtask

  // CORE RESET IN MID-SUPERFRAME
  // Requests run through the reset and its release; after it every word is idle until a new plan is swapped in.
  task automatic idle_core_reset();
    plan_before_reset();
    reset_core(12);
    wait_pulses(3);
    cycles(LATENCY + 2);
    read_check(REG_STATUS);
    for (int k = 0; k < 4; k++) begin
      expect_all_idle(k, -1, 1'b0);
      for (int sf = 0; sf < model.sf_count - 1; sf++) expect_all_idle(k, sf, 1'b1);
    end

    // THE PLAN BACK
    idle_beams();
    write_plans();
    commit_and_swap();
    wait_pulses(2);
    cycles(LATENCY + 2);
    for (int k = 0; k < 4; k++) expect_idle_tail(k, model.sf_count - 2, IDLE_SLOTS, 1'b1);
  endtask

  // REQUEST IN THE FIRST CYCLE AFTER THE RESET
  // The core leaves reset at edge r + 1, where r is the first edge that samples rst_n high. A lone request at r or
  // r + 1 must go unanswered, and one at r + 2 must be answered with an idle word.
  task automatic idle_first_request();
    plan_before_reset();
    for (int delay = 0; delay < 3; delay++) begin
      longint release_edge;
      longint asked;
      @(negedge clk);
      rst_n = 1'b0;
      source_abort();
      set_requests(0);
      cycles(10);

      // RELEASE AND ONE REQUEST
      // rst_n rises just after edge r - 1, and each request is set just after the edge before its own.
      #1;
      rst_n = 1'b1;
      release_edge = cycle + 1;
      while (cycle < release_edge + delay - 1) begin
        @(posedge clk);
        #1;
      end
      foreach (request_percent[k]) request_percent[k] = 100;
      @(posedge clk);
      #1;
      asked = cycle;
      foreach (request_percent[k]) request_percent[k] = 0;
      if (model.core_leave_edge != release_edge + 1) model.fail("bench: the core leaves reset off the expected edge");
      cycles(LATENCY + 4);
      for (int k = 0; k < 4; k++) begin
        int answered = model.carriers[k].answered_words(-1);
        int seen = model.carriers[k].idle_words(-1);
        $display("idle: carrier %0d request at edge r + %0d: %0d answered, %0d idle", k, asked - release_edge,
                 answered, seen);
        if (answered != ((asked >= release_edge + 2) ? 1 : 0) || seen != answered) begin
          model.fail($sformatf("carrier %0d: lone request at edge r + %0d gave %0d answers and %0d idle words", k,
                               asked - release_edge, answered, seen));
        end
      end
    end

    // REQUESTS EVERY CYCLE
    set_requests(100);
    wait_pulses(2);
    cycles(LATENCY + 2);
    for (int k = 0; k < 4; k++) begin
      expect_all_idle(k, -1, 1'b0);
      expect_all_idle(k, 0, 1'b1);
    end
  endtask

  task automatic run_idle();
    int which = test_case;
    watchdog_limit = 20000;
    case (which)
      1: idle_last_dwell_early();
      2: idle_sf_slots();
      3: idle_early_pulse();
      4: idle_commit_wait();
      5: idle_after_swap();
      6: idle_no_plan();
      7: idle_core_reset();
      8: idle_first_request();
      default: finish_fail($sformatf("unknown case %0d", which));
    endcase
  endtask

  // FLOOD
  // Beams 20 to 27 take bursts of short frames faster than their dwells can send them, so their descriptor rings
  // fill. Every data part follows a guard of 3 slots, which the interface note asks for any queued frame to be
  // ready at the data start.
  localparam int FLOOD_BEAM = 20;          // first of eight beams, two a carrier
  localparam int FLOOD_SLOTS = 40;         // superframe: 36 slots of plan, then idle frames
  localparam int FLOOD_FRAMES = 640;
  localparam int EXPECT_ADMITTED = -1;
  localparam int EXPECT_EITHER = -2;       // admitted, or refused for its descriptor ring

  // Expected outcome of every frame offered, in the order of their first words.
  int flood_outcome[$];
  int flood_early_tlast = 0;            // frames shorter than their stated length
  int flood_late_tlast = 0;

  // Frames offered, counted from the port alone.
  longint port_frames = 0;
  bit port_inside = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_inside = 1'b0;
    end else if (in_tvalid && in_tready === 1'b1) begin
      if (!port_inside) port_frames++;
      port_inside = !in_tlast;
    end
  end

  function automatic void flood_frame(int beam, int slots, int words, int outcome);
    queue_frame(beam, 10 + flood_outcome.size() % 100, slots, words);
    flood_outcome.push_back(outcome);
    if (slots != 0 && words < 4 * slots) flood_early_tlast++;
    if (slots != 0 && words > 4 * slots) flood_late_tlast++;
  endfunction

  // Bursts of one to six frames a beam, beam after beam: mostly one-slot frames, frames of one word that are
  // padded to a slot, frames of 2 slots that fit only the longer data parts, and a few that the map or the length
  // rule refuses.
  function automatic void flood_offer();
    int beam = 0;
    int offered = 0;
    while (offered < FLOOD_FRAMES) begin
      int burst = rng.range(1, 6);
      for (int i = 0; i < burst; i++) begin
        int pick = rng.range(0, 99);
        int target = FLOOD_BEAM + beam;
        if (pick < 60) flood_frame(target, 1, 4, EXPECT_EITHER);
        else if (pick < 85) flood_frame(target, 1, 1, EXPECT_EITHER);
        else if (pick < 95) flood_frame(target, 2, 8, EXPECT_EITHER);
        else if (pick < 97) flood_frame(target, 3, 12, CNT_REFUSED_LENGTH);
        else flood_frame((pick == 97) ? FLOOD_BEAM + 8 : 100, 1, 4, CNT_REFUSED_MAP);
        offered++;
      end
      beam = (beam + 1) % 8;
    end
  endfunction

  function automatic int frames_sent();
    int count = 0;
    foreach (model.frames[i]) begin
      if (model.frames[i].fate == FATE_SENT || model.frames[i].fate == FATE_CUT) count++;
    end
    return count;
  endfunction

  function automatic int undecided_frames();
    int count = 0;
    foreach (model.frames[i]) if (model.frames[i].adm == ADM_MAYBE && model.frames[i].fate == FATE_QUEUED) count++;
    return count;
  endfunction

  // Superframes run until every frame the model knows to be admitted has left and a whole superframe sends none.
  task automatic flood_drain();
    for (int sf = 0; sf < 20; sf++) begin
      int sent_before = frames_sent();
      wait_pulses(1);
      if (frames_sent() == sent_before && model.undelivered() == 0) return;
    end
  endtask

  // Reads every counter and STATUS past the model's range check, so that the accounting reports every rule that
  // fails. The checked reads come after it.
  task automatic read_counters_unchecked(output logic [31:0] values[NUM_COUNTERS], output logic [31:0] status);
    bhs_ring_command commands[NUM_COUNTERS + 1];
    for (int i = 0; i <= NUM_COUNTERS; i++) begin
      commands[i] = ring_post(1'b1, (i == NUM_COUNTERS) ? REG_STATUS : REG_COUNTER_BASE + i);
      commands[i].optional = 1'b1;
    end
    foreach (commands[i]) begin
      ring_wait(commands[i], 3);
      if (commands[i].state == 3) model.fail("counter read refused");
      ring_wait(commands[i], 4);
    end
    for (int i = 0; i < NUM_COUNTERS; i++) values[i] = commands[i].answer;
    status = commands[NUM_COUNTERS].answer;
  endtask

  function automatic void flood_mismatch(string what, longint got, longint want);
    if (got != want) model.fail($sformatf("flood: %s is %0d, want %0d", what, got, want));
  endfunction

  // Frame accounting from the block's own counters once every frame has gone.
  function automatic void flood_accounting(logic [31:0] counters[NUM_COUNTERS], logic [31:0] status, int flushed,
                                           int dropped);
    int refused_by[5] = '{0, 0, 0, 0, 0};
    int expected_by[5] = '{0, 0, 0, 0, 0};
    int admitted = 0;
    int sent = 0;
    int model_flushed = 0;
    int model_dropped = 0;
    longint refusals = 0;

    // EVERY FRAME DECIDED
    if (flood_outcome.size() != model.frames.size() || port_frames != model.frames.size()) begin
      model.fail($sformatf("bench: %0d frames queued, %0d offered at the port, %0d in the model", flood_outcome.size(),
                           port_frames, model.frames.size()));
      return;
    end
    foreach (model.frames[i]) begin
      bhs_frame f = model.frames[i];
      int outcome = flood_outcome[i];
      if (outcome >= 0) expected_by[outcome]++;
      if (f.adm == ADM_MAYBE || f.fate == FATE_QUEUED) begin
        model.fail($sformatf("flood: %s left undecided (admission %s, fate %s)", f.name(), f.adm.name(), f.fate.name()));
        continue;
      end
      if (f.adm == ADM_NO) begin
        int reason = -1;
        for (int r = 0; r < 5; r++) if (f.reasons == (1 << r)) reason = r;
        if (reason < 0) begin
          model.fail($sformatf("bench: %s refused for no single reason (%b)", f.name(), f.reasons));
        end else if ((outcome == EXPECT_EITHER && reason != CNT_REFUSED_DESC) || outcome == EXPECT_ADMITTED ||
                     (outcome >= 0 && reason != outcome)) begin
          model.fail($sformatf("bench: %s refused by rule %0d, want %s", f.name(), reason + 1,
                               (outcome == EXPECT_ADMITTED) ? "admitted" : (outcome == EXPECT_EITHER) ? "rule 4" :
                               $sformatf("rule %0d", outcome + 1)));
        end else begin
          refused_by[reason]++;
        end
        continue;
      end
      if (outcome >= 0) model.fail($sformatf("bench: %s admitted, want refused by rule %0d", f.name(), outcome + 1));
      admitted++;
      if (f.fate == FATE_SENT || f.fate == FATE_CUT) sent++;
      if (f.fate == FATE_FLUSHED) model_flushed++;
      if (f.fate == FATE_DROPPED) model_dropped++;
    end
    if (refused_by[CNT_REFUSED_DESC] == 0) model.fail("bench: the flood filled no descriptor ring");
    if (model_flushed != flushed || model_dropped != dropped) begin
      model.fail($sformatf("bench: the model has %0d frames flushed and %0d dropped, want %0d and %0d", model_flushed,
                           model_dropped, flushed, dropped));
    end

    // THE BLOCK'S OWN COUNTS
    for (int r = CNT_REFUSED_MAP; r <= CNT_REFUSED_QUOTA; r++) refusals += counters[r];
    $display("flood: %0d offered, %0d admitted, %0d sent, %0d flushed, %0d dropped, %0d cut; %0d free cells", port_frames,
             counters[CNT_ADMITTED], counters[CNT_SENT], counters[CNT_FLUSHED], counters[CNT_DROPPED], counters[CNT_CUT],
             status[26:16]);
    $display("flood: refused %0d map, %0d length, %0d cells, %0d descriptor, %0d quota; %0d early and %0d late TLAST",
             counters[CNT_REFUSED_MAP], counters[CNT_REFUSED_LENGTH], counters[CNT_REFUSED_CELLS],
             counters[CNT_REFUSED_DESC], counters[CNT_REFUSED_QUOTA], counters[CNT_EARLY_TLAST], counters[CNT_LATE_TLAST]);
    flood_mismatch("ADMITTED plus the refusals against the frames offered", counters[CNT_ADMITTED] + refusals,
                   port_frames);
    flood_mismatch("SENT plus FLUSHED plus DROPPED against ADMITTED",
                   longint'(counters[CNT_SENT]) + counters[CNT_FLUSHED] + counters[CNT_DROPPED], counters[CNT_ADMITTED]);
    flood_mismatch("ADMITTED against the frames the model saw admitted", counters[CNT_ADMITTED], admitted);
    flood_mismatch("SENT against the frames seen on the carriers", counters[CNT_SENT], sent);
    flood_mismatch("FLUSHED", counters[CNT_FLUSHED], flushed);
    flood_mismatch("DROPPED", counters[CNT_DROPPED], dropped);
    flood_mismatch("CUT", counters[CNT_CUT], 0);
    flood_mismatch("REFUSED_MAP", counters[CNT_REFUSED_MAP], expected_by[CNT_REFUSED_MAP]);
    flood_mismatch("REFUSED_LENGTH", counters[CNT_REFUSED_LENGTH], expected_by[CNT_REFUSED_LENGTH]);
    flood_mismatch("REFUSED_CELLS", counters[CNT_REFUSED_CELLS], 0);
    flood_mismatch("REFUSED_DESC against the frames refused for a full ring", counters[CNT_REFUSED_DESC],
                   refused_by[CNT_REFUSED_DESC]);
    flood_mismatch("REFUSED_QUOTA", counters[CNT_REFUSED_QUOTA], expected_by[CNT_REFUSED_QUOTA]);
    flood_mismatch("EARLY_TLAST", counters[CNT_EARLY_TLAST], flood_early_tlast);
    flood_mismatch("LATE_TLAST", counters[CNT_LATE_TLAST], flood_late_tlast);
    flood_mismatch("free cells in STATUS", status[26:16], NUM_CELLS);
  endfunction

  task automatic run_flood();
    logic [31:0] counters[NUM_COUNTERS];
    logic [31:0] status;
    watchdog_limit = 20000;

    // BEAMS AND PLANS
    // Each carrier gives both of its beams a data part of 1 slot and one of 2 slots in every 18 slots.
    clear_plans();
    for (int k = 0; k < 4; k++) begin
      int first = FLOOD_BEAM + 2 * k;
      set_beam(first, k, 1'b1, 0, 2);
      set_beam(first + 1, k, 1'b1, 0, 2);
      for (int round = 0; round < 2; round++) begin
        add_dwell(k, first, 4, 3);
        add_dwell(k, first + 1, 5, 3);
        add_dwell(k, first + 1, 4, 3);
        add_dwell(k, first, 5, 3);
      end
    end
    write_plans();
    start_pulses(40, FLOOD_SLOTS * 8);
    commit_and_swap();

    // FLOOD AND DRAIN
    flood_offer();
    wait_source_idle();
    flood_drain();
    expect_delivered();
    $display("flood: %0d frames still possibly admitted after the drain", undecided_frames());

    // CLOSING FRAMES
    // One frame a beam on empty rings. Once it has left, every earlier frame of its beam is known to be sent or
    // refused.
    for (int b = 0; b < 8; b++) flood_frame(FLOOD_BEAM + b, 1, 4, EXPECT_ADMITTED);
    wait_source_idle();
    wait_pulses(2);
    expect_delivered();

    // FLUSH AND DROP
    // Carriers 2 and 3 stop in the idle slots while beam 27 queues six frames and beam 25 three of 2 slots. The swap
    // unmaps beam 27 and lowers the longest frame of beam 25 to 1 slot, and both carriers start again at its word 0.
    while (cycle < model.pulse_cycle(model.sf_count - 1) + 8 * 37) @(posedge clk);
    #1;
    request_percent[2] = 0;
    request_percent[3] = 0;
    for (int i = 0; i < 6; i++) flood_frame(FLOOD_BEAM + 7, 1, 4, EXPECT_ADMITTED);
    for (int i = 0; i < 3; i++) flood_frame(FLOOD_BEAM + 5, 2, 8, EXPECT_ADMITTED);
    wait_source_idle();
    write_reg(REG_MAP_BASE + FLOOD_BEAM + 7, 0);
    write_reg(REG_LONGEST_BASE + FLOOD_BEAM + 5, 1);
    write_plans();
    commit_and_swap();
    #1;
    request_percent[2] = 100;
    request_percent[3] = 100;

    // A frame of beam 25 after the dropped ones, and two that beam 27 now refuses.
    cycles(8);
    flood_frame(FLOOD_BEAM + 5, 1, 4, EXPECT_ADMITTED);
    flood_frame(FLOOD_BEAM + 7, 1, 4, CNT_REFUSED_MAP);
    flood_frame(FLOOD_BEAM + 7, 1, 1, CNT_REFUSED_MAP);
    wait_source_idle();
    wait_pulses(2);
    wait_drained();
    expect_delivered();

    // QUOTA
    // Carrier 0 stops in the idle slots and the quota drops to 10 cells. Of 14 one-cell frames of beam 20 the tenth
    // fills the quota exactly and the last four are refused for it. The fourth runs 2 words past its length.
    write_reg(REG_CELL_QUOTA, 10);
    cycles(CROSSING_BOUND + 8);
    while (cycle < model.pulse_cycle(model.sf_count - 1) + 8 * 37) @(posedge clk);
    #1;
    request_percent[0] = 0;
    for (int i = 0; i < 14; i++) flood_frame(FLOOD_BEAM, 1, (i == 3) ? 6 : 4, (i < 10) ? EXPECT_ADMITTED : CNT_REFUSED_QUOTA);
    wait_source_idle();
    wait_pulses(1);
    #1;
    request_percent[0] = 100;
    wait_pulses(3);
    expect_delivered();

    // ACCOUNTING
    read_counters_unchecked(counters, status);
    flood_accounting(counters, status, 6, 3);
    read_counters(counters);
    read_check(REG_STATUS);
  endtask

  // CORE RESET UNDER A FULL RING
  // Every ring slot carries a command for this node while rst_n falls at a given point of a clock period. Reads go to
  // unlisted addresses, each its own, so that a response given in place of another shows. In the write rounds the
  // commands after the fall write OFFSET[0] to OFFSET[19], which are read back once the stream has passed.
  localparam logic [15:0] UNLISTED_BASE = 16'h0800;
  int stream_address = 0;

  function automatic bit reads_due();
    foreach (ring_reads[i]) if (!ring_reads[i].optional) return 1'b1;
    return 1'b0;
  endfunction

  task automatic reset_in_stream(int length, int phase_percent, bit writes, int round);
    bhs_ring_command stream[$];
    bhs_ring_command marker;
    string kind = "reads";
    int after;
    if (writes) kind = "writes";
    after = int'(length * period_ns / 25.0) + 16;
    ring_read_limit = 64;
    $display("reset round %0d: rst_n low for %0d cycles from %0d%% of a clock period, %s after the fall", round, length,
             phase_percent, kind);

    // STREAM
    // The fall comes 12 to 29 ns after the marker is sampled, so the command after it may be sampled on either side
    // and every write is sampled after the fall.
    for (int i = 0; i < 6; i++) stream.push_back(ring_post(1'b1, UNLISTED_BASE + stream_address++));
    marker = stream[stream.size() - 1];
    stream.push_back(ring_post(1'b1, UNLISTED_BASE + stream_address++));
    for (int i = 0; i < after; i++) begin
      if (writes) stream.push_back(ring_post(1'b0, REG_OFFSET_BASE + i % 20, 1 + (20 * round + i) % 1000));
      else stream.push_back(ring_post(1'b1, UNLISTED_BASE + stream_address++));
    end

    // RESET
    while (marker.state < 1) @(negedge ring_clk);
    @(posedge clk);
    #(period_ns * phase_percent / 100.0);
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;

    // EVERY COMMAND DECIDED, EVERY ACCEPTED READ ANSWERED
    // Reads sampled before the fall may be lost. Those still waiting once the others are answered are dropped, or
    // they would hold back the reads that follow.
    foreach (stream[i]) ring_wait(stream[i], 2);
    for (int i = 0; i < 400 && reads_due(); i++) @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    while (ring_reads.size() != 0) begin
      if (!ring_reads[0].optional) break;
      ring_give_up(ring_reads.pop_front());
    end
    ring_read_limit = 5;
    if (writes) read_block(REG_OFFSET_BASE, 20);
    cycles(40);
  endtask

  // CORE RESET BEHIND HELD RESPONSES
  // Reads of distinct unlisted addresses fill the ring slots and a passing word fills every other slot, so a
  // response leaves only in the slot of an accepted read. A first short core reset makes the node take reads for a
  // few slots before any response is ready again, which holds the most responses that the ring allows in the
  // response FIFO, in the core and in the command FIFO. The reset under test falls in that state.
  bhs_ring_command stream[$];

  task automatic stream_reads(int slots);
    repeat (slots) begin
      while (ring_queue.size() < 4) stream.push_back(ring_post(1'b1, UNLISTED_BASE + stream_address++));
      @(posedge ring_clk);
    end
  endtask

  task automatic reset_behind_responses(int length, int phase_percent, int round);
    realtime fall;
    int waiting;
    int later = 0;
    int answered = 0;
    stream.delete();
    ring_read_limit = 64;
    ring_foreign_percent = 100;
    stream_reads(12);

    // RESPONSES HELD
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    stream_reads(20);
    waiting = ring_reads.size();
    if (waiting < 6) model.fail($sformatf("bench: only %0d reads wait for their responses before the reset", waiting));

    // RESET UNDER TEST
    @(posedge clk);
    #(period_ns * phase_percent / 100.0);
    rst_n = 1'b0;
    fall = $realtime;
    #(period_ns * length);
    rst_n = 1'b1;
    stream_reads(24);
    $display("reset round %0d: rst_n low for %0d cycles from %0d%% of a clock period, %0d reads unanswered at the fall",
             round, length, phase_percent, waiting);

    // PASSING WORDS ALONE FOR A WHILE
    foreach (stream[i]) ring_wait(stream[i], 2);
    repeat (30) @(posedge ring_clk);
    ring_foreign_percent = 30;

    // EVERY READ SAMPLED AFTER THE FALL ANSWERED
    for (int i = 0; i < 400 && reads_due(); i++) @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    foreach (stream[i]) begin
      if (stream[i].sampled_at < fall) continue;
      later++;
      if (stream[i].state == 4) answered++;
      else if (stream[i].state != 3) model.fail($sformatf("read of %h after the fall unanswered", stream[i].addr));
    end
    while (ring_reads.size() != 0) begin
      if (!ring_reads[0].optional) break;
      ring_give_up(ring_reads.pop_front());
    end
    $display("reset round %0d: %0d reads sampled after the fall, %0d answered, %0d reads lost in the reset", round,
             later, answered, reset_losses[core_falls]);
    ring_read_limit = 5;
    cycles(40);
  endtask

  task automatic run_reset_short();
    int round = 0;
    watchdog_limit = 30000;
    for (int length = 1; length <= 3; length++) begin
      for (int i = 0; i < 4; i++) begin
        reset_in_stream(length, rng.range(0, 99), i % 2 == 1, round);
        round++;
      end
    end
    for (int length = 1; length <= 3; length += 2) begin
      reset_behind_responses(length, rng.range(0, 99), round);
      round++;
    end
    read_check(REG_STATUS);
  endtask

  task automatic run_reset_long();
    watchdog_limit = 30000;
    for (int round = 0; round < 4; round++) reset_in_stream(rng.range(40, 80), rng.range(0, 99), round % 2 == 1, round);
    read_check(REG_STATUS);
  endtask

  // RING OUTPUT BETWEEN WORDS
  // Responses leave into an otherwise idle ring, alone and in bursts, and then among passing words.
  task automatic run_ring_hold();
    watchdog_limit = 20000;
    ring_hold_check = 1'b1;
    ring_foreign_percent = 0;
    repeat (20) @(posedge ring_clk);
    read_check(REG_ID);
    repeat (10) @(posedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      read_check(REG_COUNTER_BASE + i);
      repeat (i + 1) @(posedge ring_clk);
    end
    write_reg(REG_OFFSET_BASE + 3, 32'h155);
    read_block(REG_OFFSET_BASE, 12);
    repeat (20) @(posedge ring_clk);
    ring_foreign_percent = 40;
    read_block(REG_MAP_BASE, 12);
    read_check(REG_STATUS);
    repeat (20) @(posedge ring_clk);
  endtask

  // WALKS AND HAND-OVERS ON CARRIER 0
  // Pulses are held off from the commit until COMMIT_ROOM cycles after its latest execution, so the swap falls on
  // the same pulse for any swap distance up to that.
  localparam int COMMIT_ROOM = 1100;

  task automatic commit_with_room();
    int swaps_before = model.swaps;
    bhs_ring_command command;
    do begin
      command = ring_post(1'b0, REG_COMMIT, 1);
      ring_wait(command, 2);
    end while (command.state != 2);
    pulse_next = max2(pulse_next, command.t_sample + CROSSING_BOUND + COMMIT_ROOM);
    while (model.swaps == swaps_before) @(posedge clk);
  endtask

  // The beams are mapped and their frames queued under a plan that gives them no dwell. The case's plan then swaps
  // in, so its frames are ready from the swap superframe on.
  task automatic plan_for_frames(int period);
    clear_plans();
    write_plans();
    start_pulses(40, period);
    commit_with_room();
  endtask

  // Carriers 1 to 3 change beam at the swap, so that their first word shows it too.
  task automatic swap_case_plan();
    for (int k = 1; k < 4; k++) add_dwell(k, 126, 4, 1);
    write_plans();
    commit_with_room();
  endtask

  // The model's timeline of carrier 0, one data part at a time as beam:[DS,E)@sod.
  function automatic void expect_timeline(string want);
    bhs_timeline line = new();
    string got = "";
    line.build(model.active, 0);
    foreach (line.parts[p]) begin
      got = {got, (p == 0) ? "" : " ", $sformatf("%0d:[%0d,%0d)@%0d", line.parts[p].beam, line.parts[p].data_start,
                                                 line.parts[p].data_end, line.parts[p].sod_slot)};
    end
    $display("timeline of carrier 0: %s", got);
    if (got != want) model.fail($sformatf("bench: the model's timeline is %s, the interface gives %s", got, want));
  endfunction

  // Requests run every cycle, so word w of superframe sf is requested in cycle pulse + w.
  function automatic string sent_where(bhs_frame f);
    int seen_sf = 0;
    if (f.t_decision == NEVER) return "never sent";
    for (int p = 0; p < model.sf_count; p++) if (model.pulse_cycle(p) <= f.t_decision) seen_sf = p;
    return $sformatf("sent at word %0d of superframe %0d", f.t_decision - model.pulse_cycle(seen_sf), seen_sf);
  endfunction

  function automatic void expect_sent_at(int id, int sf, int slot);
    bhs_frame f = model.frames[id];
    if (f.t_decision != model.pulse_cycle(sf) + 8 * slot) begin
      model.fail($sformatf("%s %s, want slot %0d of superframe %0d", f.name(), sent_where(f), slot, sf));
    end
  endfunction

  // The frame must start at a slot boundary from first to last - 1 of superframe sf and end by slot last.
  function automatic int expect_sent_within(int id, int sf, int first, int last);
    bhs_frame f = model.frames[id];
    longint word = f.t_decision - model.pulse_cycle(sf);
    if (f.t_decision == NEVER || word < 8 * first || word % 8 != 0 || word / 8 + f.slots > last) begin
      model.fail($sformatf("%s %s, want it within slots %0d to %0d of superframe %0d", f.name(), sent_where(f), first,
                           last - 1, sf));
      return last;
    end
    return int'(word / 8) + f.slots;
  endfunction

  function automatic string set_slots(int first_id, int count, int sf);
    string text = "";
    for (int i = 0; i < count; i++) begin
      longint start = model.frames[first_id + i].t_decision;
      text = {text, (i == 0) ? "" : " ", (start == NEVER) ? "-" : $sformatf("%0d", (start - model.pulse_cycle(sf)) / 8)};
    end
    return text;
  endfunction

  task automatic drain_frames();
    for (int i = 0; i < 6 && model.undelivered() != 0; i++) wait_pulses(1);
    cycles(LATENCY + 2);
    expect_delivered();
  endtask

  // PLAN WALK
  // Superframes of 20 slots. Each case queues one frame a superframe for its last data part, and every frame must
  // leave at that part's data start.
  localparam int WALK_SUPERFRAMES = 3;

  task automatic run_walk();
    int first_id;
    int swap_sf;
    int frame_slots;
    int send_slot;
    if (test_case > 3) begin
      run_slot_walk();
      return;
    end
    watchdog_limit = 20000;
    clear_plans();
    case (test_case)
      // Sixteen dwells of zero slots between two data parts of beam 0
      1: begin
        set_beam(0, 0, 1'b1, 0, 8);
        set_beam(40, 0, 1'b1, 0, 8);
        frame_slots = 8;
        send_slot = 4;
      end

      // Offset dwells, three of them inside an earlier data part
      2: begin
        set_beam(0, 0, 1'b1, 0, 7);
        for (int b = 1; b <= 4; b++) set_beam(b, 0, 1'b1, 4, 8);
        frame_slots = 6;
        send_slot = 13;
      end

      // A zero-slot dwell ahead of a guarded first data part
      3: begin
        set_beam(0, 0, 1'b1, 0, 12);
        set_beam(37, 0, 1'b1, 0, 8);
        frame_slots = 9;
        send_slot = 3;
      end

      default: finish_fail($sformatf("unknown case %0d", test_case));
    endcase
    plan_for_frames(20 * 8);
    first_id = model.frames.size();
    for (int i = 0; i < WALK_SUPERFRAMES; i++) queue_frame(0, 20 + i, frame_slots);
    wait_source_idle();
    cycles(60);

    clear_plans();
    case (test_case)
      1: begin
        add_dwell(0, 0, 2, 0);
        for (int i = 0; i < 16; i++) add_dwell(0, 40, 0, 0);
        add_dwell(0, 0, 10, 2);
      end
      2: begin
        add_dwell(0, 1, 8, 0);
        add_dwell(0, 2, 1, 0);
        add_dwell(0, 3, 1, 1);
        add_dwell(0, 4, 1, 1);
        add_dwell(0, 1, 1, 1);
        add_dwell(0, 0, 7, 0);
      end
      default: begin
        add_dwell(0, 37, 0, 0);
        add_dwell(0, 0, 12, 3);
      end
    endcase
    swap_case_plan();
    swap_sf = model.sf_count - 1;
    case (test_case)
      1: expect_timeline("0:[0,2)@0 0:[4,12)@2");
      2: expect_timeline("1:[4,12)@4 2:[12,13)@12 0:[13,19)@13");
      default: expect_timeline("0:[3,12)@0");
    endcase

    // EVERY SUPERFRAME FROM THE SWAP ON
    wait_pulses(WALK_SUPERFRAMES + 1);
    cycles(LATENCY + 2);
    for (int i = 0; i < WALK_SUPERFRAMES; i++) expect_sent_at(first_id + i, swap_sf + i, send_slot);
    expect_delivered();
  endtask

  // SLOT LISTS ON CARRIER 0
  // Cases 4 and up check every word of carrier 0 against a slot list, from the swap superframe on. Most parts of
  // these plans have no guard, so a data part slot may hold a dummy in place of the beam's next frame. The model
  // holds each such dummy to the lookahead bound.
  localparam int SLOT_SUPERFRAMES = 4;     // the swap superframe and three after it

  typedef enum int {
    SLOT_GUARD,
    SLOT_PART,
    SLOT_IDLE
  } slot_kind_e;

  typedef struct {
    slot_kind_e kind;
    int beam;
    logic [127:0] also;    // other beams a guard word may carry
    bit sod;
    int part_end;          // first slot after the data part
  } walk_slot_t;

  walk_slot_t walk_slots[$];
  walk_slot_t walk_derived[$];
  int walk_offsets[int];
  int walk_frame_slots[int];
  int walk_parts[int];               // data parts of each beam in one superframe
  int walk_queued[128][$];           // frames not yet seen on carrier 0, in queue order
  int walk_first_sf = 0;
  int walk_last_sf = -1;
  int walk_words[int];
  string walk_seen[int];
  int walk_frame = -1;
  int walk_index = 0;
  int walk_modcod = 16;
  int walk_sf_limit = 0;                   // F, 0 for none
  localparam int WALK_FRAMES_MAX = 8;      // queued frames per beam, inside its descriptor ring

  task automatic walk_beam(int beam, int offset, int frame_slots);
    set_beam(beam, 0, 1'b1, offset, frame_slots);
    walk_offsets[beam] = offset;
    walk_frame_slots[beam] = frame_slots;
  endtask

  function automatic void walk_expect(slot_kind_e kind, int beam, int count, bit sod, logic [127:0] also = '0);
    int first = walk_slots.size();
    for (int i = 0; i < count; i++) begin
      walk_slot_t slot;
      slot.kind = kind;
      slot.beam = beam;
      slot.also = also;
      slot.sod = sod && (i == 0);
      slot.part_end = (kind == SLOT_PART) ? first + count : 0;
      walk_slots.push_back(slot);
    end
  endfunction

  function automatic string slot_text(walk_slot_t slot);
    string text;
    case (slot.kind)
      SLOT_IDLE: text = "idle";
      SLOT_GUARD: begin
        text = $sformatf("guard of beam %0d", slot.beam);
        for (int b = 0; b < 128; b++) if (slot.also[b]) text = {text, $sformatf(" or %0d", b)};
      end
      default: text = $sformatf("data part of beam %0d up to slot %0d", slot.beam, slot.part_end);
    endcase
    return slot.sod ? {text, " with sod"} : text;
  endfunction

  // Slot list of carrier 0 from its plan and the offsets, by the timeline formulas of the interface. Returns the
  // data parts in the model's notation.
  function automatic string walk_derive(int sf_slots);
    int nominal = 0;
    int data_end = 0;
    logic [127:0] skipped = '0;
    string parts = "";
    walk_derived.delete();
    walk_parts.delete();
    foreach (plans[0][e]) begin
      dwell_t entry = plans[0][e];
      int start = nominal + walk_offsets[entry.beam];
      int stop = (walk_sf_limit != 0) ? int'(min2(start + entry.dwell, walk_sf_limit)) : start + entry.dwell;
      int data_start = int'(max2(start + entry.guard, data_end));
      if (stop > data_start) begin
        int sod = int'(max2(start, data_end));
        for (int s = data_end; s < stop; s++) begin
          walk_slot_t slot;
          slot.kind = (s < data_start) ? SLOT_GUARD : SLOT_PART;
          slot.beam = entry.beam;
          slot.also = (s < data_start) ? skipped : '0;
          slot.sod = (s == sod);
          slot.part_end = (s < data_start) ? 0 : stop;
          walk_derived.push_back(slot);
        end
        parts = {parts, (parts == "") ? "" : " ", $sformatf("%0d:[%0d,%0d)@%0d", entry.beam, data_start, stop, sod)};
        // In case 6 a part with fewer than 2 guard slots after any overlap gets no frame, because the interface
        // note does not have the frame ready at its data start, so it may wait there for ever.
        if (test_case != 6 || data_start - sod >= 2) begin
          if (walk_parts.exists(entry.beam)) walk_parts[entry.beam] += 1;
          else walk_parts[entry.beam] = 1;
        end
        data_end = stop;
        skipped = '0;
      end else begin
        skipped[entry.beam] = 1'b1;
      end
      nominal += entry.dwell;
    end
    while (walk_derived.size() < sf_slots) begin
      walk_slot_t slot;
      slot.kind = SLOT_IDLE;
      slot.beam = 0;
      slot.also = '0;
      slot.sod = 1'b0;
      slot.part_end = 0;
      walk_derived.push_back(slot);
    end
    return parts;
  endfunction

  function automatic void walk_compare_lists();
    if (walk_slots.size() != walk_derived.size()) begin
      model.fail($sformatf("bench: the stated list has %0d slots, the formulas give %0d", walk_slots.size(),
                           walk_derived.size()));
      return;
    end
    foreach (walk_slots[s]) begin
      if (slot_text(walk_slots[s]) != slot_text(walk_derived[s])) begin
        model.fail($sformatf("bench: slot %0d is stated as %s, the formulas give %s", s, slot_text(walk_slots[s]),
                             slot_text(walk_derived[s])));
        return;
      end
    end
  endfunction

  // Tops every beam up to one frame for each of its data parts. The source is idle first, so the frame numbers
  // of the model follow the order of the queue.
  task automatic walk_top_up();
    wait_source_idle();
    foreach (walk_parts[b]) begin
      for (int i = walk_queued[b].size(); i < walk_parts[b] && i < WALK_FRAMES_MAX; i++) begin
        walk_queued[b].push_back(model.frames.size() + source_queue.size());
        queue_frame(b, walk_modcod, walk_frame_slots[b]);
        walk_modcod = (walk_modcod + 1) % 128;
      end
    end
  endtask

  // Word of carrier 0 answered in cycle n. Requests run every cycle, so the word number follows from the pulse.
  function automatic void walk_check_word(longint n);
    int sf = -1;
    longint word;
    int slot;
    int phase;
    walk_slot_t want;
    string mark;
    string got;
    string wanted;
    bit want_sod;
    bit want_sof = 1'b0;
    logic [1:0] want_kind = KIND_DUMMY;
    logic [6:0] want_beam = '0;
    logic [6:0] want_modcod = '0;
    logic [31:0] want_data = '0;

    for (int p = model.sf_count - 1; p >= 0; p--) begin
      if (model.pulse_cycle(p) <= n - LATENCY) begin
        sf = p;
        break;
      end
    end
    if (sf < walk_first_sf || sf > walk_last_sf) return;
    word = n - LATENCY - model.pulse_cycle(sf);
    slot = int'(word / 8);
    phase = int'(word % 8);
    if (walk_words.exists(sf)) walk_words[sf] += 1;
    else walk_words[sf] = 1;
    if (car_valid[0] !== 1'b1) begin
      model.fail($sformatf("carrier 0: slot %0d of superframe %0d, word %0d: no answer", slot, sf, phase));
      return;
    end
    if (slot >= walk_slots.size()) begin
      model.fail($sformatf("carrier 0: slot %0d of superframe %0d lies past the slot list", slot, sf));
      return;
    end
    want = walk_slots[slot];
    if (word == 0 && walk_frame >= 0) begin
      model.fail($sformatf("carrier 0: %s still in progress at the pulse of superframe %0d",
                           model.frames[walk_frame].name(), sf));
      walk_frame = -1;
    end

    // EXPECTED WORD
    want_sod = want.sod && (phase == 0);
    mark = ".";
    case (want.kind)
      SLOT_IDLE: begin
        want_kind = IDLE_KIND;
        want_sof = (phase == 0);
        mark = "i";
      end
      SLOT_GUARD: begin
        want_kind = KIND_GUARD;
        want_beam = 7'(want.beam);
        if (car_beam[0] !== want_beam && want.also[car_beam[0]] === 1'b1) want_beam = car_beam[0];
        mark = "g";
      end
      default: begin
        if (phase == 0 && walk_frame < 0 && car_kind[0] === KIND_DATA) begin
          if (walk_queued[want.beam].size() == 0) begin
            model.fail($sformatf("carrier 0: slot %0d of superframe %0d starts a frame, but beam %0d has none queued",
                                 slot, sf, want.beam));
            return;
          end
          walk_frame = walk_queued[want.beam].pop_front();
          walk_index = 0;
          if (slot + model.frames[walk_frame].slots > want.part_end) begin
            model.fail($sformatf("carrier 0: %s starts at slot %0d of superframe %0d and runs past slot %0d",
                                 model.frames[walk_frame].name(), slot, sf, want.part_end - 1));
          end
        end
        want_beam = 7'(want.beam);
        if (walk_frame >= 0) begin
          bhs_frame f = model.frames[walk_frame];
          want_kind = KIND_DATA;
          want_sof = (walk_index == 0);
          want_modcod = 7'(f.modcod);
          want_data = payload_word(f.beam, f.seq, walk_index);
          mark = (walk_index == 0) ? "F" : "f";
          walk_index++;
          if (walk_index == 8 * f.slots) walk_frame = -1;
        end else begin
          want_sof = (phase == 0);
          mark = "d";
        end
      end
    endcase
    if (!walk_seen.exists(sf)) walk_seen[sf] = "";

    // COMPARE
    if (car_data[0] !== want_data || car_sosf[0] !== (word == 0) || car_sod[0] !== want_sod ||
        car_sof[0] !== want_sof || car_kind[0] !== want_kind || car_beam[0] !== want_beam ||
        car_modcod[0] !== want_modcod) begin
      got = $sformatf("kind %0d beam %0d sod %b sof %b sosf %b modcod %0d data %h", car_kind[0], car_beam[0],
                      car_sod[0], car_sof[0], car_sosf[0], car_modcod[0], car_data[0]);
      wanted = $sformatf("kind %0d beam %0d sod %b sof %b sosf %b modcod %0d data %h", want_kind, want_beam, want_sod,
                         want_sof, word == 0, want_modcod, want_data);
      model.fail($sformatf("carrier 0: slot %0d of superframe %0d (%s), word %0d: got %s, want %s; slots before it %s",
                           slot, sf, slot_text(want), phase, got, wanted, walk_seen[sf]));
    end else if (phase == 0) begin
      walk_seen[sf] = {walk_seen[sf], mark};
    end
  endfunction

  // Frames that the checked superframes left queued leave under a plan of one dwell per beam at offset 0, each with
  // 3 guard slots. A part with fewer than 2 guard slots after its sod need not send a frame, so one may wait there
  // for ever, and this plan is where every frame must still be sent.
  task automatic walk_drain(int sf_slots);
    int drain_slots = 0;
    clear_plans();
    foreach (walk_queued[b]) begin
      if (walk_queued[b].size() != 0) begin
        add_dwell(0, b, 3 + 3 * walk_queued[b].size() * walk_frame_slots[b], 3);
        drain_slots += plans[0][$].dwell;
      end
    end
    if (plans[0].size() != 0) begin
      pulse_period = 8 * int'(max2(sf_slots, drain_slots + 2));
      watchdog_limit = cycle + 20000 + 8 * pulse_period;
      foreach (plans[0][e]) set_beam(plans[0][e].beam, 0, 1'b1, 0, walk_frame_slots[plans[0][e].beam]);
      write_reg(REG_SF_SLOTS, 0);
      swap_case_plan();
    end
    drain_frames();
  endtask

  // RANDOM PLANS
  // Cases 10 to 13 draw carrier 0's plan from the case number and +seed, and the slot list comes from the
  // derivation alone. Most rows either end inside DE or place a short part at DE or close to it, and a beam's
  // offset is fixed by the first row that uses it. Runs of rows inside DE between short parts are what a walker
  // holding a few parts falls behind on.
  dwell_t walk_random_rows[$];

  task automatic walk_random_plan(output int sf_slots);
    bhs_random pick = new(seed * 1000 + test_case);
    int beams = pick.range(4, NUM_BEAMS);
    int rows = pick.chance(50) ? PLAN_ENTRIES : pick.range(1, PLAN_ENTRIES);
    int gaps[8] = '{-2, -1, 0, 0, 0, 1, 2, 6};
    int offset[NUM_BEAMS];
    int candidates[$];
    int unused[$];
    int nominal = 0;
    int data_end = 0;
    int busy_rows = 0;
    int parts = 0;
    int shortest[int];
    bit tight[int];
    int plan_end;

    // ROWS
    foreach (offset[b]) offset[b] = -1;
    clear_plans();
    for (int row = 0; row < rows; row++) begin
      int size = pick.range(0, 99);
      int mode = pick.range(0, 99);
      int dwell;
      int guard;
      int gap;
      int beam = -1;
      int start;
      if (size < 10) dwell = 0;
      else if (size < 75) dwell = pick.range(1, 3);
      else if (size < 95) dwell = pick.range(4, 12);
      else dwell = pick.range(20, 200);
      guard = pick.chance(50) ? 0 : pick.range(1, 4);
      candidates.delete();
      unused.delete();
      for (int b = 0; b < beams; b++) if (offset[b] < 0) unused.push_back(b);

      if (mode < 70) begin
        for (int b = 0; b < beams; b++) begin
          if (offset[b] >= 0 && nominal + offset[b] + dwell <= data_end) candidates.push_back(b);
        end
        if (candidates.size() != 0) begin
          beam = candidates[pick.range(0, candidates.size() - 1)];
        end else if (unused.size() != 0 && data_end - nominal - dwell >= 0) begin
          beam = unused[pick.range(0, unused.size() - 1)];
          offset[beam] = pick.range(0, int'(min2(1023, data_end - nominal - dwell)));
        end
      end else if (mode < 95) begin
        // A negative gap starts the dwell inside the last part, with its guard used up there.
        gap = gaps[pick.range(0, 7)];
        dwell = (gap < 0) ? 1 - gap : 1;
        guard = (gap < 0) ? pick.range(0, -gap) : 0;
        for (int b = 0; b < beams; b++) begin
          if (offset[b] >= 0 && nominal + offset[b] == data_end + gap) candidates.push_back(b);
        end
        if (candidates.size() != 0) begin
          beam = candidates[pick.range(0, candidates.size() - 1)];
        end else if (unused.size() != 0 && data_end + gap - nominal >= 0 && data_end + gap - nominal <= 1023) begin
          beam = unused[pick.range(0, unused.size() - 1)];
          offset[beam] = data_end + gap - nominal;
        end
      end
      if (beam < 0) begin
        beam = pick.range(0, beams - 1);
        if (offset[beam] < 0) offset[beam] = pick.range(0, 1023);
      end

      add_dwell(0, beam, dwell, guard);
      start = nominal + offset[beam];
      if (start + dwell > max2(start + guard, data_end)) data_end = start + dwell;
      nominal += dwell;
      if (dwell > 0) busy_rows++;
    end
    for (int b = 0; b < beams; b++) walk_offsets[b] = (offset[b] < 0) ? pick.range(0, 1023) : offset[b];

    // SUPERFRAME JUST PAST THE LAST PART, SOMETIMES CUT BY F
    void'(walk_derive(0));
    plan_end = walk_derived.size();
    if (plan_end > 1 && pick.chance(30)) begin
      walk_sf_limit = pick.range(int'(max2(1, plan_end - 20)), plan_end);
      void'(walk_derive(0));
      plan_end = walk_derived.size();
    end
    sf_slots = int'(max2(16, plan_end + pick.range(1, 8)));

    // FRAME LENGTHS
    // Where a beam has a part with fewer than 2 guard slots after its sod, its frames stay 2 slots under its
    // shortest part, taken as the most that such a part can lose at its start.
    foreach (walk_derived[s]) begin
      walk_slot_t slot = walk_derived[s];
      int length = slot.part_end - s;
      if (slot.kind == SLOT_PART && (s == 0 || walk_derived[s - 1].part_end != slot.part_end)) begin
        parts++;
        if (!shortest.exists(slot.beam) || length < shortest[slot.beam]) shortest[slot.beam] = length;
        if (slot.sod || (s > 0 && walk_derived[s - 1].sod)) tight[slot.beam] = 1'b1;
      end
    end
    for (int b = 0; b < beams; b++) begin
      int limit = 1;
      if (shortest.exists(b)) limit = tight.exists(b) ? shortest[b] - 2 : shortest[b];
      walk_beam(b, walk_offsets[b], (limit > 1) ? pick.range(1, int'(min2(3, limit))) : 1);
    end
    $display("walk: random plan of %0d rows on %0d beams, %0d parts, %0d rows with D > 0 inside DE, F = %0d, %0d slots",
             rows, beams, parts, busy_rows - parts, walk_sf_limit, sf_slots);
    walk_random_rows = plans[0];
  endtask

  task automatic run_slot_walk();
    int sf_slots;
    int swap_sf;
    bit crowded = 1'b0;
    string parts;
    int runs[12] = '{0, 12, 3, 0, 0, 17, 5, 10, 1, 24, 0, 44};
    int guards[12] = '{0, 0, 2, 0, 0, 1, 0, 3, 0, 0, 0, 2};
    clear_plans();
    walk_slots.delete();
    walk_offsets.delete();
    walk_frame_slots.delete();
    walk_sf_limit = 0;
    case (test_case)
      // Five one-slot parts of beam 0 with runs of five zero-slot dwells of beam 40 between them
      4: begin
        walk_beam(0, 0, 1);
        walk_beam(40, 0, 1);
        sf_slots = 20;
      end

      // Thirty dwells of beam 3 inside the offset parts of beams 0 to 2 and none of their own
      5: begin
        walk_beam(0, 30, 2);
        walk_beam(1, 30, 1);
        walk_beam(2, 30, 1);
        walk_beam(3, 0, 1);
        walk_beam(4, 0, 1);
        sf_slots = 40;
      end

      // All 128 entries: twelve one-slot parts of beams 1 to 12, some behind guards, with runs of 0 to 44
      // zero-slot dwells of beams 40 to 43 ahead of them
      6: begin
        for (int b = 1; b <= 12; b++) walk_beam(b, 0, 1);
        for (int b = 40; b <= 43; b++) walk_beam(b, 0, 1);
        sf_slots = 96;
      end

      // Five 1-slot parts of beam 5 at offset 1023, then 122 dwells of beam 6 that end by the fifth part's end, and
      // a 1-slot part of beam 6 right after it
      7: begin
        walk_beam(5, 1023, 1);
        walk_beam(6, 0, 1);
        sf_slots = 1032;
      end

      // Beams 0 to 39 at offsets 80 down to 2 with one 1-slot dwell each, and two 1-slot dwells of beam 40 at offset 0
      // ahead of every one but the first
      8: begin
        for (int b = 0; b < 40; b++) walk_beam(b, 80 - 2 * b, 1);
        walk_beam(40, 0, 1);
        sf_slots = 124;
      end

      // A part 928 slots after the one before, then 1-slot parts after runs of dwells that end inside DE, at gaps of
      // 0, 1, 6, 7 and 8 slots, and two parts whose sod an overlap moved
      9: begin
        walk_beam(10, 1000, 4);
        walk_beam(12, 1020, 6);
        for (int b = 13; b <= 15; b++) walk_beam(b, 1020, 1);
        walk_beam(20, 1008, 1);
        walk_beam(21, 999, 1);
        walk_beam(22, 989, 1);
        walk_beam(23, 968, 1);
        walk_beam(24, 944, 1);
        walk_beam(30, 944, 2);
        walk_beam(31, 939, 2);
        walk_beam(32, 935, 1);
        walk_beam(43, 929, 1);
        walk_beam(44, 80, 1);
        walk_beam(45, 0, 1);
        sf_slots = 2088;
      end

      // SF_SLOTS of 60 in a superframe of 66 slots
      14: begin
        walk_beam(1, 10, 3);
        walk_beam(2, 30, 2);
        walk_beam(3, 0, 1);
        walk_beam(4, 20, 2);
        walk_beam(5, 5, 1);
        walk_sf_limit = 60;
        sf_slots = 66;
      end

      10, 11, 12, 13: walk_random_plan(sf_slots);

      default: finish_fail($sformatf("unknown case %0d", test_case));
    endcase
    watchdog_limit = cycle + 10000 + 2 * COMMIT_ROOM + 14 * 8 * sf_slots;
    plan_for_frames(8 * sf_slots);

    // PLAN AND SLOT LIST
    clear_plans();
    case (test_case)
      4: begin
        add_dwell(0, 0, 1, 0);
        for (int run = 0; run < 4; run++) begin
          for (int i = 0; i < 5; i++) add_dwell(0, 40, 0, 0);
          add_dwell(0, 0, 1, 0);
        end
        for (int p = 0; p < 5; p++) walk_expect(SLOT_PART, 0, 1, 1'b1);
        walk_expect(SLOT_IDLE, 0, 15, 1'b0);
      end
      5: begin
        add_dwell(0, 0, 2, 0);
        add_dwell(0, 1, 1, 0);
        add_dwell(0, 2, 1, 0);
        for (int i = 0; i < 30; i++) add_dwell(0, 3, 1, 0);
        add_dwell(0, 4, 1, 0);
        walk_expect(SLOT_GUARD, 0, 30, 1'b0);
        walk_expect(SLOT_PART, 0, 2, 1'b1);
        walk_expect(SLOT_PART, 1, 1, 1'b1);
        walk_expect(SLOT_PART, 2, 1, 1'b1);
        walk_expect(SLOT_PART, 4, 1, 1'b1);
        walk_expect(SLOT_IDLE, 0, 5, 1'b0);
      end

      // Rows 5 to 125 have D = 8 and row 126 has D = 55, so rows 5 to 126 add 1,023 slots to T.
      //   row  beam  off   D   T     S     E     DS    DE    data part
      //   0    5     1023  1   0     1023  1024  1023  1024  [1023, 1024)
      //   1    5     1023  1   1     1024  1025  1024  1025  [1024, 1025)
      //   2    5     1023  1   2     1025  1026  1025  1026  [1025, 1026)
      //   3    5     1023  1   3     1026  1027  1026  1027  [1026, 1027)
      //   4    5     1023  1   4     1027  1028  1027  1028  [1027, 1028)
      //   5    6     0     8   5     5     13    1028  1028  none
      //   126  6     0     55  973   973   1028  1028  1028  none, E = DE
      //   127  6     0     3   1028  1028  1031  1030  1031  [1030, 1031), sod at 1028
      // Rows 6 to 125 end at 21 to 973, inside DE = 1028 as well. Slots 0 to 1022 are guard slots of beam 5, 1028 and
      // 1029 guard slots of beam 6, and 1031 is idle. Row 127 has 2 guard slots after DE, so its frame is ready at DS.
      7: begin
        for (int row = 0; row < 5; row++) add_dwell(0, 5, 1, 0);
        for (int row = 5; row < 126; row++) add_dwell(0, 6, 8, 0);
        add_dwell(0, 6, 55, 0);
        add_dwell(0, 6, 3, 2);
        walk_expect(SLOT_GUARD, 5, 1023, 1'b0);
        for (int p = 0; p < 5; p++) walk_expect(SLOT_PART, 5, 1, 1'b1);
        walk_expect(SLOT_GUARD, 6, 2, 1'b1);
        walk_slots[1028].also[6] = 1'b1;
        walk_slots[1029].also[6] = 1'b1;
        walk_expect(SLOT_PART, 6, 1, 1'b0);
        walk_expect(SLOT_IDLE, 0, 1, 1'b0);
      end

      // Rows 3k - 2 and 3k - 1 (beam 40) end at slots 3k - 1 and 3k, inside DE = 80 + k, so they have no part. Row 3k
      // (beam k) has S = 3k + 80 - 2k = DE, so DS = sod = 80 + k and E = 81 + k. The parts fill slots 80 to 119 back
      // to back.
      8: begin
        add_dwell(0, 0, 1, 0);
        for (int b = 1; b < 40; b++) begin
          add_dwell(0, 40, 1, 0);
          add_dwell(0, 40, 1, 0);
          add_dwell(0, b, 1, 0);
        end
        walk_expect(SLOT_GUARD, 0, 80, 1'b0);
        for (int b = 0; b < 40; b++) walk_expect(SLOT_PART, b, 1, 1'b1);
        walk_expect(SLOT_IDLE, 0, 4, 1'b0);
      end

      //   row    beam   off   D    G  T     S     E     DS    DE    data part
      //   0      10     1000  20   0  0     1000  1020  1000  1020  [1000, 1020)
      //   1-3    45     0     500, 300, 100   S = T = 20, 520, 820 and E up to 920, none
      //   4-11   44     80    1    0  920   1000  1001  .     1020  none, S up to 1007 inside part 0
      //   12     12     1020  90   0  928   1948  2038  1948  2038  [1948, 2038), 928 slots after DE
      //   13-15  13-15  1020  1    0  1018  2038  2039  2038  2039  [2038, 2039) to [2040, 2041)
      //   16-27  43     929   1    0  1021  1950  1951  .     2041  none, S up to 1961 inside part 12
      //   28     20     1008  1    0  1033  2041  2042  2041  2042  [2041, 2042), gap 0
      //   29-38  43     929   1    0  1034  1963  1964  .     2042  none
      //   39     21     999   1    0  1044  2043  2044  2043  2044  [2043, 2044), gap 1
      //   40-55  43     929   1    0  1045  1974  1975  .     2044  none
      //   56     22     989   1    0  1061  2050  2051  2050  2051  [2050, 2051), gap 6
      //   57-70  43     929   2    0  1062  1991  1993  .     2051  none, E up to 2019
      //   71     23     968   1    0  1090  2058  2059  2058  2059  [2058, 2059), gap 7
      //   72-87  43     929   2    0  1091  2020  2022  .     2059  none, E up to 2052
      //   88     24     944   1    0  1123  2067  2068  2067  2068  [2067, 2068), gap 8
      //   89     30     944   8    0  1124  2068  2076  2068  2076  [2068, 2076)
      //   90     31     939   9    7  1132  2071  2080  2078  2080  [2078, 2080), sod at 2076
      //   91     32     935   7    2  1141  2076  2083  2080  2083  [2080, 2083), sod at 2080
      // Row 90 starts 5 slots inside row 89's part, so 2 of its 7 guard slots are left after the moved sod. Row 91
      // starts 4 slots inside row 90's part with G = 2, so its data starts at the moved sod. Guard slots may carry
      // the beams of the runs ahead of them.
      9: begin
        int gap_beams[5] = '{20, 21, 22, 23, 24};
        int gap_slots[5] = '{0, 1, 6, 7, 8};
        int run_rows[5] = '{12, 10, 16, 14, 16};
        int run_dwell[5] = '{1, 1, 1, 2, 2};
        add_dwell(0, 10, 20, 0);
        add_dwell(0, 45, 500, 0);
        add_dwell(0, 45, 300, 0);
        add_dwell(0, 45, 100, 0);
        for (int row = 4; row < 12; row++) add_dwell(0, 44, 1, 0);
        add_dwell(0, 12, 90, 0);
        for (int b = 13; b <= 15; b++) add_dwell(0, b, 1, 0);
        foreach (gap_beams[i]) begin
          for (int row = 0; row < run_rows[i]; row++) add_dwell(0, 43, run_dwell[i], 0);
          add_dwell(0, gap_beams[i], 1, 0);
        end
        add_dwell(0, 30, 8, 0);
        add_dwell(0, 31, 9, 7);
        add_dwell(0, 32, 7, 2);

        walk_expect(SLOT_GUARD, 10, 1000, 1'b0);
        walk_expect(SLOT_PART, 10, 20, 1'b1);
        walk_expect(SLOT_GUARD, 12, 928, 1'b0, (128'd1 << 44) | (128'd1 << 45));
        walk_expect(SLOT_PART, 12, 90, 1'b1);
        for (int b = 13; b <= 15; b++) walk_expect(SLOT_PART, b, 1, 1'b1);
        foreach (gap_beams[i]) begin
          walk_expect(SLOT_GUARD, gap_beams[i], gap_slots[i], 1'b0, 128'd1 << 43);
          walk_expect(SLOT_PART, gap_beams[i], 1, 1'b1);
        end
        walk_expect(SLOT_PART, 30, 8, 1'b1);
        walk_expect(SLOT_GUARD, 31, 2, 1'b1);
        walk_expect(SLOT_PART, 31, 2, 1'b0);
        walk_expect(SLOT_PART, 32, 3, 1'b1);
        walk_expect(SLOT_IDLE, 0, 5, 1'b0);
      end

      //   row  beam  off  D   G  T   S   S + D  E   DS  DE  data part
      //   0    1     10   12  2  0   10  22     22  12  22  [12, 22), sod at 10
      //   1    3     0    4   0  12  12  16     16  .   22  none
      //   2    2     30   10  1  16  46  56     56  47  56  [47, 56), sod at 46
      //   3    5     5    8   3  26  31  39     39  .   56  none
      //   4    4     20   20  2  34  54  74     60  56  60  [56, 60), sod at 56
      //   5    1     10   6   0  54  64  70     60  .   60  none, S past F
      // Row 4 starts 2 slots inside row 2's part, so its 2 guard slots are used up there, and F cuts it to 4 slots.
      14: begin
        add_dwell(0, 1, 12, 2);
        add_dwell(0, 3, 4, 0);
        add_dwell(0, 2, 10, 1);
        add_dwell(0, 5, 8, 3);
        add_dwell(0, 4, 20, 2);
        add_dwell(0, 1, 6, 0);
        walk_expect(SLOT_GUARD, 1, 10, 1'b0);
        walk_expect(SLOT_GUARD, 1, 2, 1'b1);
        walk_expect(SLOT_PART, 1, 10, 1'b0);
        walk_expect(SLOT_GUARD, 2, 24, 1'b0, 128'd1 << 3);
        walk_expect(SLOT_GUARD, 2, 1, 1'b1, 128'd1 << 3);
        walk_expect(SLOT_PART, 2, 9, 1'b0);
        walk_expect(SLOT_PART, 4, 4, 1'b1);
        walk_expect(SLOT_IDLE, 0, 6, 1'b0);
      end

      10, 11, 12, 13: plans[0] = walk_random_rows;
      default: begin
        int zero_beam = 0;
        foreach (runs[p]) begin
          for (int i = 0; i < runs[p]; i++) begin
            add_dwell(0, 40 + zero_beam, 0, 0);
            zero_beam = (zero_beam + 1) % 4;
          end
          add_dwell(0, p + 1, guards[p] + 1, guards[p]);
        end
      end
    endcase
    if (plans[0].size() > PLAN_ENTRIES) finish_fail("bench: the plan has more entries than the carrier holds");
    if (walk_sf_limit != 0) write_reg(REG_SF_SLOTS, walk_sf_limit);
    parts = walk_derive(sf_slots);
    if (test_case == 6 || test_case inside {[10:13]}) walk_slots = walk_derived;
    else walk_compare_lists();
    for (int s = 0, first = 0; s < walk_slots.size(); s++) begin
      if (s + 1 < walk_slots.size() && slot_text(walk_slots[s + 1]) == slot_text(walk_slots[first])) continue;
      $display("slots %0d to %0d of carrier 0: %s", first, s, slot_text(walk_slots[first]));
      first = s + 1;
    end

    // FRAMES AHEAD OF THE SWAP
    walk_top_up();
    wait_source_idle();
    cycles(60);
    swap_case_plan();
    swap_sf = model.sf_count - 1;
    walk_first_sf = swap_sf;
    walk_last_sf = swap_sf + SLOT_SUPERFRAMES - 1;
    case (test_case)
      4: expect_timeline("0:[0,1)@0 0:[1,2)@1 0:[2,3)@2 0:[3,4)@3 0:[4,5)@4");
      5: expect_timeline("0:[30,32)@30 1:[32,33)@32 2:[33,34)@33 4:[34,35)@34");
      7: expect_timeline({"5:[1023,1024)@1023 5:[1024,1025)@1024 5:[1025,1026)@1025 5:[1026,1027)@1026 ",
                          "5:[1027,1028)@1027 6:[1030,1031)@1028"});
      default: expect_timeline(parts);
    endcase

    // TOP-UP AFTER EVERY PART OF A SUPERFRAME
    // The plan's last data part ends at the first idle slot, so frames queued after its answer reach the next
    // superframe only. A beam with more parts than the frames it may hold queued is also topped up every 32 slots.
    foreach (walk_parts[b]) if (walk_parts[b] > WALK_FRAMES_MAX) crowded = 1'b1;
    for (int sf = swap_sf; sf < walk_last_sf; sf++) begin
      int idle_slot = 0;
      while (idle_slot < walk_slots.size() && walk_slots[idle_slot].kind != SLOT_IDLE) idle_slot++;
      while (model.sf_count <= sf) @(posedge clk);
      while (crowded && cycle + 256 < model.pulse_cycle(sf) + 8 * idle_slot) begin
        cycles(256);
        walk_top_up();
      end
      while (cycle < model.pulse_cycle(sf) + 8 * idle_slot + LATENCY + 2) @(posedge clk);
      walk_top_up();
    end
    while (model.sf_count <= walk_last_sf + 1) @(posedge clk);
    cycles(LATENCY + 2);

    // EVERY WORD OF THE CHECKED SUPERFRAMES
    for (int sf = walk_first_sf; sf <= walk_last_sf; sf++) begin
      int words = walk_words.exists(sf) ? walk_words[sf] : 0;
      $display("walk: superframe %0d of carrier 0: %s", sf, walk_seen.exists(sf) ? walk_seen[sf] : "");
      if (words != 8 * sf_slots) begin
        model.fail($sformatf("carrier 0: %0d words checked in superframe %0d, want %0d", words, sf, 8 * sf_slots));
      end
    end
    if (test_case >= 8) walk_drain(sf_slots);
    else drain_frames();
  endtask

  // HAND-OVER BETWEEN OVERLAPPING DWELLS
  task automatic run_handover();
    int set_ids[$];
    int follower_ids[$];
    int swap_sf;
    int lengths[$];
    int sf_slots;
    int queue_slot;
    watchdog_limit = 30000;
    case (test_case)
      // Beam 1's shifted start lies one slot into beam 0's data part [26, 46).
      1: begin
        set_beam(0, 0, 1'b1, 26, 8);
        set_beam(1, 0, 1'b1, 7, 1);
        lengths = '{1, 3, 2, 5, 4};
        sf_slots = 60;
        queue_slot = 48;
      end

      // Beam 0's data part [16, 36) is filled with frames and more wait behind them. Beam 1's shifted start lies
      // inside it at slot 20, and its guard ends 2 slots after the part, so its head frame is due at slot 38.
      2: begin
        set_beam(0, 0, 1'b1, 16, 5);
        set_beam(1, 0, 1'b1, 0, 22);
        lengths = '{2, 1, 3, 5, 4, 5};
        sf_slots = 64;
        queue_slot = 24;
      end

      default: finish_fail($sformatf("unknown case %0d", test_case));
    endcase
    plan_for_frames(sf_slots * 8);

    // FIRST SET BEFORE THE SWAP
    set_ids.push_back(model.frames.size());
    foreach (lengths[i]) queue_frame(0, 10 + i, lengths[i]);
    if (test_case == 2) begin
      follower_ids.push_back(model.frames.size() + lengths.size());
      queue_frame(1, 30, 22);
    end
    wait_source_idle();
    cycles(60);
    clear_plans();
    if (test_case == 1) begin
      add_dwell(0, 0, 20, 0);
      add_dwell(0, 1, 20, 0);
    end else begin
      add_dwell(0, 0, 20, 0);
      add_dwell(0, 1, 40, 18);
    end
    swap_case_plan();
    swap_sf = model.sf_count - 1;
    expect_timeline((test_case == 1) ? "0:[26,46)@26 1:[46,47)@46" : "0:[16,36)@16 1:[38,60)@36");

    // ONE SET A SUPERFRAME
    for (int sf = 1; sf < 3; sf++) begin
      while (cycle < model.pulse_cycle(swap_sf + sf - 1) + 8 * queue_slot) @(posedge clk);
      set_ids.push_back(model.frames.size());
      foreach (lengths[i]) queue_frame(0, 10 * sf + 10 + i, lengths[i]);
      if (test_case == 2) begin
        follower_ids.push_back(set_ids[sf] + lengths.size());
        queue_frame(1, 30 + sf, 22);
      end
    end
    wait_pulses(4);
    cycles(LATENCY + 2);

    // EVERY FRAME IN ITS PART, OR THE NEXT HEAD AT ITS DATA START
    // The gaps between frames of fewer than 4 slots are held to the lookahead bounds by the model.
    for (int sf = 0; sf < 3; sf++) begin
      if (test_case == 1) begin
        int slot = 27;
        expect_sent_at(set_ids[sf], swap_sf + sf, 26);
        for (int i = 1; i < lengths.size(); i++) slot = expect_sent_within(set_ids[sf] + i, swap_sf + sf, slot, 46);
        $display("handover: superframe %0d sends the set at slots %s", swap_sf + sf,
                 set_slots(set_ids[sf], lengths.size(), swap_sf + sf));
      end else begin
        expect_sent_at(follower_ids[sf], swap_sf + sf, 38);
      end
    end
    drain_frames();
  endtask

endmodule
