module swap_first_valid (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic        cmd_read,
  input logic [15:0] cmd_addr,
  input logic [31:0] cmd_data,
  input logic        rsp_ready,
  input logic        sf_pulse,
  input logic [10:0] free_count,
  input logic [20:0] events,
  input logic [3:0]  rd_req,
  input logic [27:0] rd_entry
);

  logic         commit;
  logic         swap;
  logic         first_valid;
  logic         plan_wr_valid;
  logic [8:0]   plan_wr_addr;
  logic [31:0]  plan_wr_data;
  logic [459:0] shadow_offset;
  logic [19:0]  shadow_sf_slots;

  bhs_config u_config (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .cmd_valid(cmd_valid), .cmd_read(cmd_read), .cmd_addr(cmd_addr), .cmd_data(cmd_data), .cmd_ready(),
    .rsp_valid(), .rsp_addr(), .rsp_data(), .rsp_ready(rsp_ready),
    .sf_pulse(sf_pulse), .commit(commit), .swap(swap),
    .shadow_map(), .shadow_offset(shadow_offset), .shadow_longest(), .sf_slots(), .shadow_sf_slots(shadow_sf_slots),
    .cell_quota(), .plan_wr_valid(plan_wr_valid), .plan_wr_addr(plan_wr_addr), .plan_wr_data(plan_wr_data),
    .free_count(free_count),
    .ev_refused_map(events[0]), .ev_refused_length(events[1]), .ev_refused_cells(events[2]),
    .ev_refused_desc(events[3]), .ev_refused_quota(events[4]), .ev_early_tlast(events[5]),
    .ev_late_tlast(events[6]), .ev_admitted(events[7]), .ev_dropped(events[11:8]), .ev_cut(events[15:12]),
    .ev_sent(events[19:16]), .ev_flushed(events[20])
  );

  bhs_plan_store u_plan_store (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .plan_wr_valid(plan_wr_valid), .plan_wr_addr(plan_wr_addr), .plan_wr_data(plan_wr_data),
    .commit(commit), .swap(swap), .shadow_offset(shadow_offset), .shadow_sf_slots(shadow_sf_slots),
    .rd_req(rd_req), .rd_entry(rd_entry), .rd_ack(), .rd_valid(), .rd_data(),
    .plan_active(), .first_valid(first_valid), .first_entry(), .second_entry(),
    .armed_known(), .armed_none(), .armed_last()
  );

  // WALK STATE
  logic       pending;
  logic [9:0] age;
  logic       busy;
  logic [8:0] step;
  logic [2:0] fetch_valid;
  logic [8:0] fetch_step [3];
  logic       step_valid;
  logic       place_valid;
  logic       drained;

  assign pending = u_config.pending;
  assign age = u_config.age;
  assign busy = u_plan_store.walk_busy;
  assign step = u_plan_store.walk_step;
  assign step_valid = u_plan_store.step_valid;
  assign place_valid = u_plan_store.place_valid;

  for (genvar i = 0; i < 3; i++) begin : g_fetch
    assign fetch_valid[i] = u_plan_store.fetch_valid[i];
    assign fetch_step[i] = u_plan_store.fetch_step[i];
  end

  assign drained = ~busy & ~(|fetch_valid) & ~step_valid & ~place_valid;

  // PROPERTY
  // The first state comes from a reset. The other assertions are the walk's schedule counted from the commit,
  // which the induction needs because the swap waits 520 cycles.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) begin
      assert (!swap || first_valid);

      assert (age <= 10'd520);
      assert (commit == (pending && age == 10'd0));
      assert (pending || drained);
      assert (pending || !first_valid);
      assert (!pending || age != 10'd0 || drained);
      assert (!pending || age < 10'd12 || first_valid);

      assert (!pending || age < 10'd1 || age > 10'd10 || (busy && step == 9'(age - 10'd1)));
      assert (!pending || !busy || (age >= 10'd1 && age <= 10'd512 && 10'(step) == age - 10'd1));
      assert (!pending || age < 10'd1 || age > 10'd9 || !u_plan_store.walk_done[3]);

      assert (!pending || age > 10'd1 || !fetch_valid[0]);
      assert (!pending || age > 10'd2 || !fetch_valid[1]);
      assert (!pending || age > 10'd3 || !fetch_valid[2]);
      assert (!pending || age > 10'd4 || !step_valid);
      assert (!pending || age > 10'd5 || !place_valid);
      assert (!pending || age < 10'd2 || age > 10'd11 || (fetch_valid[0] && 10'(fetch_step[0]) == age - 10'd2));
      assert (!pending || age < 10'd3 || age > 10'd12 || (fetch_valid[1] && 10'(fetch_step[1]) == age - 10'd3));
      assert (!pending || age < 10'd4 || age > 10'd13 || (fetch_valid[2] && 10'(fetch_step[2]) == age - 10'd4));
      assert (!pending || age < 10'd5 || age > 10'd14 || (step_valid && u_plan_store.step_carrier == 2'(age - 10'd5)));
      assert (!pending || age < 10'd6 || age > 10'd15 || (place_valid && u_plan_store.place_carrier == 2'(age - 10'd6)));

      assert (!pending || age < 10'd513 || !busy);
      assert (!pending || age < 10'd514 || !fetch_valid[0]);
      assert (!pending || age < 10'd515 || !fetch_valid[1]);
      assert (!pending || age < 10'd516 || !fetch_valid[2]);
      assert (!pending || age < 10'd517 || !step_valid);
      assert (!pending || age < 10'd519 || drained);
    end
  end

endmodule
