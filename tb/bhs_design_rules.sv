// QUEUE STATE
// Refill requests go round robin from the beam after the last grant, and an enqueue that finds the
// beam empty, or meets the dequeue of its only frame, loads the head cache directly.
module bhs_queue_rules
  import bhs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [FRAME_COUNT_W-1:0]         count_of [NUM_BEAMS],
  input  logic [DESC_PTR_W-1:0]            ring_head_of [NUM_BEAMS],
  input  logic [NUM_BEAMS-1:0]             cache_valid,
  input  logic [LEN_W-1:0]                 cache_len_of [NUM_BEAMS],
  input  logic [MODCOD_W-1:0]              cache_modcod_of [NUM_BEAMS],
  input  logic [CELL_W-1:0]                cache_cell_of [NUM_BEAMS],
  input  logic [NUM_BEAMS-1:0]             pending,
  input  logic                             rf_valid,
  input  logic [8:0]                       rf_row,
  input  logic [BEAM_W-1:0]                rf_beam,
  input  logic                             rf_ready,
  input  logic                             enq_valid,
  input  logic [BEAM_W-1:0]                enq_beam,
  input  logic [LEN_W-1:0]                 enq_len,
  input  logic [MODCOD_W-1:0]              enq_modcod,
  input  logic [CELL_W-1:0]                enq_head,
  input  logic [NUM_CARRIERS*BEAM_W-1:0]   sel_beam,
  input  logic [NUM_CARRIERS-1:0]          deq,
  input  logic [NUM_BEAMS-1:0]             flush_deq
);

  logic [NUM_BEAMS-1:0] need;
  logic                 issue;
  int                   grant;
  int                   last_grant;                 // -1 until the first grant
  int                   order_from_q;
  logic                 issued_q;
  logic                 held_q;
  logic [BEAM_W-1:0]    request_beam_q;
  logic [8:0]           request_row_q;
  logic [BEAM_W-1:0]    held_beam_q;
  logic [8:0]           held_row_q;

  logic                 direct;
  logic                 dequeued;
  int                   count_after;
  logic                 direct_q;
  int                   direct_beam_q;
  logic [LEN_W-1:0]     direct_len_q;
  logic [MODCOD_W-1:0]  direct_modcod_q;
  logic [CELL_W-1:0]    direct_cell_q;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      last_grant = -1;
      issued_q = 1'b0;
      held_q = 1'b0;
      direct_q = 1'b0;
    end else begin
      // Refill need from the flops
      for (int b = 0; b < NUM_BEAMS; b++) begin
        need[b] = (count_of[b] != '0) & ~cache_valid[b] & ~pending[b];
      end

      // Request loaded at the last edge, or held since
      if (issued_q) begin
        a_refill_order: assert (rf_valid && (rf_beam == request_beam_q) && (rf_row == request_row_q))
          else $error("refill of beam %0d row %0d requested, round robin after beam %0d gives beam %0d row %0d",
                      rf_beam, rf_row, order_from_q, request_beam_q, request_row_q);
      end
      if (held_q) begin
        a_refill_hold: assert (rf_valid && (rf_beam == held_beam_q) && (rf_row == held_row_q))
          else $error("refill request of beam %0d row %0d changed to beam %0d row %0d before it was taken",
                      held_beam_q, held_row_q, rf_beam, rf_row);
      end

      // Next grant
      issue = (~rf_valid | rf_ready) & (need != '0);
      held_q = rf_valid & ~rf_ready;
      held_beam_q = rf_beam;
      held_row_q = rf_row;
      issued_q = issue;
      if (issue) begin
        grant = -1;
        for (int b = NUM_BEAMS - 1; b > last_grant; b--) begin
          if (need[b]) grant = b;
        end
        if (grant < 0) begin
          for (int b = NUM_BEAMS - 1; b >= 0; b--) begin
            if (need[b]) grant = b;
          end
        end

        order_from_q = last_grant;
        request_beam_q = BEAM_W'(grant);
        request_row_q = 9'(grant * DESC_PER_BEAM) + 9'(ring_head_of[grant]);
        last_grant = grant;
      end

      // Direct load due at the last edge
      if (direct_q) begin
        a_direct_load: assert (cache_valid[direct_beam_q]
                               && (cache_len_of[direct_beam_q] == direct_len_q)
                               && (cache_modcod_of[direct_beam_q] == direct_modcod_q)
                               && (cache_cell_of[direct_beam_q] == direct_cell_q))
          else $error("beam %0d: head cache not loaded from the enqueue of cell %0d (valid %b, cell %0d)",
                      direct_beam_q, direct_cell_q, cache_valid[direct_beam_q], cache_cell_of[direct_beam_q]);
      end

      // Enqueue merged with this cycle's dequeue
      direct = 1'b0;
      if (enq_valid && (enq_beam < NUM_BEAMS)) begin
        dequeued = flush_deq[enq_beam];
        for (int k = 0; k < NUM_CARRIERS; k++) begin
          if (deq[k] && (sel_beam[k*BEAM_W +: BEAM_W] == enq_beam)) dequeued = 1'b1;
        end
        count_after = int'(count_of[enq_beam]) + 1 - int'(dequeued);
        direct = (count_after == 1) && (!cache_valid[enq_beam] || dequeued);
      end
      direct_q = direct;
      if (direct) begin
        direct_beam_q = int'(enq_beam);
        direct_len_q = enq_len;
        direct_modcod_q = enq_modcod;
        direct_cell_q = enq_head;
      end
    end
  end

endmodule

// PLAN WALKER
// The next part's registers are written only when a next part is placed, so they change only at an
// edge where next_valid rises.
module bhs_walker_rules
  import bhs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                next_valid,
  input  logic [BEAM_W-1:0]   next_beam,
  input  logic [SLOT_W:0]     next_start,
  input  logic [SLOT_W:0]     next_end,
  input  logic [SLOT_W:0]     next_sod,
  input  logic                next_final
);

  localparam int PART_W = BEAM_W + 3 * (SLOT_W + 1) + 1;

  logic              started;
  logic              valid_q;
  logic [PART_W-1:0] part;
  logic [PART_W-1:0] part_q;

  assign part = {next_beam, next_start, next_end, next_sod, next_final};

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      started = 1'b0;
    end else begin
      if (started) begin
        a_next_part_write: assert ((next_valid && !valid_q) || (part === part_q))
          else $error("next part written without a placement: beam %0d to %0d, next_valid %b to %b",
                      part_q[PART_W-1 -: BEAM_W], next_beam, valid_q, next_valid);
      end
      started = 1'b1;
      valid_q = next_valid;
      part_q = part;
    end
  end

endmodule

// PLAN FETCH
// The entry queue's write slot lies count places after its read slot, and every restart either
// keeps the plan or has entry 1 of the new plan at hand.
module bhs_plan_fetch_rules (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       reuse,
  input  logic       preload,
  input  logic [1:0] count,
  input  logic       write_slot,
  input  logic       read_slot
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      a_fetch_slots: assert ((count <= 2'd2) && (write_slot == (read_slot ^ count[0])))
        else $error("entry queue: write slot %0d, read slot %0d, count %0d", write_slot, read_slot, count);
      a_restart_source: assert (!restart || reuse || preload)
        else $error("restart at a swap without entry 1 of the new plan");
    end
  end

endmodule

// PLAN STORE
// A swap changes the roles of the plan macros, so it must never come while the walk of the armed
// plan or one of its reads is still in flight, and the walk's result must be there.
module bhs_plan_store_rules (
  input  logic clk,
  input  logic rst_n,
  input  logic swap,
  input  logic armed_known,
  input  logic walk_busy,
  input  logic fetch_valid [3],
  input  logic step_valid,
  input  logic place_valid
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && swap) begin
      a_swap_after_walk: assert (armed_known && !walk_busy && !fetch_valid[0] && !fetch_valid[1] && !fetch_valid[2]
                                 && !step_valid && !place_valid)
        else $error("swap during the walk of the armed plan: armed_known %0d, walk_busy %0d, reads %0d%0d%0d, steps %0d%0d",
                    armed_known, walk_busy, fetch_valid[0], fetch_valid[1], fetch_valid[2], step_valid, place_valid);
    end
  end

endmodule

// INGRESS LINKS
// A cell write carries the link exactly when the cell is not its frame's last, and the link names
// the cell of the frame's next write. The enqueue follows the last cell's write by one cycle.
module bhs_link_rules
  import bhs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wr_slot,
  input  logic              wr_valid,
  input  logic [CELL_W-1:0] wr_cell,
  input  logic              wr_link_valid,
  input  logic [CELL_W-1:0] wr_link,
  input  logic              enq_valid
);

  logic              taken;
  logic              taken_q;
  logic              link_q;
  logic              chain_q;
  logic [CELL_W-1:0] next_cell_q;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      taken_q = 1'b0;
      chain_q = 1'b0;
    end else begin
      a_link_last: assert (enq_valid == (taken_q && !link_q))
        else $error("enqueue %b in the cycle after a cell write %b with link valid %b", enq_valid, taken_q, link_q);

      taken = wr_valid & wr_slot;
      if (taken && chain_q) begin
        a_link_next: assert (wr_cell == next_cell_q)
          else $error("cell %0d written where the link named cell %0d", wr_cell, next_cell_q);
      end

      taken_q = taken;
      link_q = wr_link_valid;
      if (taken) begin
        chain_q = wr_link_valid;
        next_cell_q = wr_link;
      end
    end
  end

endmodule

// BINDINGS
bind bhs_queue_state bhs_queue_rules u_queue_rules (
  .clk(clk),
  .rst_n(rst_n),
  .count_of(count_of),
  .ring_head_of(ring_head_of),
  .cache_valid(cache_valid),
  .cache_len_of(cache_len_of),
  .cache_modcod_of(cache_modcod_of),
  .cache_cell_of(cache_cell_of),
  .pending(pending),
  .rf_valid(rf_valid),
  .rf_row(rf_row),
  .rf_beam(rf_beam),
  .rf_ready(rf_ready),
  .enq_valid(enq_valid),
  .enq_beam(enq_beam),
  .enq_len(enq_len),
  .enq_modcod(enq_modcod),
  .enq_head(enq_head),
  .sel_beam(sel_beam),
  .deq(deq),
  .flush_deq(flush_deq)
);

bind bhs_carrier_walker bhs_walker_rules u_walker_rules (
  .clk(clk),
  .rst_n(rst_n),
  .next_valid(next_valid),
  .next_beam(next_beam),
  .next_start(next_start),
  .next_end(next_end),
  .next_sod(next_sod),
  .next_final(next_final)
);

bind bhs_carrier_plan_fetch bhs_plan_fetch_rules u_plan_fetch_rules (
  .clk(clk),
  .rst_n(rst_n),
  .restart(restart),
  .reuse(reuse),
  .preload(preload),
  .count(count),
  .write_slot(write_slot),
  .read_slot(read_slot)
);

bind bhs_ingress bhs_link_rules u_link_rules (
  .clk(clk),
  .rst_n(rst_n),
  .wr_slot(wr_slot),
  .wr_valid(wr_valid),
  .wr_cell(wr_cell),
  .wr_link_valid(wr_link_valid),
  .wr_link(wr_link),
  .enq_valid(enq_valid)
);

bind bhs_plan_store bhs_plan_store_rules u_plan_store_rules (
  .clk(clk),
  .rst_n(rst_n),
  .swap(swap),
  .armed_known(&walk_done),
  .walk_busy(walk_busy),
  .fetch_valid(fetch_valid),
  .step_valid(step_valid),
  .place_valid(place_valid)
);
