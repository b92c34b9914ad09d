package bhs_ref_model;
  import bhs_pkg::*;

  // BOUNDS THE BENCH ASSUMES
  // The interface gives no figure for these, so each is set well above what a
  // pipelined design needs and only widens the set of accepted outcomes.
  localparam int LATENCY = 4;
  localparam int HEAD_CYCLES = 12;         // dequeue to the next descriptor at the head
  localparam int LOOKAHEAD_CYCLES = 9;     // latest event to the first cell in the lookahead buffer
  localparam int EVENT_SLACK = 2;          // request cycle against fit cycle, both ways
  localparam int ADMIT_BOUND = 4;          // first ingress word to the admission decision
  localparam int ENQUEUE_BOUND = 24;       // last ingress word to the enqueue
  localparam int CROSSING_BOUND = 28;      // ring sample to execution in the core
  localparam int RESTART_BOUND = 48;       // core leaving reset to a kept command's execution
  localparam int SWAP_MARGIN = 1040;       // commit execution to the first pulse that may swap (interface note)
  localparam int FLUSH_BOUND = 512;
  localparam int DRAIN_BOUND = 64;         // plus DRAIN_CYCLES for every cell queued for the drain
  localparam int DRAIN_CYCLES = 6;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int MAX_SLOTS = 512;
  localparam int GUARD_MSB = 27;          // plan entry guard field is bits 27:20, and bits 30:28 are unused
  // The base package has no idle kind, so the bench keeps its own value and builds against either RTL.
  localparam logic [1:0] IDLE_KIND = 2'd3;

  typedef enum int {
    ADM_NO,
    ADM_YES,
    ADM_MAYBE
  } admit_e;

  typedef enum int {
    FATE_QUEUED,
    FATE_SENT,
    FATE_FLUSHED,
    FATE_DROPPED,
    FATE_CUT,
    FATE_REFUSED
  } fate_e;

  typedef enum int {
    RULE_PASS,
    RULE_FAIL,
    RULE_UNSURE
  } rule_e;

  // PAYLOAD CODING
  // Every carrier word of a frame names its beam, frame number and index.
  function automatic logic [31:0] payload_word(int beam, int seq, int index);
    logic [31:0] word;
    word[31:25] = beam[6:0];
    word[24:12] = seq[12:0];
    word[11:0] = index[11:0];
    return word;
  endfunction

  function automatic int cells_of(int slots);
    return (slots + 1) / 2;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // RANDOM NUMBERS
  // A bench-owned generator keeps runs equal between simulators.
  class bhs_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function int next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return int'(state & 32'h7fff_ffff);
    endfunction

    function int range(int low, int high);
      return low + (next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // CONFIGURATION
  class bhs_config;
    logic [2:0] map[NUM_BEAMS];
    int offset[NUM_BEAMS];
    int longest[NUM_BEAMS];
    int sf_slots;
    logic [31:0] plan[NUM_CARRIERS][PLAN_ENTRIES];
    bit plan_known[NUM_CARRIERS][PLAN_ENTRIES];
    bit plan_active;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (map[b]) begin
        map[b] = '0;
        offset[b] = 0;
        longest[b] = 0;
      end
      sf_slots = 0;
      foreach (plan[k, e]) begin
        plan[k][e] = '0;
        plan_known[k][e] = 1'b0;
      end
      plan_active = 1'b0;
    endfunction

    function bhs_config copy();
      bhs_config other = new();
      other.map = map;
      other.offset = offset;
      other.longest = longest;
      other.sf_slots = sf_slots;
      other.plan = plan;
      other.plan_known = plan_known;
      other.plan_active = plan_active;
      return other;
    endfunction

    function bit mapped(int beam);
      if (beam >= NUM_BEAMS) return 1'b0;
      return map[beam][2];
    endfunction

    function bit mapped_to(int beam, int carrier);
      return mapped(beam) && (map[beam][1:0] == carrier[1:0]);
    endfunction

    function int beam_offset(int beam);
      return (beam < NUM_BEAMS) ? offset[beam] : 0;
    endfunction

    function int beam_longest(int beam);
      return (beam < NUM_BEAMS) ? longest[beam] : 0;
    endfunction
  endclass

  // DWELL TIMELINE
  typedef struct {
    int dwell;
    int beam;
    int guard;
    int start;       // shifted start S
    int data_start;  // DS
    int data_end;    // E
    int sod_slot;
    logic [127:0] skipped;  // beams of dwells without a data part since the previous data part
  } part_t;

  class bhs_timeline;
    part_t parts[$];
    int plan_end;    // DE of the last dwell
    bit complete;    // every entry up to the last flag was known

    function void build(bhs_config cfg, int carrier);
      int nominal = 0;
      int data_end_prev = 0;
      logic [127:0] skipped = '0;
      parts.delete();
      complete = 1'b1;
      for (int e = 0; e < PLAN_ENTRIES; e++) begin
        logic [31:0] entry;
        int beam;
        int dwell;
        int guard;
        int shifted;
        int stop;
        int data_start;
        entry = cfg.plan[carrier][e];
        beam = int'(entry[PLAN_DWELL_LSB-1:PLAN_BEAM_LSB]);
        dwell = int'(entry[PLAN_GUARD_LSB-1:PLAN_DWELL_LSB]);
        guard = int'(entry[GUARD_MSB:PLAN_GUARD_LSB]);
        shifted = nominal + cfg.beam_offset(beam);
        stop = shifted + dwell;
        if (!cfg.plan_known[carrier][e]) complete = 1'b0;
        if (cfg.sf_slots != 0 && stop > cfg.sf_slots) stop = cfg.sf_slots;
        data_start = (shifted + guard > data_end_prev) ? shifted + guard : data_end_prev;
        if (stop > data_start) begin
          part_t part;
          part.dwell = e;
          part.beam = beam;
          part.guard = guard;
          part.start = shifted;
          part.data_start = data_start;
          part.data_end = stop;
          part.sod_slot = (shifted > data_end_prev) ? shifted : data_end_prev;
          part.skipped = skipped;
          parts.push_back(part);
          data_end_prev = stop;
          skipped = '0;
        end else begin
          skipped[beam] = 1'b1;
        end
        nominal += dwell;
        if (entry[PLAN_LAST_BIT]) break;
      end
      plan_end = data_end_prev;
    endfunction
  endclass

  // FRAME RECORD
  class bhs_frame;
    int id;
    int seq;
    int beam;
    int modcod;
    int slots;
    int cells;
    int words_in;         // ingress words stored, at most 4L
    bit complete;
    bit early;
    bit late;
    bit late_maybe;
    bit evaluated;
    longint t_first;
    longint t_last;
    admit_e adm;
    int reasons;          // possible refusal counters, one bit each
    fate_e fate;
    bit flush_maybe;
    longint t_decision;   // request cycle of the first word on the carrier
    longint t_done;       // request cycle of the last word sent
    longint t_fate_lo;
    longint t_fate_hi;
    longint t_release;    // latest cycle its cells are free after a flush, cut or drop
    int carrier;

    function new();
      id = 0;
      seq = 0;
      beam = 0;
      modcod = 0;
      slots = 0;
      cells = 0;
      words_in = 0;
      complete = 1'b0;
      early = 1'b0;
      late = 1'b0;
      late_maybe = 1'b0;
      evaluated = 1'b0;
      flush_maybe = 1'b0;
      t_first = 0;
      adm = ADM_MAYBE;
      reasons = 0;
      fate = FATE_QUEUED;
      t_decision = NEVER;
      t_done = NEVER;
      t_fate_lo = NEVER;
      t_fate_hi = NEVER;
      t_release = NEVER;
      t_last = NEVER;
      carrier = -1;
    endfunction

    function bit pending();
      return (fate == FATE_QUEUED) && (adm != ADM_NO);
    endfunction

    // Latest cycle of the enqueue; an early TLAST leaves padding to be written first.
    function longint enqueue_hi();
      if (t_last == NEVER) return NEVER;
      return t_last + ENQUEUE_BOUND + (early ? 4 * cells_of(slots) : 0);
    endfunction

    // Latest cycle by which the frame has left its beam queue.
    function longint dequeue_hi();
      case (fate)
        FATE_SENT, FATE_CUT: return t_decision + 1;
        FATE_FLUSHED, FATE_DROPPED: return t_fate_hi;
        FATE_REFUSED: return t_first;
        default: return NEVER;
      endcase
    endfunction

    function longint dequeue_lo(longint horizon);
      case (fate)
        FATE_SENT, FATE_CUT: return t_decision - 1;
        FATE_FLUSHED, FATE_DROPPED: return t_fate_lo;
        FATE_REFUSED: return t_first;
        default: return horizon;
      endcase
    endfunction

    // Latest cycle by which every cell of the frame is free again.
    function longint release_hi();
      case (fate)
        FATE_SENT: return (t_done == NEVER) ? NEVER : t_done + 2;
        FATE_CUT, FATE_FLUSHED, FATE_DROPPED: return t_release;
        FATE_REFUSED: return t_first;
        default: return NEVER;
      endcase
    endfunction

    function string name();
      return $sformatf("frame %0d (beam %0d, number %0d, %0d slots)", id, beam, seq, slots);
    endfunction
  endclass

  typedef class bhs_model;

  // CARRIER CHECKER
  typedef struct {
    longint cycle;
    bit answer;
    bit optional;
    int sf;
    longint word;
    longint run_start;    // first request of the unbroken run this one belongs to
  } request_t;

  class bhs_carrier_checker;
    bhs_model model;
    int carrier;

    // REQUEST SIDE
    request_t pipe[$];
    int sf_request;
    longint word_request;
    bit pulse_pending;
    int pulse_sf;
    longint last_request_cycle;
    longint run_start;

    // ANSWER SIDE
    int sf;
    bhs_config cfg;
    bhs_timeline timeline;
    int part_index;
    longint slot_cycle[int];
    int item;             // 0 none, 1 frame, 2 dummy
    bhs_frame frame;
    int index;
    longint free_from;
    int pre_phase;
    longint word_seen;
    bhs_frame last_frame;
    int last_frame_end_slot;
    int last_frame_part;
    int frame_end_slot;
    int handover_part;    // part whose beam the carrier may have stopped serving

    // FIGURES
    longint requests;
    longint answers;
    int dummies_between[int];
    int gaps_counted[int];
    int run_dummies;
    bit measuring;

    // WORDS BY SUPERFRAME
    // Keyed by superframe number since the last core reset, -1 before the first pulse.
    int answered_in[int];
    int idle_seen[int];
    int idle_wanted[int];

    function new(bhs_model model, int carrier);
      this.model = model;
      this.carrier = carrier;
      timeline = new();
      reset_state();
      run_start = 0;
      part_index = 0;
      index = 0;
      last_frame_end_slot = 0;
      last_frame_part = 0;
      frame_end_slot = 0;
      handover_part = -1;
      run_dummies = 0;
      requests = 0;
      answers = 0;
    endfunction

    function void reset_state();
      sf_request = -1;
      word_request = -1;
      pulse_pending = 1'b0;
      sf = -1;
      cfg = null;
      item = 0;
      frame = null;
      free_from = -NEVER;
      pre_phase = -1;
      last_request_cycle = -10;
      word_seen = -1;
      last_frame = null;
      measuring = 1'b0;
    endfunction

    function void pulse(int index);
      pulse_pending = 1'b1;
      pulse_sf = index;
    endfunction

    // A request sampled in cycle n.
    function void request(longint n, bit answered);
      request_t entry;
      entry.cycle = n;
      entry.answer = answered;
      entry.optional = 1'b0;
      if (last_request_cycle != n - 1) run_start = n;
      entry.run_start = run_start;
      last_request_cycle = n;
      if (answered) begin
        requests++;
        if (pulse_pending) begin
          sf_request = pulse_sf;
          word_request = 0;
          pulse_pending = 1'b0;
        end else begin
          word_request++;
        end
      end
      entry.sf = sf_request;
      entry.word = word_request;
      pipe.push_back(entry);
    endfunction

    // Requests still in flight when the core reset asserts may go unanswered.
    function void core_reset();
      foreach (pipe[i]) pipe[i].optional = 1'b1;
      reset_state();
      answered_in.delete();
      idle_seen.delete();
      idle_wanted.delete();
      if (frame != null) frame = null;
    endfunction

    function void fail(string text);
      model.fail($sformatf("carrier %0d: %s", carrier, text));
    endfunction

    // Outputs sampled in cycle n.
    function void answer(longint n, logic valid, logic [31:0] data, logic sosf, logic sod, logic sof,
                         logic [1:0] kind, logic [6:0] beam, logic [6:0] modcod);
      request_t entry;
      bit have = 1'b0;
      while (pipe.size() != 0 && pipe[0].cycle < n - LATENCY) void'(pipe.pop_front());
      if (pipe.size() != 0 && pipe[0].cycle == n - LATENCY) begin
        entry = pipe.pop_front();
        have = 1'b1;
      end

      if (valid !== 1'b1) begin
        if (valid !== 1'b0) begin
          fail($sformatf("valid is %b", valid));
          return;
        end
        // While the core is in reset only valid is judged, since data registers may hold no reset.
        if (model.core_answers(n) && {data, sosf, sod, sof, kind, beam, modcod} !== '0) begin
          fail("outputs are not 0 while valid is low");
          return;
        end
        if (have && entry.answer && !entry.optional) begin
          fail($sformatf("request of cycle %0d not answered in cycle %0d", entry.cycle, n));
        end
        return;
      end

      if (have && entry.optional) begin
        if (!model.core_answers(n)) fail("valid high while the core is in reset");
        return;
      end
      if (!have || !entry.answer) begin
        fail($sformatf("valid without a request sampled in cycle %0d", n - LATENCY));
        return;
      end
      if (^{data, sosf, sod, sof, kind, beam, modcod} === 1'bx) begin
        fail("unknown bits on an answered word");
        return;
      end
      answers++;
      answered_in[entry.sf] += 1;
      if (kind === IDLE_KIND) idle_seen[entry.sf] += 1;
      check_word(entry, data, sosf, sod, sof, kind, beam, modcod);
    endfunction

    function int answered_words(int index);
      return answered_in.exists(index) ? answered_in[index] : 0;
    endfunction

    function int idle_words(int index);
      return idle_seen.exists(index) ? idle_seen[index] : 0;
    endfunction

    function int idle_expected(int index);
      return idle_wanted.exists(index) ? idle_wanted[index] : 0;
    endfunction

    function void start_superframe(request_t entry);
      if (entry.word != 0) begin
        fail($sformatf("first word of superframe %0d is numbered %0d", entry.sf, entry.word));
      end
      if (item == 1) model.cut_frame(frame, model.pulse_cycle(entry.sf), entry.cycle);
      item = 0;
      frame = null;
      last_frame = null;
      sf = entry.sf;
      cfg = model.superframe_config(sf, carrier);
      if (cfg == null) return;
      timeline.build(cfg, carrier);
      if (cfg.plan_active && !timeline.complete) begin
        model.fail($sformatf("bench: carrier %0d runs a plan with entries the bench never wrote", carrier));
      end
      part_index = 0;
      handover_part = -1;
      slot_cycle.delete();
    endfunction

    function void check_word(request_t entry, logic [31:0] data, logic sosf, logic sod, logic sof,
                             logic [1:0] kind, logic [6:0] beam, logic [6:0] modcod);
      logic [31:0] want_data = '0;
      logic want_sosf = 1'b0;
      logic want_sod = 1'b0;
      logic want_sof = 1'b0;
      logic [1:0] want_kind = KIND_DUMMY;
      logic [6:0] want_beam = '0;
      logic [6:0] want_modcod = '0;
      bit any_modcod = 1'b0;
      int slot;
      int phase;
      longint n = entry.cycle;

      if (entry.sf != sf && entry.sf >= 0) begin
        model.resolve_swap_on_word(entry.sf, carrier, data, sosf, sod, sof, kind, beam, modcod);
        start_superframe(entry);
      end
      word_seen = entry.word;

      // BEFORE THE FIRST PULSE
      if (entry.sf < 0) begin
        if (sof === 1'b1 && pre_phase < 0) pre_phase = int'(entry.word % 8);
        want_sof = (pre_phase >= 0) && (int'(entry.word % 8) == pre_phase);
        idle_wanted[entry.sf] += 1;
        compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
                want_data, 1'b0, 1'b0, want_sof, IDLE_KIND, '0, '0, 1'b0);
        return;
      end

      if (cfg == null) begin
        model.fail($sformatf("bench: carrier %0d has no configuration for superframe %0d", carrier, entry.sf));
        return;
      end
      want_sosf = (entry.word == 0);
      slot = int'(entry.word / 8);
      phase = int'(entry.word % 8);
      if (phase == 0) slot_cycle[slot] = n;

      // NO PLAN
      if (!cfg.plan_active) begin
        idle_wanted[entry.sf] += 1;
        compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
                '0, want_sosf, 1'b0, phase == 0, IDLE_KIND, '0, '0, 1'b0);
        return;
      end

      while (part_index < timeline.parts.size() && timeline.parts[part_index].data_end <= slot) begin
        part_index++;
      end
      if (part_index < timeline.parts.size()) begin
        want_sod = (phase == 0) && (slot == timeline.parts[part_index].sod_slot);
      end

      // AFTER THE PLAN
      if (part_index >= timeline.parts.size()) begin
        if (item == 1) begin
          fail($sformatf("%s runs past its data part", frame.name()));
          item = 0;
        end
        idle_wanted[entry.sf] += 1;
        compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
                '0, want_sosf, 1'b0, phase == 0, IDLE_KIND, '0, '0, 1'b0);
        return;
      end

      note_handover(n, slot);

      // GUARD
      if (slot < timeline.parts[part_index].data_start) begin
        if (item == 1) begin
          fail($sformatf("%s runs into a guard slot", frame.name()));
          item = 0;
        end
        item = 0;
        want_beam = 7'(timeline.parts[part_index].beam);
        // Guard words may carry the beam of a skipped dwell instead.
        if (beam !== want_beam && timeline.parts[part_index].skipped[beam] === 1'b1) want_beam = beam;
        compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
                '0, want_sosf, want_sod, 1'b0, KIND_GUARD, want_beam, '0, 1'b1);
        return;
      end

      // DATA PART
      if (item == 0) begin
        if (phase != 0) begin
          model.fail("bench: data part decision off a slot boundary");
          return;
        end
        decide(entry, slot, data, sof, kind);
      end
      want_beam = 7'(timeline.parts[part_index].beam);
      if (item == 1) begin
        want_kind = KIND_DATA;
        want_sof = (index == 0);
        want_modcod = 7'(frame.modcod);
        want_data = (index < 2 * frame.words_in) ? payload_word(frame.beam, frame.seq, index) : '0;
        if (index == 16 * (cells_of(frame.slots) - 1)) free_from = n;
      end else begin
        want_kind = KIND_DUMMY;
        want_sof = (index == 0);
      end
      compare(n, entry.word, data, sosf, sod, sof, kind, beam, modcod,
              want_data, want_sosf, want_sod, want_sof, want_kind, want_beam, want_modcod, 1'b0);
      index++;
      if (item == 1 && index == 8 * frame.slots) begin
        frame.t_done = n;
        last_frame = frame;
        last_frame_end_slot = slot + 1;
        last_frame_part = part_index;
        item = 0;
      end else if (item == 2 && index == 8) begin
        item = 0;
      end
    endfunction

    // Decision at the first word of a data part slot with no frame in progress.
    function void decide(request_t entry, int slot, logic [31:0] data, logic sof, logic [1:0] kind);
      part_t part = timeline.parts[part_index];
      int remaining = part.data_end - slot;
      string why;
      index = 0;
      if (kind === KIND_DATA && sof === 1'b1) begin
        bhs_frame found;
        found = model.start_frame(carrier, cfg, part.beam, data, remaining, entry.cycle);
        if (found == null) begin
          item = 2;
          return;
        end
        if (measuring && last_frame != null) begin
          if (last_frame_part == part_index && last_frame.slots == found.slots) begin
            dummies_between[found.slots] += run_dummies;
            gaps_counted[found.slots] += 1;
          end
        end
        run_dummies = 0;
        frame = found;
        frame_end_slot = slot + found.slots;
        item = 1;
        return;
      end
      item = 2;
      if (kind !== KIND_DUMMY || sof !== 1'b1) return;
      run_dummies++;
      if (!dummy_allowed(entry, slot, part, remaining, why)) begin
        fail($sformatf("dummy at slot %0d (request cycle %0d) where %s", slot, entry.cycle, why));
      end
    endfunction

    // Once the next dwell's shifted start is near and inside this part, the lookahead may turn to the next beam,
    // but only when this part's beam has no queued frame that fits the rest of the part. Frames enqueued within
    // the last few cycles count as possibly absent.
    function void note_handover(longint n, int slot);
      part_t part;
      part_t next;
      bhs_frame head;
      int room;
      if (handover_part == part_index || part_index + 1 >= timeline.parts.size()) return;
      part = timeline.parts[part_index];
      next = timeline.parts[part_index + 1];
      if (next.start >= part.data_end || slot < next.start - 2) return;
      if (slot < part.data_start) room = part.data_end - part.data_start;
      else if (item == 1) room = part.data_end - frame_end_slot;
      else room = part.data_end - slot;
      head = model.head_of(part.beam);
      if (!cfg.mapped_to(part.beam, carrier) || head == null || head.adm != ADM_YES || head.flush_maybe ||
          !head.complete || head.enqueue_hi() + LATENCY > n || head.slots > cfg.beam_longest(part.beam) ||
          head.slots > room) begin
        handover_part = part_index;
      end
    endfunction

    function bit dummy_allowed(request_t entry, int slot, part_t part, int remaining, output string why);
      bhs_frame head;
      longint head_time;
      longint n = entry.cycle;
      int ref_slot;
      longint ref_cycle;
      longint due;
      why = "";
      if (!cfg.mapped_to(part.beam, carrier)) return 1'b1;
      head = model.head_of(part.beam);
      if (head == null) return 1'b1;
      if (head.adm != ADM_YES || head.flush_maybe) return 1'b1;
      if (head.slots > cfg.beam_longest(part.beam)) return 1'b1;
      if (head.slots > remaining) return 1'b1;
      if (!head.complete) return 1'b1;
      head_time = model.head_time(head);
      why = $sformatf("%s could be sent (head since cycle %0d)", head.name(), head_time);

      if (handover_part == part_index) return 1'b1;

      // Frames of 4 slots or more follow each other without a dummy.
      if (last_frame != null) begin
        if (last_frame_part == part_index && last_frame_end_slot == slot && last_frame.slots >= 4 &&
            last_frame.beam == part.beam && entry.run_start <= last_frame.t_decision &&
            head.enqueue_hi() <= last_frame.t_decision) begin
          why = {why, ", right after a frame of 4 slots or more"};
          return 1'b0;
        end
      end

      // First cell due LOOKAHEAD_CYCLES after the head, the end of the previous data part and the free buffer.
      ref_slot = (part_index == 0) ? 0 : timeline.parts[part_index - 1].data_end;
      if (!slot_cycle.exists(ref_slot)) return 1'b1;
      ref_cycle = slot_cycle[ref_slot];
      due = max2(max2(head_time, free_from), ref_cycle) + LOOKAHEAD_CYCLES + EVENT_SLACK;
      if (due <= n) begin
        why = {why, $sformatf(", lookahead due by cycle %0d", due)};
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void compare(longint n, longint word, logic [31:0] data, logic sosf, logic sod, logic sof,
                          logic [1:0] kind, logic [6:0] beam, logic [6:0] modcod,
                          logic [31:0] want_data, logic want_sosf, logic want_sod, logic want_sof,
                          logic [1:0] want_kind, logic [6:0] want_beam, logic [6:0] want_modcod, bit any_modcod);
      if (data !== want_data || sosf !== want_sosf || sod !== want_sod || sof !== want_sof ||
          kind !== want_kind || beam !== want_beam || (!any_modcod && modcod !== want_modcod)) begin
        string got;
        string want;
        got = $sformatf("data %h sosf %b sod %b sof %b kind %0d beam %0d modcod %0d", data, sosf, sod, sof, kind, beam, modcod);
        want = $sformatf("data %h sosf %b sod %b sof %b kind %0d beam %0d modcod %0d", want_data, want_sosf, want_sod,
                         want_sof, want_kind, want_beam, want_modcod);
        fail($sformatf("word %0d of superframe %0d (answer cycle %0d): got %s, want %s", word, sf, n + LATENCY, got, want));
      end
    endfunction
  endclass

  // COUNTER EVENT
  typedef struct {
    int counter;
    longint t_lo;
    longint t_hi;
    bit sure;
  } event_t;

  // STATE CHANGE WINDOW
  typedef struct {
    longint t_lo;
    longint t_hi;
  } window_t;

  // WRITE LOG
  typedef struct {
    int addr;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint t_lo;
    longint t_hi;
    bit refused;
    bit unsure;           // may have been lost at a core reset
    int event_index;
  } write_t;

  // RING COMMAND
  class bhs_ring_command;
    bit read;
    int addr;
    logic [31:0] data;
    int state;            // 0 waiting, 1 sampled, 2 accepted, 3 refused, 4 answered, 5 lost
    logic [31:0] answer;
    longint t_sample;     // core cycle when the node sampled it
    realtime sampled_at;
    longint ring_edge;
    bit optional;
    int loss_reset;       // the core reset that may take it, 0 for none
    bit may_refuse;
    bit must_refuse;

    function new(bit read, int addr, logic [31:0] data);
      this.read = read;
      this.addr = addr;
      this.data = data;
      state = 0;
      answer = '0;
      t_sample = 0;
      sampled_at = 0;
      ring_edge = 0;
      optional = 1'b0;
      loss_reset = 0;
      may_refuse = 1'b0;
      must_refuse = 1'b0;
    endfunction

    function logic [63:0] word();
      logic [63:0] w = '0;
      w[63:60] = RING_NODE;
      w[RING_READ_BIT] = read;
      w[47:32] = addr[15:0];
      w[31:0] = read ? 32'h0 : data;
      return w;
    endfunction
  endclass

  // WHOLE-BLOCK MODEL
  class bhs_model;
    longint now;
    bit failed;
    string first_failure;
    int failures;

    bhs_config shadow;
    bhs_config active;
    bhs_config active_before_swap;
    int cell_quota;

    // SWAP
    bit pending;
    longint commit_lo;
    longint commit_hi;
    bhs_config armed;
    bit swap_open;
    int swap_open_sf;
    longint swap_pulse;
    bhs_config swap_old;
    bhs_config swap_new;
    bhs_config sf_configs[int];
    longint pulse_cycles[int];
    int sf_count;
    longint last_swap_cycle;
    int swaps;
    window_t pending_changes[$];
    window_t active_changes[$];

    // REGISTER WRITES
    write_t writes[$];
    logic [31:0] maybe_value[int];
    write_t kept_writes[$];  // waiting in the command FIFO across a core reset

    // FRAMES
    bhs_frame frames[$];
    int beam_queue[128][$];
    longint last_removal[128];
    bhs_frame arriving;
    int frame_words;
    bhs_frame admit_queue[$];
    bhs_frame enqueue_queue[$];

    // EVENTS
    event_t events[$];

    // RESETS
    bit core_in_reset;
    longint core_reset_edge;
    longint core_leave_edge;
    int core_resets;

    bhs_carrier_checker carriers[NUM_CARRIERS];

    function new();
      shadow = new();
      active = new();
      for (int k = 0; k < NUM_CARRIERS; k++) carriers[k] = new(this, k);
      now = 0;
      failed = 1'b0;
      failures = 0;
      core_resets = 0;
      core_in_reset = 1'b1;
      core_reset_edge = 0;
      core_leave_edge = NEVER;
      commit_lo = 0;
      commit_hi = 0;
      swap_open_sf = 0;
      swap_pulse = 0;
      held_max = 0;
      held_min = 0;
      reset_core_state();
    endfunction

    function void fail(string text);
      failures++;
      if (!failed) first_failure = text;
      failed = 1'b1;
      if (failures <= 10) $display("[%0t] check failed: %s", $time, text);
    endfunction

    function void reset_core_state();
      shadow.clear();
      active.clear();
      active_before_swap = null;
      cell_quota = NUM_CELLS;
      pending = 1'b0;
      swap_open = 1'b0;
      sf_configs.delete();
      pulse_cycles.delete();
      sf_count = 0;
      swaps = 0;
      last_swap_cycle = -NEVER;
      pending_changes.delete();
      active_changes.delete();
      writes.delete();
      maybe_value.delete();
      frames.delete();
      foreach (beam_queue[b]) begin
        beam_queue[b].delete();
        last_removal[b] = -NEVER;
      end
      arriving = null;
      frame_words = 0;
      admit_queue.delete();
      enqueue_queue.delete();
      events.delete();
      drain_until = 0;
    endfunction

    // CLOCK
    function void tick(longint n);
      now = n;
      while (admit_queue.size() != 0 && admit_queue[0].t_first + ADMIT_BOUND + LATENCY + 2 <= now) begin
        evaluate_admission(admit_queue.pop_front());
      end
      while (enqueue_queue.size() != 0 && enqueue_queue[0].enqueue_hi() <= now) begin
        evaluate_enqueue(enqueue_queue.pop_front());
      end
    endfunction

    // Carrier decisions up to this cycle are known.
    function longint horizon();
      return now - LATENCY - 1;
    endfunction

    // CORE RESET
    function void core_reset_assert(longint clock_edge);
      window_t change;

      // WRITES STILL CROSSING
      // A write that may not have run before the fall waits in the command FIFO, or was lost with the command
      // register, or ran and is cleared now.
      kept_writes.delete();
      foreach (writes[i]) begin
        if (writes[i].t_hi >= clock_edge) begin
          write_t kept = writes[i];
          kept.unsure = 1'b1;
          kept_writes.push_back(kept);
        end
      end

      core_in_reset = 1'b1;
      core_reset_edge = clock_edge;
      core_leave_edge = NEVER;
      core_resets++;
      reset_core_state();
      change.t_lo = clock_edge;
      change.t_hi = clock_edge;
      pending_changes.push_back(change);
      active_changes.push_back(change);
      for (int k = 0; k < NUM_CARRIERS; k++) carriers[k].core_reset();
    endfunction

    // rst_n was seen high at this edge; the core leaves reset at the next one.
    function void core_reset_release(longint clock_edge);
      logic [31:0] reset_values[int];
      core_in_reset = 1'b0;
      core_leave_edge = clock_edge + 1;

      // KEPT WRITES IN RING ORDER
      // An unsure write leaves its register at the new value or at the reset value, whatever came between.
      foreach (kept_writes[i]) reset_values[kept_writes[i].addr] = register_value(kept_writes[i].addr);
      foreach (kept_writes[i]) begin
        int addr = kept_writes[i].addr;
        ring_write(addr, kept_writes[i].data, core_leave_edge, kept_writes[i].unsure, core_leave_edge + RESTART_BOUND);
        if (kept_writes[i].unsure && maybe_value.exists(addr)) maybe_value[addr] = reset_values[addr];
      end
      kept_writes.delete();
    endfunction

    function bit core_answers(longint n);
      return !core_in_reset && n >= core_leave_edge + 1;
    endfunction

    // Ring acceptance rules around a core reset, at core cycle t. The bench counts the ring_clk edges after the
    // fall of rst_n itself, since no cycle count covers them.
    function bit core_has_left(longint t);
      return !core_in_reset && t >= core_leave_edge;
    endfunction

    function bit ring_may_refuse(longint t);
      return t >= core_reset_edge - 8 && t <= core_leave_edge + 48;
    endfunction

    // PULSE
    function void pulse(longint n);
      int index;
      if (!core_answers(n)) return;
      index = sf_count;
      sf_count++;
      pulse_cycles[index] = n;
      if (swap_open) begin
        fail("bench: a swap stayed unresolved for a whole superframe");
        close_swap(1'b0);
      end
      if (pending) begin
        if (n >= commit_hi + SWAP_MARGIN) begin
          do_swap(n);
        end else if (n >= commit_lo + SWAP_MARGIN) begin
          swap_open = 1'b1;
          swap_open_sf = index;
          swap_pulse = n;
          swap_old = active.copy();
          swap_new = armed.copy();
          swap_new.plan_active = 1'b1;
        end
      end
      sf_configs[index] = active.copy();
      for (int k = 0; k < NUM_CARRIERS; k++) carriers[k].pulse(index);
    endfunction

    function void do_swap(longint n);
      window_t change;
      active_before_swap = active;
      active = armed.copy();
      active.plan_active = 1'b1;
      pending = 1'b0;
      swaps++;
      last_swap_cycle = n;
      change.t_lo = n;
      change.t_hi = n + 1;
      pending_changes.push_back(change);
      if (!active_before_swap.plan_active) active_changes.push_back(change);
      // The shadow plan after a swap is not relied on, so every entry must be rewritten.
      foreach (shadow.plan_known[k, e]) shadow.plan_known[k][e] = 1'b0;
      // A write refused as pending may have executed after the swap.
      foreach (writes[i]) begin
        if (writes[i].refused && writes[i].t_hi >= n) begin
          maybe_value[writes[i].addr] = writes[i].new_value;
          events[writes[i].event_index].sure = 1'b0;
          if (writes[i].addr == REG_COMMIT) fail("bench: a refused commit races the swap");
        end
      end
      flush_unmapped(n);
    endfunction

    function void close_swap(bit taken);
      if (!swap_open) return;
      swap_open = 1'b0;
      if (taken) begin
        do_swap(swap_pulse);
        sf_configs[swap_open_sf] = active.copy();
      end else begin
        window_t change;
        change.t_lo = swap_pulse;
        change.t_hi = swap_pulse;
        sf_configs[swap_open_sf] = active.copy();
      end
    endfunction

    function longint pulse_cycle(int index);
      return pulse_cycles.exists(index) ? pulse_cycles[index] : now;
    endfunction

    function bhs_config superframe_config(int index, int carrier);
      if (swap_open && index == swap_open_sf) begin
        fail($sformatf("bench: swap at superframe %0d not resolved", index));
        close_swap(1'b0);
      end
      if (!sf_configs.exists(index)) return null;
      return sf_configs[index];
    endfunction

    // The first word of a superframe whose swap is open tells which plan runs.
    function void resolve_swap_on_word(int index, int carrier, logic [31:0] data, logic sosf, logic sod, logic sof,
                                       logic [1:0] kind, logic [6:0] beam, logic [6:0] modcod);
      bit match_old;
      bit match_new;
      if (!swap_open || index != swap_open_sf) return;
      match_old = first_word_matches(swap_old, carrier, sod, kind, beam);
      match_new = first_word_matches(swap_new, carrier, sod, kind, beam);
      if (match_old && match_new) begin
        fail("bench: the old and the new plan start alike, so the swap cannot be told");
        close_swap(1'b0);
      end else begin
        close_swap(match_new);
      end
    endfunction

    function bit first_word_matches(bhs_config cfg, int carrier, logic sod, logic [1:0] kind, logic [6:0] beam);
      bhs_timeline line = new();
      if (!cfg.plan_active) return kind === IDLE_KIND && beam === 0;
      line.build(cfg, carrier);
      if (line.parts.size() == 0) return kind === IDLE_KIND && beam === 0;
      if (line.parts[0].data_start > 0) begin
        return kind === KIND_GUARD && (beam === line.parts[0].beam || line.parts[0].skipped[beam] === 1'b1) &&
               sod === (line.parts[0].sod_slot == 0);
      end
      return kind !== KIND_GUARD && beam === line.parts[0].beam;
    endfunction

    // REGISTER WRITES
    function bit is_shadowed(int addr);
      if (addr == REG_SF_SLOTS || addr == REG_COMMIT) return 1'b1;
      if (addr >= REG_MAP_BASE && addr < REG_MAP_BASE + NUM_BEAMS) return 1'b1;
      if (addr >= REG_OFFSET_BASE && addr < REG_OFFSET_BASE + NUM_BEAMS) return 1'b1;
      if (addr >= REG_LONGEST_BASE && addr < REG_LONGEST_BASE + NUM_BEAMS) return 1'b1;
      if (addr >= REG_PLAN_BASE && addr < REG_PLAN_BASE + NUM_CARRIERS * PLAN_ENTRIES) return 1'b1;
      return 1'b0;
    endfunction

    function logic [31:0] register_value(int addr);
      if (addr == REG_ID) return ID_VALUE;
      if (addr == REG_CELL_QUOTA) return 32'(cell_quota);
      if (addr == REG_SF_SLOTS) return 32'(shadow.sf_slots);
      if (addr >= REG_MAP_BASE && addr < REG_MAP_BASE + 256) begin
        int b;
        b = addr - REG_MAP_BASE;
        return (b < NUM_BEAMS) ? 32'(shadow.map[b]) : 32'h0;
      end
      if (addr >= REG_OFFSET_BASE && addr < REG_OFFSET_BASE + 256) begin
        int b;
        b = addr - REG_OFFSET_BASE;
        return (b < NUM_BEAMS) ? 32'(shadow.offset[b]) : 32'h0;
      end
      if (addr >= REG_LONGEST_BASE && addr < REG_LONGEST_BASE + 256) begin
        int b;
        b = addr - REG_LONGEST_BASE;
        return (b < NUM_BEAMS) ? 32'(shadow.longest[b]) : 32'h0;
      end
      return 32'h0;
    endfunction

    // An accepted ring write, applied in ring order; t_lo is the core cycle of its sampling.
    function void ring_write(int addr, logic [31:0] data, longint t_lo, bit maybe_lost, longint t_hi = -1);
      write_t entry;
      entry.addr = addr;
      entry.data = data;
      entry.old_value = register_value(addr);
      entry.new_value = data;
      entry.t_lo = t_lo;
      entry.t_hi = (t_hi < 0) ? t_lo + CROSSING_BOUND : t_hi;
      entry.refused = 1'b0;
      entry.unsure = maybe_lost;
      entry.event_index = -1;

      // Accepted while the core is in reset, it runs once the core is back
      if (core_in_reset) begin
        kept_writes.push_back(entry);
        return;
      end

      // REFUSED WHILE PENDING
      if (pending && is_shadowed(addr)) begin
        entry.refused = 1'b1;
        entry.event_index = events.size();
        add_event(CNT_WRITES_REFUSED, t_lo, entry.t_hi + 2, !maybe_lost);
        writes.push_back(entry);
        return;
      end
      if (swap_open && is_shadowed(addr)) fail("bench: a register write races an open swap");

      // COMMIT
      if (addr == REG_COMMIT) begin
        if (data[0]) begin
          window_t change;
          if (maybe_lost) fail("bench: a commit may be lost in a reset");
          pending = 1'b1;
          commit_lo = t_lo;
          commit_hi = entry.t_hi;
          armed = shadow.copy();
          change.t_lo = t_lo;
          change.t_hi = entry.t_hi;
          pending_changes.push_back(change);
        end
        writes.push_back(entry);
        return;
      end

      // REGISTERS
      if (addr == REG_CELL_QUOTA) begin
        cell_quota = int'(data[10:0]);
        entry.new_value = 32'(data[10:0]);
      end else if (addr == REG_SF_SLOTS) begin
        shadow.sf_slots = int'(data[19:0]);
        entry.new_value = 32'(data[19:0]);
      end else if (addr >= REG_MAP_BASE && addr < REG_MAP_BASE + NUM_BEAMS) begin
        shadow.map[addr - REG_MAP_BASE] = data[2:0];
        entry.new_value = 32'(data[2:0]);
      end else if (addr >= REG_OFFSET_BASE && addr < REG_OFFSET_BASE + NUM_BEAMS) begin
        shadow.offset[addr - REG_OFFSET_BASE] = int'(data[9:0]);
        entry.new_value = 32'(data[9:0]);
      end else if (addr >= REG_LONGEST_BASE && addr < REG_LONGEST_BASE + NUM_BEAMS) begin
        shadow.longest[addr - REG_LONGEST_BASE] = int'(data[9:0]);
        entry.new_value = 32'(data[9:0]);
      end else if (addr >= REG_PLAN_BASE && addr < REG_PLAN_BASE + NUM_CARRIERS * PLAN_ENTRIES) begin
        int index;
        index = addr - REG_PLAN_BASE;
        shadow.plan[index / PLAN_ENTRIES][index % PLAN_ENTRIES] = data;
        shadow.plan_known[index / PLAN_ENTRIES][index % PLAN_ENTRIES] = !maybe_lost;
        entry.new_value = 32'h0;
      end else begin
        return;
      end
      // A write that may have executed before a swap that came before its acceptance was seen.
      if (maybe_lost || last_swap_cycle >= t_lo) maybe_value[addr] = entry.old_value;
      else if (maybe_value.exists(addr)) maybe_value.delete(addr);
      writes.push_back(entry);
    endfunction

    // Writes still crossing when the ring node resets may be lost.
    function void ring_reset(longint t);
      foreach (writes[i]) begin
        if (writes[i].t_hi >= t) begin
          if (writes[i].addr == REG_COMMIT) fail("bench: a commit was in flight at a ring reset");
          if (writes[i].refused) begin
            events[writes[i].event_index].sure = 1'b0;
          end else begin
            maybe_value[writes[i].addr] = writes[i].old_value;
            if (writes[i].addr >= REG_PLAN_BASE) begin
              int index;
              index = writes[i].addr - REG_PLAN_BASE;
              shadow.plan_known[index / PLAN_ENTRIES][index % PLAN_ENTRIES] = 1'b0;
            end
          end
        end
      end
    endfunction

    // REGISTER READS
    function bit changed_within(ref window_t changes[$], longint t0, longint t1);
      foreach (changes[i]) begin
        if (changes[i].t_hi >= t0 && changes[i].t_lo <= t1) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check_read(int addr, logic [31:0] value, longint t0, longint t1);
      if (addr == REG_STATUS) begin
        int low;
        int high;
        bit pending_either = swap_open || changed_within(pending_changes, t0, t1);
        bit active_either = swap_open || changed_within(active_changes, t0, t1);
        held_cells(t0, t1);
        low = NUM_CELLS - held_max;
        high = NUM_CELLS - held_min;
        if ((value & ~32'h07ff_0003) != 0) fail($sformatf("STATUS %h has bits set outside its fields", value));
        if (!pending_either && value[0] !== pending) fail($sformatf("STATUS pending %b, want %b", value[0], pending));
        if (!active_either && value[1] !== active.plan_active) fail($sformatf("STATUS active %b, want %b", value[1], active.plan_active));
        if (int'(value[26:16]) < low || int'(value[26:16]) > high) begin
          fail($sformatf("STATUS free cells %0d, want %0d to %0d", value[26:16], low, high));
        end
        return;
      end
      if (addr >= REG_COUNTER_BASE && addr < REG_COUNTER_BASE + NUM_COUNTERS) begin
        longint low;
        longint high;
        counter_range(addr - REG_COUNTER_BASE, t0, t1, low, high);
        if (value < low || value > high) begin
          fail($sformatf("counter %0d reads %0d, want %0d to %0d", addr - REG_COUNTER_BASE, value, low, high));
        end
        return;
      end
      begin
        logic [31:0] want;
        want = register_value(addr);
        if (value !== want && !(maybe_value.exists(addr) && value === maybe_value[addr])) begin
          fail($sformatf("register %h reads %h, want %h", addr, value, want));
        end
      end
    endfunction

    // INGRESS
    function void ingress_word(longint n, logic [63:0] tdata, logic tlast, logic [23:0] tuser);
      if (arriving == null) begin
        bhs_frame f;
        f = new();
        f.id = frames.size();
        f.seq = int'(tdata[24:12]);
        f.beam = int'(tuser[6:0]);
        f.modcod = int'(tuser[13:7]);
        f.slots = int'(tuser[23:14]);
        f.cells = cells_of(f.slots);
        f.t_first = n;
        frames.push_back(f);
        beam_queue[f.beam].push_back(f.id);
        arriving = f;
        frame_words = 0;
        admit_queue.push_back(f);
      end
      frame_words++;
      if (frame_words <= 4 * arriving.slots) arriving.words_in = frame_words;
      if (arriving.slots != 0 && frame_words == 4 * arriving.slots + 1) arriving.late = 1'b1;
      if (tlast) begin
        arriving.complete = 1'b1;
        arriving.t_last = n;
        if (arriving.slots == 0) arriving.late_maybe = 1'b1;
        else if (frame_words < 4 * arriving.slots) arriving.early = 1'b1;
        enqueue_queue.push_back(arriving);
        if (arriving.early) add_event(CNT_EARLY_TLAST, n, n + ADMIT_BOUND, 1'b1);
        if (arriving.late) add_event(CNT_LATE_TLAST, n - frame_words, n + ADMIT_BOUND, 1'b1);
        if (arriving.late_maybe) add_event(CNT_LATE_TLAST, n - frame_words, n + ADMIT_BOUND, 1'b0);
        arriving = null;
      end
    endfunction

    function void add_event(int counter, longint t_lo, longint t_hi, bit sure);
      event_t ev;
      ev.counter = counter;
      ev.t_lo = t_lo;
      ev.t_hi = t_hi;
      ev.sure = sure;
      events.push_back(ev);
    endfunction

    // ADMISSION
    // A queued frame that a drop or flush may take at any time counts only as possibly held.
    function bit may_leave(bhs_frame o);
      return o.pending() && (o.flush_maybe || o.slots > active.beam_longest(o.beam) || !active.mapped(o.beam));
    endfunction

    function rule_e cells_rule(bhs_frame f, int need, longint t0, longint t1);
      int used_max = 0;
      int used_min = 0;
      foreach (frames[i]) begin
        bhs_frame o;
        o = frames[i];
        if (o.id >= f.id) break;
        if (o.adm == ADM_NO) continue;
        if (o.release_hi() < t0) continue;
        used_max += o.cells;
        if (o.adm == ADM_YES && o.fate == FATE_QUEUED && !may_leave(o) && o.dequeue_lo(horizon()) > t1) used_min += o.cells;
      end
      if (NUM_CELLS - used_max >= need) return RULE_PASS;
      if (NUM_CELLS - used_min < need) return RULE_FAIL;
      return RULE_UNSURE;
    endfunction

    function rule_e descriptor_rule(bhs_frame f, longint t0, longint t1);
      int count_max = 0;
      int count_min = 0;
      for (int i = 0; i < beam_queue[f.beam].size(); i++) begin
        bhs_frame o;
        o = frames[beam_queue[f.beam][i]];
        if (o.id >= f.id) break;
        if (o.adm == ADM_NO) continue;
        if (o.dequeue_hi() < t0) continue;
        count_max++;
        if (o.adm == ADM_YES && !may_leave(o) && o.dequeue_lo(horizon()) > t1) count_min++;
      end
      if (count_max < DESC_PER_BEAM) return RULE_PASS;
      if (count_min >= DESC_PER_BEAM) return RULE_FAIL;
      return RULE_UNSURE;
    endfunction

    function rule_e quota_rule(bhs_frame f, int need, longint t0, longint t1);
      int count_max = 0;
      int count_min = 0;
      for (int i = 0; i < beam_queue[f.beam].size(); i++) begin
        bhs_frame o;
        o = frames[beam_queue[f.beam][i]];
        if (o.id >= f.id) break;
        if (o.adm == ADM_NO) continue;
        if (o.dequeue_hi() < t0) continue;
        count_max += o.cells;
        if (o.adm == ADM_YES && !may_leave(o) && o.dequeue_lo(horizon()) > t1) count_min += o.cells;
      end
      if (count_max + need <= cell_quota) return RULE_PASS;
      if (count_min + need > cell_quota) return RULE_FAIL;
      return RULE_UNSURE;
    endfunction

    function void apply_rules(bhs_frame f, bhs_config cfg, output admit_e adm, output int reasons);
      rule_e results[5];
      int need = cells_of(f.slots);
      longint t0 = f.t_first;
      longint t1 = f.t_first + ADMIT_BOUND;
      bit unsure = 1'b0;
      bit shape_ok;
      results[0] = cfg.mapped(f.beam) ? RULE_PASS : RULE_FAIL;
      results[1] = (f.slots >= 1 && f.slots <= MAX_SLOTS && f.slots <= cfg.beam_longest(f.beam)) ? RULE_PASS : RULE_FAIL;
      shape_ok = (results[0] == RULE_PASS) && (results[1] == RULE_PASS);
      results[2] = shape_ok ? cells_rule(f, need, t0, t1) : RULE_PASS;
      results[3] = shape_ok ? descriptor_rule(f, t0, t1) : RULE_PASS;
      results[4] = shape_ok ? quota_rule(f, need, t0, t1) : RULE_PASS;
      reasons = 0;
      adm = ADM_YES;
      for (int r = 0; r < 5; r++) begin
        if (results[r] == RULE_FAIL) begin
          reasons |= (1 << r);
          adm = unsure ? ADM_MAYBE : ADM_NO;
          return;
        end
        if (results[r] == RULE_UNSURE) begin
          reasons |= (1 << r);
          unsure = 1'b1;
        end
      end
      if (unsure) adm = ADM_MAYBE;
    endfunction

    function void evaluate_admission(bhs_frame f);
      admit_e adm;
      int reasons;
      bhs_config other = null;
      bhs_config rules = active;
      if (f.evaluated) return;
      f.evaluated = 1'b1;
      // A swap after the decision window must not change the rules the frame met.
      if (last_swap_cycle > f.t_first + ADMIT_BOUND && active_before_swap != null) rules = active_before_swap;
      apply_rules(f, rules, adm, reasons);
      // A swap near the first word leaves both maps possible.
      if (swap_open && swap_pulse <= f.t_first + ADMIT_BOUND) other = swap_new;
      else if (last_swap_cycle >= f.t_first - 1 && last_swap_cycle <= f.t_first + ADMIT_BOUND) other = active_before_swap;
      if (other != null) begin
        admit_e adm_other;
        int reasons_other;
        apply_rules(f, other, adm_other, reasons_other);
        if (adm_other != adm) adm = ADM_MAYBE;
        reasons |= reasons_other;
      end
      if (f.fate == FATE_SENT && adm == ADM_NO) fail($sformatf("%s was sent but the rules refuse it", f.name()));
      if (f.fate == FATE_SENT) return;
      f.adm = adm;
      f.reasons = reasons;
      if (adm == ADM_NO) f.fate = FATE_REFUSED;
    endfunction

    // ENQUEUE
    function void evaluate_enqueue(bhs_frame f);
      if (!f.evaluated) evaluate_admission(f);
      if (f.adm == ADM_NO || f.fate != FATE_QUEUED) return;
      if (!active.mapped(f.beam)) begin
        f.fate = FATE_FLUSHED;
        f.t_fate_lo = f.t_last;
        f.t_fate_hi = f.enqueue_hi() + FLUSH_BOUND;
        queue_drain(f);
        if (last_removal[f.beam] < f.t_fate_hi) last_removal[f.beam] = f.t_fate_hi;
      end else if (last_swap_cycle >= f.t_last && active_before_swap != null) begin
        if (!active_before_swap.mapped(f.beam)) f.flush_maybe = 1'b1;
      end
    endfunction

    // Cells of flushed, cut and dropped frames are freed by the drain, one chain after another.
    longint drain_until;

    function void queue_drain(bhs_frame f);
      longint start;
      start = max2(drain_until, f.t_fate_hi);
      f.t_release = start + DRAIN_BOUND + DRAIN_CYCLES * f.cells;
      drain_until = f.t_release;
    endfunction

    function void flush_unmapped(longint n);
      foreach (frames[i]) begin
        bhs_frame f;
        f = frames[i];
        if (f.fate != FATE_QUEUED || f.adm == ADM_NO) continue;
        if (active.mapped(f.beam)) continue;
        if (!f.complete || f.enqueue_hi() > n) continue;
        f.fate = FATE_FLUSHED;
        f.t_fate_lo = n;
        f.t_fate_hi = n + FLUSH_BOUND;
        queue_drain(f);
        if (last_removal[f.beam] < f.t_fate_hi) last_removal[f.beam] = f.t_fate_hi;
      end
    endfunction

    // BEAM QUEUES
    function bhs_frame head_of(int beam);
      for (int i = 0; i < beam_queue[beam].size(); i++) begin
        bhs_frame f;
        f = frames[beam_queue[beam][i]];
        if (f.pending()) return f;
      end
      return null;
    endfunction

    // Latest cycle the frame's descriptor reaches the head of its beam.
    function longint head_time(bhs_frame f);
      return max2(f.enqueue_hi(), last_removal[f.beam] + HEAD_CYCLES);
    endfunction

    // A data frame starts on a carrier; returns the frame, or null after a failure.
    function bhs_frame start_frame(int carrier, bhs_config cfg, int beam, logic [31:0] data, int remaining, longint n);
      bhs_frame found = null;
      int seq = int'(data[24:12]);
      if (int'(data[31:25]) != beam || data[11:0] != 0) begin
        fail($sformatf("frame start at request cycle %0d carries %h, not word 0 of a frame of beam %0d", n, data, beam));
        return null;
      end
      for (int i = 0; i < beam_queue[beam].size(); i++) begin
        bhs_frame f;
        f = frames[beam_queue[beam][i]];
        if (f.seq == seq && (f.fate == FATE_QUEUED || f.fate == FATE_FLUSHED)) begin
          found = f;
          break;
        end
      end
      if (found == null) begin
        fail($sformatf("frame number %0d of beam %0d sent at request cycle %0d is not queued", seq, beam, n));
        dump_beam(beam);
        return null;
      end
      if (found.fate == FATE_FLUSHED && !(found.t_fate_lo == last_swap_cycle && n < last_swap_cycle)) begin
        fail($sformatf("%s was flushed but is sent at request cycle %0d", found.name(), n));
        return null;
      end
      if (!cfg.mapped_to(beam, carrier)) fail($sformatf("%s sent on a carrier its beam is not mapped to", found.name()));
      if (found.slots > remaining) fail($sformatf("%s does not fit the %0d remaining slots", found.name(), remaining));
      if (found.slots > cfg.beam_longest(beam)) fail($sformatf("%s is longer than the beam's longest frame", found.name()));
      if (!found.complete || found.t_last >= n) fail($sformatf("%s sent before its last word arrived", found.name()));
      if (!found.evaluated) evaluate_admission(found);
      if (found.adm == ADM_NO) fail($sformatf("%s was refused but is sent", found.name()));

      // Every earlier frame of the beam must have a reason to be missing.
      for (int i = 0; i < beam_queue[beam].size(); i++) begin
        bhs_frame f;
        f = frames[beam_queue[beam][i]];
        if (f.id >= found.id) break;
        if (!f.pending()) continue;
        if (f.adm == ADM_MAYBE) begin
          f.adm = ADM_NO;
          f.fate = FATE_REFUSED;
        end else if (f.slots > cfg.beam_longest(beam)) begin
          f.fate = FATE_DROPPED;
          f.t_fate_lo = f.t_last;
          f.t_fate_hi = n;
          queue_drain(f);
        end else if (f.flush_maybe) begin
          f.fate = FATE_FLUSHED;
          f.t_fate_lo = f.t_last;
          f.t_fate_hi = n;
          queue_drain(f);
        end else begin
          fail($sformatf("%s overtaken by %s at request cycle %0d", f.name(), found.name(), n));
          dump_beam(beam);
          f.fate = FATE_DROPPED;
          queue_drain(f);
        end
      end
      found.adm = ADM_YES;
      found.fate = FATE_SENT;
      found.flush_maybe = 1'b0;
      found.t_decision = n;
      found.carrier = carrier;
      last_removal[beam] = n + 1;
      prune(beam);
      return found;
    endfunction

    function void dump_beam(int beam);
      for (int i = 0; i < frames.size(); i++) begin
        bhs_frame f;
        f = frames[i];
        if (f.beam == beam && f.t_first > now - 6000) begin
          $display("  %s first %0d last %0d admission %s reasons %b fate %s decision %0d", f.name(), f.t_first, f.t_last,
                   f.adm.name(), f.reasons, f.fate.name(), f.t_decision);
        end
      end
    endfunction

    // Frames that left long ago no longer count in any admission window.
    function void prune(int beam);
      while (beam_queue[beam].size() != 0) begin
        bhs_frame f;
        f = frames[beam_queue[beam][0]];
        if (f.pending() || !f.evaluated || f.dequeue_hi() >= now - 64) break;
        void'(beam_queue[beam].pop_front());
      end
    endfunction

    function void cut_frame(bhs_frame f, longint pulse_cycle, longint n);
      f.fate = FATE_CUT;
      f.t_fate_lo = pulse_cycle - 1;
      f.t_fate_hi = n + 2;
      queue_drain(f);
      add_event(CNT_CUT, pulse_cycle - 1, n + 2, 1'b1);
    endfunction

    // COUNTERS
    // Range of a counter read that executed between cycles t0 and t1.
    function void counter_range(int counter, longint t0, longint t1, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].counter != counter) continue;
        if (events[i].sure && events[i].t_hi <= t0) low++;
        if (events[i].t_lo <= t1) high++;
      end
      foreach (frames[i]) begin
        bhs_frame f;
        longint a_lo;
        longint a_hi;
        f = frames[i];
        a_lo = f.t_first;
        a_hi = f.t_first + ADMIT_BOUND;
        case (counter)
          CNT_ADMITTED: begin
            if (f.adm == ADM_YES && f.evaluated && a_hi <= t0) low++;
            if (f.adm != ADM_NO && a_lo <= t1) high++;
          end
          CNT_REFUSED_MAP, CNT_REFUSED_LENGTH, CNT_REFUSED_CELLS, CNT_REFUSED_DESC, CNT_REFUSED_QUOTA: begin
            int mask;
            mask = 1 << (counter - CNT_REFUSED_MAP);
            if (f.adm == ADM_NO && f.reasons == mask && a_hi <= t0) low++;
            if ((!f.evaluated || (f.adm != ADM_YES && (f.reasons & mask) != 0)) && a_lo <= t1) high++;
          end
          CNT_SENT: begin
            if ((f.fate == FATE_SENT || f.fate == FATE_CUT) && f.t_decision != NEVER) begin
              if (f.t_decision + 2 <= t0) low++;
              if (f.t_decision - 1 <= t1) high++;
            end
          end
          CNT_FLUSHED: begin
            if (f.fate == FATE_FLUSHED) begin
              if (f.adm == ADM_YES && f.t_fate_hi <= t0) low++;
              if (f.t_fate_lo <= t1) high++;
            end else if (f.pending() && f.flush_maybe) begin
              high++;
            end
          end
          CNT_DROPPED: begin
            if (f.fate == FATE_DROPPED) begin
              if (f.adm == ADM_YES && f.t_fate_hi <= t0) low++;
              if (f.t_fate_lo <= t1) high++;
            end else if (f.pending() && f.beam < NUM_BEAMS && f.slots > active.longest[f.beam]) begin
              high++;
            end
          end
          default: ;
        endcase
      end
      // Decisions of the last few cycles are not yet visible at the carriers.
      if (counter == CNT_SENT) high += NUM_CARRIERS;
    endfunction

    // Free cells seen by a read between cycles t0 and t1.
    // Cells surely and possibly held by frames in a read between cycles t0 and t1.
    // The sums are members and the caller subtracts them, because Verilator 5.046 folded
    // a local sum to its start value when the subtraction sat in this function.
    int held_max;
    int held_min;

    function void held_cells(longint t0, longint t1);
      held_max = 0;
      held_min = 0;
      for (int i = 0; i < frames.size(); i++) begin
        bhs_frame f;
        f = frames[i];
        if (f.adm != ADM_NO && f.t_first <= t1 && f.release_hi() >= t0) begin
          held_max += f.cells;
          if (f.adm == ADM_YES && f.evaluated && f.fate == FATE_QUEUED && f.complete && !may_leave(f) &&
              f.enqueue_hi() <= t0 && f.dequeue_lo(horizon()) > t1) begin
            held_min += f.cells;
          end
        end
      end
    endfunction

    function string summary();
      int count[6];
      for (int i = 0; i < 6; i++) count[i] = 0;
      for (int i = 0; i < frames.size(); i++) count[frames[i].fate] += 1;
      return $sformatf("%0d sent, %0d refused, %0d flushed, %0d dropped, %0d cut, %0d queued",
                       count[FATE_SENT], count[FATE_REFUSED], count[FATE_FLUSHED], count[FATE_DROPPED],
                       count[FATE_CUT], count[FATE_QUEUED]);
    endfunction

    // Admitted frames that are still queued.
    function int undelivered();
      int count = 0;
      foreach (frames[i]) begin
        if (!frames[i].evaluated) evaluate_admission(frames[i]);
        if (frames[i].adm == ADM_YES && frames[i].fate == FATE_QUEUED) count++;
      end
      return count;
    endfunction
  endclass

endpackage
