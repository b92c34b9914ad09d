module free_valid_reset
  import bhs_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 car_req,
  input logic                 sf_pulse,
  input logic                 swap,
  input logic [SLOT_W-1:0]    sf_slots,
  input logic                 plan_active,
  input logic                 armed_none,
  input logic [6:0]           armed_last,
  input logic [BEAM_W-1:0]    armed_first_beam,
  input logic [SLOT_W:0]      armed_first_start,
  input logic [SLOT_W:0]      armed_first_end,
  input logic [SLOT_W:0]      armed_first_sod,
  input logic                 armed_second,
  input logic [31:0]          armed_second_entry,
  input logic [6:0]           armed_second_index,
  input logic [SLOT_W-1:0]    armed_second_nominal,
  input logic                 plan_ack,
  input logic                 plan_rsp_valid,
  input logic [31:0]          plan_rsp_data,
  input logic                 head_valid,
  input logic [LEN_W-1:0]     head_len,
  input logic [MODCOD_W-1:0]  head_modcod,
  input logic [CELL_W-1:0]    head_cell,
  input logic [MAP_W-1:0]     sel_map,
  input logic [OFFSET_W-1:0]  sel_offset,
  input logic [LEN_W-1:0]     sel_longest,
  input logic                 sel_queued,
  input logic                 bank_slot,
  input logic                 rd_valid,
  input logic [CELL_BITS-1:0] rd_data,
  input logic [CELL_W-1:0]    rd_link,
  input logic                 dr_ready
);

  bhs_carrier #(.CARRIER(3)) u_carrier (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .car_req(car_req), .car_valid(), .car_data(), .car_sosf(), .car_sod(), .car_sof(), .car_kind(), .car_beam(),
    .car_modcod(),
    .sf_pulse(sf_pulse), .swap(swap), .sf_slots(sf_slots), .plan_active(plan_active), .armed_none(armed_none),
    .armed_last(armed_last), .armed_first_beam(armed_first_beam), .armed_first_start(armed_first_start),
    .armed_first_end(armed_first_end), .armed_first_sod(armed_first_sod), .armed_second(armed_second),
    .armed_second_entry(armed_second_entry), .armed_second_index(armed_second_index),
    .armed_second_nominal(armed_second_nominal),
    .plan_req(), .plan_entry(), .plan_ack(plan_ack), .plan_rsp_valid(plan_rsp_valid), .plan_rsp_data(plan_rsp_data),
    .sel_beam(), .head_valid(head_valid), .head_len(head_len), .head_modcod(head_modcod), .head_cell(head_cell),
    .sel_map(sel_map), .sel_offset(sel_offset), .sel_longest(sel_longest), .sel_queued(sel_queued),
    .deq(),
    .bank_slot(bank_slot), .rd_req(), .rd_cell(), .rd_valid(rd_valid), .rd_data(rd_data), .rd_link(rd_link),
    .dr_valid(), .dr_head(), .dr_cells(), .dr_ready(dr_ready),
    .free_valid(), .free_cell(),
    .ev_cut(), .ev_dropped(), .ev_sent()
  );

  // The next state of free_valid is 0 whenever the reset holds the carrier's own registers, whatever the inputs.
  always_comb begin
    if (!rst_n) assert (!(u_carrier.take | u_carrier.stream_landing | u_carrier.stale_landing));
  end

endmodule
