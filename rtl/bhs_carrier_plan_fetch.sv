// Prefetch of one carrier's plan entries from the active plan.
module bhs_carrier_plan_fetch
  import bhs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     enable,        // reads allowed
  input  logic                     restart,       // drop held entries and read again from first_index
  input  logic [6:0]               first_index,
  input  logic                     reuse,         // the restart keeps this plan, so the two kept entries are reloaded
  input  logic                     preload,       // a restart with a new plan whose first entry is at hand
  input  logic [31:0]              preload_entry,
  input  logic [6:0]               last_index,    // last entry with a data part, the last one read
  input  logic                     pop,           // head entry taken
  output logic                     entry_valid,
  output logic [PLAN_ENTRY_W-1:0]  entry,
  output logic [6:0]               entry_index,

  output logic                     plan_req,
  output logic [6:0]               plan_after,    // the read is of the next entry after this one
  output logic [6:0]               plan_last,
  input  logic                     plan_ack,
  input  logic [6:0]               plan_row,      // entry of the acknowledged read
  input  logic                     plan_rsp_valid,
  input  logic [PLAN_ENTRY_W-1:0]  plan_rsp_data,
  input  logic [6:0]               plan_rsp_index
);

  localparam int DEPTH = 2;

  logic [6:0]               last_issued;     // entry of the last read, or where a restart resumes
  logic [6:0]               restart_base;
  logic [1:0]               outstanding;     // reads acknowledged whose answers are due
  logic [1:0]               stale;           // oldest outstanding reads, of the run before a restart
  logic [1:0]               count;
  logic                     write_slot;
  logic                     read_slot;
  logic                     push;
  logic [1:0]               slot_load;
  logic [1:0]               slot_clk;
  logic                     reload;
  logic                     fresh;           // restart of a new plan with its first entry preloaded
  logic [PLAN_ENTRY_W-1:0]  fill_data;
  logic [6:0]               fill_index;
  logic [1:0]               kept_count;      // entries held in g_kept
  logic [1:0]               kept_load;
  logic [1:0]               kept_clk;
  logic [6:0]               kept_index;      // entry of the second kept one; the first is always first_index
  logic [ROW_KIND_W-1:0]    kept_kind;       // kind of the second kept one

  // READS
  // The plan store searches for the next entry after plan_after in the cycle before this carrier's
  // read slot, and acknowledges the read in the slot. The request is registered, so it is down in the
  // cycle after a restart, when the search still started from the old plan_after. An outstanding read
  // at a restart is answered and its answer dropped, and answers come in order.
  assign restart_base = (reuse & (kept_count == 2'd2)) ? kept_index : first_index;
  assign push = plan_rsp_valid & (stale == '0) & ~restart;
  assign plan_after = last_issued;
  assign plan_last = last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_req <= 1'b0;
      outstanding <= '0;
      stale <= '0;
      last_issued <= '0;
    end else begin
      plan_req <= enable & ~restart & ((3'(count) + 3'(outstanding)) < 3'(DEPTH));
      outstanding <= outstanding + 2'(plan_ack) - 2'(plan_rsp_valid);

      if (restart) begin
        stale <= outstanding + 2'(plan_ack) - 2'(plan_rsp_valid);
      end else if (plan_rsp_valid & (stale != '0)) begin
        stale <= stale - 2'd1;
      end

      if (restart) begin
        last_issued <= restart_base;
      end else if (plan_ack) begin
        last_issued <= plan_row;
      end
    end
  end

  // KEPT ENTRIES
  // The first two entries that a restart reads are kept, so a pulse before the plan's end does not
  // wait for the plan store to reach them again. At a swap the plan store hands over the first of
  // them, which its walk of the new plan read after the commit. That one is the second part's own
  // row and never a record, so only the second kept entry holds a kind.
  assign reload = restart & reuse;
  assign fresh = restart & ~reuse & preload;
  assign fill_data = fresh ? {ROW_PLAIN, preload_entry[PLAN_FIELDS_W-1:0]} : plan_rsp_data;
  assign fill_index = fresh ? first_index : plan_rsp_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_count <= '0;
    end else if (restart & ~reuse) begin
      kept_count <= 2'(preload);
    end else if (push & (kept_count != 2'd2)) begin
      kept_count <= kept_count + 2'd1;
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_kept
    logic [PLAN_FIELDS_W-1:0] data;

    assign kept_load[s] = (push & (kept_count == 2'(s))) | (fresh & (s == 0));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(kept_load[s]),
      .test_enable(scan_en),
      .gated_clk(kept_clk[s])
    );

    always_ff @(posedge kept_clk[s]) begin
      if (kept_load[s]) begin
        data <= fill_data[PLAN_FIELDS_W-1:0];
      end
    end
  end

  always_ff @(posedge kept_clk[1]) begin
    if (kept_load[1]) begin
      kept_index <= fill_index;
      kept_kind <= fill_data[PLAN_ENTRY_W-1:PLAN_FIELDS_W];
    end
  end

  // ENTRY QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else if (restart) begin
      count <= reload ? kept_count : 2'(fresh);
      write_slot <= reload ? kept_count[0] : fresh;
      read_slot <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic [PLAN_ENTRY_W-1:0] data;
    logic [6:0]              index;
    logic [PLAN_ENTRY_W-1:0] kept;

    assign slot_load[s] = (push & (write_slot == 1'(s))) | (reload & (kept_count > 2'(s))) | (fresh & (s == 0));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    assign kept = {(s == 0) ? ROW_PLAIN : kept_kind, g_kept[s].data};

    always_ff @(posedge slot_clk[s]) begin
      if (slot_load[s]) begin
        data <= reload ? kept : fill_data;
        index <= reload ? ((s == 0) ? first_index : kept_index) : fill_index;
      end
    end
  end

  assign entry_valid = count != '0;
  assign entry = read_slot ? g_slot[1].data : g_slot[0].data;
  assign entry_index = read_slot ? g_slot[1].index : g_slot[0].index;

endmodule
