// Prefetch of one carrier's plan entries from the active plan.
module bhs_carrier_plan_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,        // reads allowed
  input  logic        restart,       // drop held entries and read again from first_index
  input  logic [6:0]  first_index,
  input  logic        reuse,         // the restart keeps this plan, so the two kept entries are reloaded
  input  logic        preload,       // a restart with a new plan whose first entry is at hand
  input  logic [31:0] preload_entry,
  input  logic        pop,           // head entry taken
  output logic        entry_valid,
  output logic [31:0] entry,

  output logic        plan_req,
  output logic [6:0]  plan_entry,
  input  logic        plan_ack,
  input  logic        plan_rsp_valid,
  input  logic [31:0] plan_rsp_data
);

  localparam int DEPTH = 2;

  logic [7:0]  next_index;           // 128 when the plan is exhausted
  logic [1:0]  outstanding;          // reads issued whose answers are due
  logic [1:0]  stale;                // oldest outstanding reads, of the run before a restart
  logic [1:0]  count;
  logic        write_slot;
  logic        read_slot;
  logic        push;
  logic        issue;
  logic [1:0]  slot_load;
  logic [1:0]  slot_clk;
  logic        reload;
  logic        fresh;                // restart of a new plan with its first entry preloaded
  logic [31:0] fill_data;
  logic [1:0]  kept_count;           // entries held in g_kept
  logic [1:0]  kept_load;
  logic [1:0]  kept_clk;

  // READS
  // A second read is issued while the first is answered, so the queue takes an entry in every
  // turn of the plan store's schedule. A request stays up until it is acknowledged, so a restart
  // lets every outstanding read finish and drops its answer, and answers come in order.
  assign push = plan_rsp_valid & (stale == '0) & ~restart;
  assign issue = enable & ~restart & ~plan_req & ~next_index[7] & ((count + outstanding) < 2'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_req <= 1'b0;
      plan_entry <= '0;
      outstanding <= '0;
      stale <= '0;
      next_index <= 8'd1;
    end else begin
      if (issue) begin
        plan_req <= 1'b1;
        plan_entry <= next_index[6:0];
      end else if (plan_ack) begin
        plan_req <= 1'b0;
      end

      outstanding <= outstanding + 2'(issue) - 2'(plan_rsp_valid);

      if (restart) begin
        stale <= outstanding - 2'(plan_rsp_valid);
      end else if (plan_rsp_valid & (stale != '0)) begin
        stale <= stale - 2'd1;
      end

      if (restart) begin
        next_index <= reuse ? 8'(first_index) + 8'(kept_count) : 8'(first_index) + 8'(preload);
      end else if (issue) begin
        next_index <= next_index + 8'd1;
      end
    end
  end

  // KEPT ENTRIES
  // The first two entries that a restart reads are kept, so a pulse before the plan's end does not
  // wait for the plan store to reach them again. At a swap the plan store hands over the first of
  // them, which its walk of the new plan read after the commit.
  assign reload = restart & reuse;
  assign fresh = restart & ~reuse & preload;
  assign fill_data = fresh ? preload_entry : plan_rsp_data;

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
    logic [31:0] data;

    assign kept_load[s] = (push & (kept_count == 2'(s))) | (fresh & (s == 0));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(kept_load[s]),
      .test_enable(scan_en),
      .gated_clk(kept_clk[s])
    );

    always_ff @(posedge kept_clk[s]) begin
      if (kept_load[s]) begin
        data <= fill_data;
      end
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
    logic [31:0] data;

    assign slot_load[s] = (push & (write_slot == 1'(s))) | (reload & (kept_count > 2'(s))) | (fresh & (s == 0));

    bhs_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (slot_load[s]) begin
        data <= reload ? g_kept[s].data : fill_data;
      end
    end
  end

  assign entry_valid = count != '0;
  assign entry = read_slot ? g_slot[1].data : g_slot[0].data;

endmodule
