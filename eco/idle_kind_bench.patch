--- a/tb/bhs_ref_model.sv
+++ b/tb/bhs_ref_model.sv
@@ -18,6 +18,8 @@
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
   localparam int MAX_SLOTS = 512;
   localparam int GUARD_MSB = 27;          // plan entry guard field is bits 27:20, and bits 30:28 are unused
+  // The base package has no idle kind, so the bench keeps its own value and builds against either RTL.
+  localparam logic [1:0] IDLE_KIND = 2'd3;
 
   typedef enum int {
     ADM_NO,
@@ -355,6 +357,12 @@
     int run_dummies;
     bit measuring;
 
+    // WORDS BY SUPERFRAME
+    // Keyed by superframe number since the last core reset, -1 before the first pulse.
+    int answered_in[int];
+    int idle_seen[int];
+    int idle_wanted[int];
+
     function new(bhs_model model, int carrier);
       this.model = model;
       this.carrier = carrier;
@@ -419,6 +427,9 @@
     function void core_reset();
       foreach (pipe[i]) pipe[i].optional = 1'b1;
       reset_state();
+      answered_in.delete();
+      idle_seen.delete();
+      idle_wanted.delete();
       if (frame != null) frame = null;
     endfunction
 
@@ -453,7 +464,10 @@
         return;
       end
 
-      if (have && entry.optional) return;
+      if (have && entry.optional) begin
+        if (!model.core_answers(n)) fail("valid high while the core is in reset");
+        return;
+      end
       if (!have || !entry.answer) begin
         fail($sformatf("valid without a request sampled in cycle %0d", n - LATENCY));
         return;
@@ -463,9 +477,23 @@
         return;
       end
       answers++;
+      answered_in[entry.sf] += 1;
+      if (kind === IDLE_KIND) idle_seen[entry.sf] += 1;
       check_word(entry, data, sosf, sod, sof, kind, beam, modcod);
     endfunction
 
+    function int answered_words(int index);
+      return answered_in.exists(index) ? answered_in[index] : 0;
+    endfunction
+
+    function int idle_words(int index);
+      return idle_seen.exists(index) ? idle_seen[index] : 0;
+    endfunction
+
+    function int idle_expected(int index);
+      return idle_wanted.exists(index) ? idle_wanted[index] : 0;
+    endfunction
+
     function void start_superframe(request_t entry);
       if (entry.word != 0) begin
         fail($sformatf("first word of superframe %0d is numbered %0d", entry.sf, entry.word));
@@ -509,12 +537,16 @@
       if (entry.sf < 0) begin
         if (sof === 1'b1 && pre_phase < 0) pre_phase = int'(entry.word % 8);
         want_sof = (pre_phase >= 0) && (int'(entry.word % 8) == pre_phase);
+        idle_wanted[entry.sf] += 1;
         compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
-                want_data, 1'b0, 1'b0, want_sof, KIND_DUMMY, '0, '0, 1'b0);
+                want_data, 1'b0, 1'b0, want_sof, IDLE_KIND, '0, '0, 1'b0);
         return;
       end
 
-      if (cfg == null) return;
+      if (cfg == null) begin
+        model.fail($sformatf("bench: carrier %0d has no configuration for superframe %0d", carrier, entry.sf));
+        return;
+      end
       want_sosf = (entry.word == 0);
       slot = int'(entry.word / 8);
       phase = int'(entry.word % 8);
@@ -522,8 +554,9 @@
 
       // NO PLAN
       if (!cfg.plan_active) begin
+        idle_wanted[entry.sf] += 1;
         compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
-                '0, want_sosf, 1'b0, phase == 0, KIND_DUMMY, '0, '0, 1'b0);
+                '0, want_sosf, 1'b0, phase == 0, IDLE_KIND, '0, '0, 1'b0);
         return;
       end
 
@@ -540,8 +573,9 @@
           fail($sformatf("%s runs past its data part", frame.name()));
           item = 0;
         end
+        idle_wanted[entry.sf] += 1;
         compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
-                '0, want_sosf, 1'b0, phase == 0, KIND_DUMMY, '0, '0, 1'b0);
+                '0, want_sosf, 1'b0, phase == 0, IDLE_KIND, '0, '0, 1'b0);
         return;
       end
 
@@ -1006,9 +1040,9 @@
 
     function bit first_word_matches(bhs_config cfg, int carrier, logic sod, logic [1:0] kind, logic [6:0] beam);
       bhs_timeline line = new();
-      if (!cfg.plan_active) return kind === KIND_DUMMY && beam === 0;
+      if (!cfg.plan_active) return kind === IDLE_KIND && beam === 0;
       line.build(cfg, carrier);
-      if (line.parts.size() == 0) return kind === KIND_DUMMY && beam === 0;
+      if (line.parts.size() == 0) return kind === IDLE_KIND && beam === 0;
       if (line.parts[0].data_start > 0) begin
         return kind === KIND_GUARD && (beam === line.parts[0].beam || line.parts[0].skipped[beam] === 1'b1) &&
                sod === (line.parts[0].sod_slot == 0);
--- a/tb/frydek_bhs_tb.sv
+++ b/tb/frydek_bhs_tb.sv
@@ -1955,6 +1955,8 @@
     start_up();
     case (test_name)
       "workload": run_workload();
+      "idle": run_idle();
+      "flood": run_flood();
       "reset_core": run_reset_core();
       "reset_ring": run_reset_ring();
       "short_frames": run_short_frames();
@@ -1972,4 +1974,638 @@
     finish_run();
   end
 
+  // IDLE FRAMES
+  // The idle runs hold every carrier request from time 0 and each case opens its own window, so that no idle
+  // word outside the window decides the run.
+  initial begin
+    if ($test$plusargs("test=idle")) foreach (request_percent[k]) request_percent[k] = 0;
+  end
+
+  localparam int IDLE_SLOTS = 30;          // superframe of the plan cases, in slots
+
+  // The value takes effect from the next falling edge, away from the rising edge that the model samples.
+  task automatic set_requests(int percent);
+    @(posedge clk);
+    #1;
+    foreach (request_percent[k]) request_percent[k] = percent;
+  endtask
+
+  task automatic idle_beams();
+    for (int k = 0; k < 4; k++) begin
+      set_beam(2 * k + 1, k, 1'b1, 0, 8);
+      set_beam(2 * k + 2, k, 1'b1, 0, 8);
+    end
+  endtask
+
+  // Length of a superframe that is over, in cycles.
+  function automatic int superframe_cycles(int sf);
+    return int'(model.pulse_cycle(sf + 1) - model.pulse_cycle(sf));
+  endfunction
+
+  // Superframe sf must hold idle words from slot first_idle to the pulse and none before it. Requests run every
+  // cycle from word 0, so the answered words give the count; a whole superframe answers one word a cycle.
+  function automatic void expect_idle_tail(int carrier, int sf, int first_idle, bit whole);
+    int answered = model.carriers[carrier].answered_words(sf);
+    int seen = model.carriers[carrier].idle_words(sf);
+    int wanted = model.carriers[carrier].idle_expected(sf);
+    int want = (answered > 8 * first_idle) ? answered - 8 * first_idle : 0;
+    $display("idle: carrier %0d superframe %0d: %0d words answered, %0d idle, %0d idle from slot %0d", carrier, sf,
+             answered, seen, want, first_idle);
+    if (answered == 0) model.fail($sformatf("bench: carrier %0d answered nothing in superframe %0d", carrier, sf));
+    if (whole && answered != superframe_cycles(sf)) begin
+      model.fail($sformatf("carrier %0d answered %0d words in superframe %0d of %0d cycles", carrier, answered, sf,
+                           superframe_cycles(sf)));
+    end
+    if (seen != want || wanted != want) begin
+      model.fail($sformatf("carrier %0d superframe %0d: %0d idle words seen and %0d expected by the model, want %0d",
+                           carrier, sf, seen, wanted, want));
+    end
+  endfunction
+
+  // Every answered word of superframe sf is idle; sf is -1 for the words before the first pulse.
+  function automatic void expect_all_idle(int carrier, int sf, bit whole);
+    expect_idle_tail(carrier, sf, 0, whole);
+  endfunction
+
+  // Plan of two dwells a carrier, beams 2k+1 and 2k+2, with the second dwell given per carrier.
+  function automatic void two_dwells(int first, int guard_first, int second[4], int guard_second);
+    clear_plans();
+    for (int k = 0; k < 4; k++) begin
+      add_dwell(k, 2 * k + 1, first, guard_first);
+      add_dwell(k, 2 * k + 2, second[k], guard_second);
+    end
+  endfunction
+
+  // Pulses every IDLE_SLOTS slots, then the plan swapped in; requests start in the swap superframe.
+  task automatic swap_with_requests();
+    start_pulses(40, IDLE_SLOTS * 8);
+    commit_and_swap();
+    set_requests(100);
+  endtask
+
+  // LAST DWELL ENDS EARLY
+  // Beam 2k+2 has offset k and carrier 3 ends with a dwell that has no data part, so DE is slot 18 + k.
+  task automatic idle_last_dwell_early();
+    int first_sf;
+    idle_beams();
+    for (int k = 0; k < 4; k++) write_reg(REG_OFFSET_BASE + 2 * k + 2, k);
+    two_dwells(10, 2, '{8, 8, 8, 8}, 2);
+    add_dwell(3, 7, 2, 3);
+    write_plans();
+    swap_with_requests();
+    first_sf = model.sf_count - 1;
+    for (int k = 0; k < 4; k++) begin
+      queue_frame(2 * k + 1, 10 + k, 4);
+      queue_frame(2 * k + 2, 20 + k, 3);
+    end
+    wait_pulses(3);
+    cycles(LATENCY + 2);
+    for (int sf = first_sf; sf < first_sf + 3; sf++) begin
+      for (int k = 0; k < 4; k++) expect_idle_tail(k, sf, 18 + k, sf != first_sf);
+    end
+    expect_delivered();
+  endtask
+
+  // PLAN CUT BY SF_SLOTS
+  // F is 14. It cuts the last data part of carriers 0 to 2, and carrier 2's last dwell starts past it. Carrier 3's
+  // last dwell starts at slot 10 with a guard of 5, so it has no data part and DE stays at slot 10.
+  task automatic idle_sf_slots();
+    int first_sf;
+    idle_beams();
+    clear_plans();
+    add_dwell(0, 1, 10, 2);
+    add_dwell(0, 2, 8, 2);
+    add_dwell(1, 3, 20, 2);
+    add_dwell(2, 5, 16, 2);
+    add_dwell(2, 6, 4, 0);
+    add_dwell(3, 7, 10, 2);
+    add_dwell(3, 8, 8, 5);
+    write_plans();
+    write_reg(REG_SF_SLOTS, 14);
+    swap_with_requests();
+    first_sf = model.sf_count - 1;
+    queue_frame(1, 10, 4);
+    queue_frame(2, 11, 2);
+    queue_frame(3, 12, 6);
+    queue_frame(5, 13, 8);
+    queue_frame(7, 14, 4);
+    wait_pulses(3);
+    cycles(LATENCY + 2);
+    for (int sf = first_sf; sf < first_sf + 3; sf++) begin
+      for (int k = 0; k < 4; k++) expect_idle_tail(k, sf, (k == 3) ? 10 : 14, sf != first_sf);
+    end
+    expect_delivered();
+  endtask
+
+  // PULSE BEFORE THE LAST DWELL ENDS
+  // DE is slot 24. The pulses come at word 3 of slot 20, at the last word of slot 23 and exactly at slot 24, so no
+  // superframe of the window holds an idle word.
+  task automatic idle_early_pulse();
+    int first_sf;
+    int periods[6] = '{163, 163, 191, 191, 192, 192};
+    idle_beams();
+    two_dwells(10, 2, '{14, 14, 14, 14}, 2);
+    write_plans();
+    swap_with_requests();
+    first_sf = model.sf_count - 1;
+    for (int k = 0; k < 4; k++) begin
+      queue_frame(2 * k + 1, 10 + k, 4);
+      queue_frame(2 * k + 1, 20 + k, 4);
+      queue_frame(2 * k + 2, 30 + k, 6);
+    end
+    pulse_period = 0;
+    foreach (periods[i]) begin
+      pulse_next = model.pulse_cycle(model.sf_count - 1) + periods[i];
+      wait_pulses(1);
+    end
+    set_requests(0);
+    cycles(LATENCY + 2);
+    for (int sf = first_sf; sf < first_sf + 6; sf++) begin
+      for (int k = 0; k < 4; k++) begin
+        if (superframe_cycles(sf) != periods[sf - first_sf]) model.fail("bench: pulse off its schedule");
+        expect_idle_tail(k, sf, 24, sf != first_sf);
+      end
+    end
+    start_pulses(8, IDLE_SLOTS * 8);
+    wait_pulses(1);
+    expect_delivered();
+  endtask
+
+  // BETWEEN A COMMIT AND ITS SWAP
+  // Superframes of 12 slots, so the swap waits several of them; no plan has been swapped in since reset. Requests
+  // start with the first superframe that begins after the commit has executed.
+  task automatic idle_commit_wait();
+    int first_sf = -1;
+    int commit_sf;
+    int swap_sf;
+    int waited = 0;
+    idle_beams();
+    two_dwells(6, 2, '{4, 4, 4, 4}, 2);
+    write_plans();
+    start_pulses(40, 12 * 8);
+    fork
+      begin
+        while (!model.pending || cycle <= model.commit_hi) @(posedge clk);
+        wait_pulses(1);
+        first_sf = model.sf_count - 1;
+        set_requests(100);
+      end
+    join_none
+    commit_and_swap();
+    swap_sf = model.sf_count - 1;
+    commit_sf = swap_sf;
+    while (commit_sf > 0 && model.pulse_cycle(commit_sf - 1) > model.commit_hi) commit_sf--;
+    for (int k = 0; k < 4; k++) begin
+      queue_frame(2 * k + 1, 10 + k, 4);
+      queue_frame(2 * k + 2, 20 + k, 2);
+    end
+    wait_pulses(2);
+    cycles(LATENCY + 2);
+    if (first_sf < commit_sf) model.fail("bench: requests began before the commit had executed");
+    for (int sf = first_sf; sf < swap_sf; sf++) begin
+      waited++;
+      for (int k = 0; k < 4; k++) expect_all_idle(k, sf, sf != first_sf);
+    end
+    $display("idle: %0d superframes with requests between the commit and its swap", waited);
+    if (waited < 3) model.fail("bench: fewer than three superframes between the commit and its swap");
+    for (int sf = swap_sf; sf < swap_sf + 2; sf++) begin
+      for (int k = 0; k < 4; k++) expect_idle_tail(k, sf, 10, 1'b1);
+    end
+    expect_delivered();
+  endtask
+
+  // FIRST SUPERFRAME AFTER A SWAP
+  // Plan A fills the superframe. Plan B ends at slot 18 + 4k, so carrier 3 still has no idle word.
+  task automatic idle_after_swap();
+    int swap_sf;
+    idle_beams();
+    two_dwells(14, 2, '{16, 16, 16, 16}, 2);
+    write_plans();
+    swap_with_requests();
+    for (int k = 0; k < 4; k++) begin
+      queue_frame(2 * k + 1, 10 + k, 8);
+      queue_frame(2 * k + 2, 20 + k, 6);
+    end
+    wait_pulses(1);
+
+    clear_plans();
+    for (int k = 0; k < 4; k++) begin
+      add_dwell(k, 2 * k + 2, 8, 2);
+      add_dwell(k, 2 * k + 1, 10 + 4 * k, 2);
+    end
+    write_plans();
+    commit_and_swap();
+    swap_sf = model.sf_count - 1;
+    for (int k = 0; k < 4; k++) begin
+      queue_frame(2 * k + 2, 30 + k, 4);
+      queue_frame(2 * k + 1, 40 + k, 6);
+    end
+    wait_pulses(2);
+    cycles(LATENCY + 2);
+    for (int k = 0; k < 4; k++) begin
+      expect_idle_tail(k, swap_sf - 1, IDLE_SLOTS, 1'b1);
+      expect_idle_tail(k, swap_sf, 18 + 4 * k, 1'b1);
+      expect_idle_tail(k, swap_sf + 1, 18 + 4 * k, 1'b1);
+    end
+    expect_delivered();
+  endtask
+
+  // NO PLAN COMMITTED
+  // Shadows and plan entries are written but never committed.
+  task automatic idle_no_plan();
+    set_requests(100);
+    start_pulses(200, 12 * 8);
+    idle_beams();
+    two_dwells(6, 2, '{4, 4, 4, 4}, 2);
+    write_plans();
+    write_reg(REG_SF_SLOTS, 10);
+    read_check(REG_STATUS);
+    wait_pulses(3);
+    cycles(LATENCY + 2);
+    for (int k = 0; k < 4; k++) begin
+      expect_all_idle(k, -1, 1'b0);
+      for (int sf = 0; sf < model.sf_count - 1; sf++) expect_all_idle(k, sf, 1'b1);
+    end
+    read_check(REG_STATUS);
+  endtask
+
+  // A plan that fills the superframe, swapped in with frames on every dwell. The task returns at word 3 of slot 20,
+  // while a frame of the second data part is being sent.
+  task automatic plan_before_reset();
+    idle_beams();
+    two_dwells(14, 2, '{16, 16, 16, 16}, 2);
+    write_plans();
+    swap_with_requests();
+    for (int k = 0; k < 4; k++) begin
+      queue_frame(2 * k + 1, 10 + k, 8);
+      queue_frame(2 * k + 2, 20 + k, 6);
+      queue_frame(2 * k + 2, 30 + k, 6);
+    end
+    wait_pulses(2);
+    cycles(LATENCY + 2);
+    for (int k = 0; k < 4; k++) expect_idle_tail(k, model.sf_count - 2, IDLE_SLOTS, 1'b1);
+    while (cycle < model.pulse_cycle(model.sf_count - 1) + 8 * 20 + 3) @(posedge clk);
+  endtask
+
+  // CORE RESET IN MID-SUPERFRAME
+  // Requests run through the reset and its release; after it every word is idle until a new plan is swapped in.
+  task automatic idle_core_reset();
+    plan_before_reset();
+    reset_core(12);
+    wait_pulses(3);
+    cycles(LATENCY + 2);
+    read_check(REG_STATUS);
+    for (int k = 0; k < 4; k++) begin
+      expect_all_idle(k, -1, 1'b0);
+      for (int sf = 0; sf < model.sf_count - 1; sf++) expect_all_idle(k, sf, 1'b1);
+    end
+
+    // THE PLAN BACK
+    idle_beams();
+    write_plans();
+    commit_and_swap();
+    wait_pulses(2);
+    cycles(LATENCY + 2);
+    for (int k = 0; k < 4; k++) expect_idle_tail(k, model.sf_count - 2, IDLE_SLOTS, 1'b1);
+  endtask
+
+  // REQUEST IN THE FIRST CYCLE AFTER THE RESET
+  // The core leaves reset at edge r + 1, where r is the first edge that samples rst_n high. A lone request at r or
+  // r + 1 must go unanswered, and one at r + 2 must be answered with an idle word.
+  task automatic idle_first_request();
+    plan_before_reset();
+    for (int delay = 0; delay < 3; delay++) begin
+      longint release_edge;
+      longint asked;
+      @(negedge clk);
+      rst_n = 1'b0;
+      source_abort();
+      set_requests(0);
+      cycles(10);
+
+      // RELEASE AND ONE REQUEST
+      // rst_n rises just after edge r - 1, and each request is set just after the edge before its own.
+      #1;
+      rst_n = 1'b1;
+      release_edge = cycle + 1;
+      while (cycle < release_edge + delay - 1) begin
+        @(posedge clk);
+        #1;
+      end
+      foreach (request_percent[k]) request_percent[k] = 100;
+      @(posedge clk);
+      #1;
+      asked = cycle;
+      foreach (request_percent[k]) request_percent[k] = 0;
+      if (model.core_leave_edge != release_edge + 1) model.fail("bench: the core leaves reset off the expected edge");
+      cycles(LATENCY + 4);
+      for (int k = 0; k < 4; k++) begin
+        int answered = model.carriers[k].answered_words(-1);
+        int seen = model.carriers[k].idle_words(-1);
+        $display("idle: carrier %0d request at edge r + %0d: %0d answered, %0d idle", k, asked - release_edge,
+                 answered, seen);
+        if (answered != ((asked >= release_edge + 2) ? 1 : 0) || seen != answered) begin
+          model.fail($sformatf("carrier %0d: lone request at edge r + %0d gave %0d answers and %0d idle words", k,
+                               asked - release_edge, answered, seen));
+        end
+      end
+    end
+
+    // REQUESTS EVERY CYCLE
+    set_requests(100);
+    wait_pulses(2);
+    cycles(LATENCY + 2);
+    for (int k = 0; k < 4; k++) begin
+      expect_all_idle(k, -1, 1'b0);
+      expect_all_idle(k, 0, 1'b1);
+    end
+  endtask
+
+  task automatic run_idle();
+    int which = 1;
+    void'($value$plusargs("case=%d", which));
+    watchdog_limit = 20000;
+    case (which)
+      1: idle_last_dwell_early();
+      2: idle_sf_slots();
+      3: idle_early_pulse();
+      4: idle_commit_wait();
+      5: idle_after_swap();
+      6: idle_no_plan();
+      7: idle_core_reset();
+      8: idle_first_request();
+      default: finish_fail($sformatf("unknown case %0d", which));
+    endcase
+  endtask
+
+  // FLOOD
+  // Beams 20 to 27 take bursts of short frames faster than their dwells can send them, so their descriptor rings
+  // fill. Every data part follows a guard of 3 slots, which the interface note asks for any queued frame to be
+  // ready at the data start.
+  localparam int FLOOD_BEAM = 20;          // first of eight beams, two a carrier
+  localparam int FLOOD_SLOTS = 40;         // superframe: 36 slots of plan, then idle frames
+  localparam int FLOOD_FRAMES = 640;
+  localparam int EXPECT_ADMITTED = -1;
+  localparam int EXPECT_EITHER = -2;       // admitted, or refused for its descriptor ring
+
+  // Expected outcome of every frame offered, in the order of their first words.
+  int flood_outcome[$];
+  int flood_early_tlast = 0;            // frames shorter than their stated length
+  int flood_late_tlast = 0;
+
+  // Frames offered, counted from the port alone.
+  longint port_frames = 0;
+  bit port_inside = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      port_inside = 1'b0;
+    end else if (in_tvalid && in_tready === 1'b1) begin
+      if (!port_inside) port_frames++;
+      port_inside = !in_tlast;
+    end
+  end
+
+  function automatic void flood_frame(int beam, int slots, int words, int outcome);
+    queue_frame(beam, 10 + flood_outcome.size() % 100, slots, words);
+    flood_outcome.push_back(outcome);
+    if (slots != 0 && words < 4 * slots) flood_early_tlast++;
+    if (slots != 0 && words > 4 * slots) flood_late_tlast++;
+  endfunction
+
+  // Bursts of one to six frames a beam, beam after beam: mostly one-slot frames, frames of one word that are
+  // padded to a slot, frames of 2 slots that fit only the longer data parts, and a few that the map or the length
+  // rule refuses.
+  function automatic void flood_offer();
+    int beam = 0;
+    int offered = 0;
+    while (offered < FLOOD_FRAMES) begin
+      int burst = rng.range(1, 6);
+      for (int i = 0; i < burst; i++) begin
+        int pick = rng.range(0, 99);
+        int target = FLOOD_BEAM + beam;
+        if (pick < 60) flood_frame(target, 1, 4, EXPECT_EITHER);
+        else if (pick < 85) flood_frame(target, 1, 1, EXPECT_EITHER);
+        else if (pick < 95) flood_frame(target, 2, 8, EXPECT_EITHER);
+        else if (pick < 97) flood_frame(target, 3, 12, CNT_REFUSED_LENGTH);
+        else flood_frame((pick == 97) ? FLOOD_BEAM + 8 : 100, 1, 4, CNT_REFUSED_MAP);
+        offered++;
+      end
+      beam = (beam + 1) % 8;
+    end
+  endfunction
+
+  function automatic int frames_sent();
+    int count = 0;
+    foreach (model.frames[i]) begin
+      if (model.frames[i].fate == FATE_SENT || model.frames[i].fate == FATE_CUT) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic int undecided_frames();
+    int count = 0;
+    foreach (model.frames[i]) if (model.frames[i].adm == ADM_MAYBE && model.frames[i].fate == FATE_QUEUED) count++;
+    return count;
+  endfunction
+
+  // Superframes run until every frame the model knows to be admitted has left and a whole superframe sends none.
+  task automatic flood_drain();
+    for (int sf = 0; sf < 20; sf++) begin
+      int sent_before = frames_sent();
+      wait_pulses(1);
+      if (frames_sent() == sent_before && model.undelivered() == 0) return;
+    end
+  endtask
+
+  // Reads every counter and STATUS past the model's range check, so that the accounting reports every rule that
+  // fails. The checked reads come after it.
+  task automatic read_counters_unchecked(output logic [31:0] values[NUM_COUNTERS], output logic [31:0] status);
+    bhs_ring_command commands[NUM_COUNTERS + 1];
+    for (int i = 0; i <= NUM_COUNTERS; i++) begin
+      commands[i] = ring_post(1'b1, (i == NUM_COUNTERS) ? REG_STATUS : REG_COUNTER_BASE + i);
+      commands[i].optional = 1'b1;
+    end
+    foreach (commands[i]) begin
+      ring_wait(commands[i], 3);
+      if (commands[i].state == 3) model.fail("counter read refused");
+      ring_wait(commands[i], 4);
+    end
+    for (int i = 0; i < NUM_COUNTERS; i++) values[i] = commands[i].answer;
+    status = commands[NUM_COUNTERS].answer;
+  endtask
+
+  function automatic void flood_mismatch(string what, longint got, longint want);
+    if (got != want) model.fail($sformatf("flood: %s is %0d, want %0d", what, got, want));
+  endfunction
+
+  // Frame accounting from the block's own counters once every frame has gone.
+  function automatic void flood_accounting(logic [31:0] counters[NUM_COUNTERS], logic [31:0] status, int flushed,
+                                           int dropped);
+    int refused_by[5] = '{0, 0, 0, 0, 0};
+    int expected_by[5] = '{0, 0, 0, 0, 0};
+    int admitted = 0;
+    int sent = 0;
+    int model_flushed = 0;
+    int model_dropped = 0;
+    longint refusals = 0;
+
+    // EVERY FRAME DECIDED
+    if (flood_outcome.size() != model.frames.size() || port_frames != model.frames.size()) begin
+      model.fail($sformatf("bench: %0d frames queued, %0d offered at the port, %0d in the model", flood_outcome.size(),
+                           port_frames, model.frames.size()));
+      return;
+    end
+    foreach (model.frames[i]) begin
+      bhs_frame f = model.frames[i];
+      int outcome = flood_outcome[i];
+      if (outcome >= 0) expected_by[outcome]++;
+      if (f.adm == ADM_MAYBE || f.fate == FATE_QUEUED) begin
+        model.fail($sformatf("flood: %s left undecided (admission %s, fate %s)", f.name(), f.adm.name(), f.fate.name()));
+        continue;
+      end
+      if (f.adm == ADM_NO) begin
+        int reason = -1;
+        for (int r = 0; r < 5; r++) if (f.reasons == (1 << r)) reason = r;
+        if (reason < 0) begin
+          model.fail($sformatf("bench: %s refused for no single reason (%b)", f.name(), f.reasons));
+        end else if ((outcome == EXPECT_EITHER && reason != CNT_REFUSED_DESC) || outcome == EXPECT_ADMITTED ||
+                     (outcome >= 0 && reason != outcome)) begin
+          model.fail($sformatf("bench: %s refused by rule %0d, want %s", f.name(), reason + 1,
+                               (outcome == EXPECT_ADMITTED) ? "admitted" : (outcome == EXPECT_EITHER) ? "rule 4" :
+                               $sformatf("rule %0d", outcome + 1)));
+        end else begin
+          refused_by[reason]++;
+        end
+        continue;
+      end
+      if (outcome >= 0) model.fail($sformatf("bench: %s admitted, want refused by rule %0d", f.name(), outcome + 1));
+      admitted++;
+      if (f.fate == FATE_SENT || f.fate == FATE_CUT) sent++;
+      if (f.fate == FATE_FLUSHED) model_flushed++;
+      if (f.fate == FATE_DROPPED) model_dropped++;
+    end
+    if (refused_by[CNT_REFUSED_DESC] == 0) model.fail("bench: the flood filled no descriptor ring");
+    if (model_flushed != flushed || model_dropped != dropped) begin
+      model.fail($sformatf("bench: the model has %0d frames flushed and %0d dropped, want %0d and %0d", model_flushed,
+                           model_dropped, flushed, dropped));
+    end
+
+    // THE BLOCK'S OWN COUNTS
+    for (int r = CNT_REFUSED_MAP; r <= CNT_REFUSED_QUOTA; r++) refusals += counters[r];
+    $display("flood: %0d offered, %0d admitted, %0d sent, %0d flushed, %0d dropped, %0d cut; %0d free cells", port_frames,
+             counters[CNT_ADMITTED], counters[CNT_SENT], counters[CNT_FLUSHED], counters[CNT_DROPPED], counters[CNT_CUT],
+             status[26:16]);
+    $display("flood: refused %0d map, %0d length, %0d cells, %0d descriptor, %0d quota; %0d early and %0d late TLAST",
+             counters[CNT_REFUSED_MAP], counters[CNT_REFUSED_LENGTH], counters[CNT_REFUSED_CELLS],
+             counters[CNT_REFUSED_DESC], counters[CNT_REFUSED_QUOTA], counters[CNT_EARLY_TLAST], counters[CNT_LATE_TLAST]);
+    flood_mismatch("ADMITTED plus the refusals against the frames offered", counters[CNT_ADMITTED] + refusals,
+                   port_frames);
+    flood_mismatch("SENT plus FLUSHED plus DROPPED against ADMITTED",
+                   longint'(counters[CNT_SENT]) + counters[CNT_FLUSHED] + counters[CNT_DROPPED], counters[CNT_ADMITTED]);
+    flood_mismatch("ADMITTED against the frames the model saw admitted", counters[CNT_ADMITTED], admitted);
+    flood_mismatch("SENT against the frames seen on the carriers", counters[CNT_SENT], sent);
+    flood_mismatch("FLUSHED", counters[CNT_FLUSHED], flushed);
+    flood_mismatch("DROPPED", counters[CNT_DROPPED], dropped);
+    flood_mismatch("CUT", counters[CNT_CUT], 0);
+    flood_mismatch("REFUSED_MAP", counters[CNT_REFUSED_MAP], expected_by[CNT_REFUSED_MAP]);
+    flood_mismatch("REFUSED_LENGTH", counters[CNT_REFUSED_LENGTH], expected_by[CNT_REFUSED_LENGTH]);
+    flood_mismatch("REFUSED_CELLS", counters[CNT_REFUSED_CELLS], 0);
+    flood_mismatch("REFUSED_DESC against the frames refused for a full ring", counters[CNT_REFUSED_DESC],
+                   refused_by[CNT_REFUSED_DESC]);
+    flood_mismatch("REFUSED_QUOTA", counters[CNT_REFUSED_QUOTA], expected_by[CNT_REFUSED_QUOTA]);
+    flood_mismatch("EARLY_TLAST", counters[CNT_EARLY_TLAST], flood_early_tlast);
+    flood_mismatch("LATE_TLAST", counters[CNT_LATE_TLAST], flood_late_tlast);
+    flood_mismatch("free cells in STATUS", status[26:16], NUM_CELLS);
+  endfunction
+
+  task automatic run_flood();
+    logic [31:0] counters[NUM_COUNTERS];
+    logic [31:0] status;
+    watchdog_limit = 20000;
+
+    // BEAMS AND PLANS
+    // Each carrier gives both of its beams a data part of 1 slot and one of 2 slots in every 18 slots.
+    clear_plans();
+    for (int k = 0; k < 4; k++) begin
+      int first = FLOOD_BEAM + 2 * k;
+      set_beam(first, k, 1'b1, 0, 2);
+      set_beam(first + 1, k, 1'b1, 0, 2);
+      for (int round = 0; round < 2; round++) begin
+        add_dwell(k, first, 4, 3);
+        add_dwell(k, first + 1, 5, 3);
+        add_dwell(k, first + 1, 4, 3);
+        add_dwell(k, first, 5, 3);
+      end
+    end
+    write_plans();
+    start_pulses(40, FLOOD_SLOTS * 8);
+    commit_and_swap();
+
+    // FLOOD AND DRAIN
+    flood_offer();
+    wait_source_idle();
+    flood_drain();
+    expect_delivered();
+    $display("flood: %0d frames still possibly admitted after the drain", undecided_frames());
+
+    // CLOSING FRAMES
+    // One frame a beam on empty rings. Once it has left, every earlier frame of its beam is known to be sent or
+    // refused.
+    for (int b = 0; b < 8; b++) flood_frame(FLOOD_BEAM + b, 1, 4, EXPECT_ADMITTED);
+    wait_source_idle();
+    wait_pulses(2);
+    expect_delivered();
+
+    // FLUSH AND DROP
+    // Carriers 2 and 3 stop in the idle slots while beam 27 queues six frames and beam 25 three of 2 slots. The swap
+    // unmaps beam 27 and lowers the longest frame of beam 25 to 1 slot, and both carriers start again at its word 0.
+    while (cycle < model.pulse_cycle(model.sf_count - 1) + 8 * 37) @(posedge clk);
+    #1;
+    request_percent[2] = 0;
+    request_percent[3] = 0;
+    for (int i = 0; i < 6; i++) flood_frame(FLOOD_BEAM + 7, 1, 4, EXPECT_ADMITTED);
+    for (int i = 0; i < 3; i++) flood_frame(FLOOD_BEAM + 5, 2, 8, EXPECT_ADMITTED);
+    wait_source_idle();
+    write_reg(REG_MAP_BASE + FLOOD_BEAM + 7, 0);
+    write_reg(REG_LONGEST_BASE + FLOOD_BEAM + 5, 1);
+    write_plans();
+    commit_and_swap();
+    #1;
+    request_percent[2] = 100;
+    request_percent[3] = 100;
+
+    // A frame of beam 25 after the dropped ones, and two that beam 27 now refuses.
+    cycles(8);
+    flood_frame(FLOOD_BEAM + 5, 1, 4, EXPECT_ADMITTED);
+    flood_frame(FLOOD_BEAM + 7, 1, 4, CNT_REFUSED_MAP);
+    flood_frame(FLOOD_BEAM + 7, 1, 1, CNT_REFUSED_MAP);
+    wait_source_idle();
+    wait_pulses(2);
+    wait_drained();
+    expect_delivered();
+
+    // QUOTA
+    // Carrier 0 stops in the idle slots and the quota drops to 10 cells. Of 14 one-cell frames of beam 20 the tenth
+    // fills the quota exactly and the last four are refused for it. The fourth runs 2 words past its length.
+    write_reg(REG_CELL_QUOTA, 10);
+    cycles(CROSSING_BOUND + 8);
+    while (cycle < model.pulse_cycle(model.sf_count - 1) + 8 * 37) @(posedge clk);
+    #1;
+    request_percent[0] = 0;
+    for (int i = 0; i < 14; i++) flood_frame(FLOOD_BEAM, 1, (i == 3) ? 6 : 4, (i < 10) ? EXPECT_ADMITTED : CNT_REFUSED_QUOTA);
+    wait_source_idle();
+    wait_pulses(1);
+    #1;
+    request_percent[0] = 100;
+    wait_pulses(3);
+    expect_delivered();
+
+    // ACCOUNTING
+    read_counters_unchecked(counters, status);
+    flood_accounting(counters, status, 6, 3);
+    read_counters(counters);
+    read_check(REG_STATUS);
+  endtask
+
 endmodule
