// Beam-hopping dwell scheduler: ingress, cell buffer, queue manager and four carrier engines.
module frydek_bhs
  import bhs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // INGRESS
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic [63:0] in_tdata,
  input  logic        in_tlast,
  input  logic [23:0] in_tuser,

  // CARRIER 0
  input  logic        car0_req,
  output logic        car0_valid,
  output logic [31:0] car0_data,
  output logic        car0_sosf,
  output logic        car0_sod,
  output logic        car0_sof,
  output logic [1:0]  car0_kind,
  output logic [6:0]  car0_beam,
  output logic [6:0]  car0_modcod,

  // CARRIER 1
  input  logic        car1_req,
  output logic        car1_valid,
  output logic [31:0] car1_data,
  output logic        car1_sosf,
  output logic        car1_sod,
  output logic        car1_sof,
  output logic [1:0]  car1_kind,
  output logic [6:0]  car1_beam,
  output logic [6:0]  car1_modcod,

  // CARRIER 2
  input  logic        car2_req,
  output logic        car2_valid,
  output logic [31:0] car2_data,
  output logic        car2_sosf,
  output logic        car2_sod,
  output logic        car2_sof,
  output logic [1:0]  car2_kind,
  output logic [6:0]  car2_beam,
  output logic [6:0]  car2_modcod,

  // CARRIER 3
  input  logic        car3_req,
  output logic        car3_valid,
  output logic [31:0] car3_data,
  output logic        car3_sosf,
  output logic        car3_sod,
  output logic        car3_sof,
  output logic [1:0]  car3_kind,
  output logic [6:0]  car3_beam,
  output logic [6:0]  car3_modcod,

  // SUPERFRAME
  input  logic        sf_pulse,

  // RING
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data
);

  // RESET AND SUPERFRAME PULSE
  logic core_rst_n;
  logic sf_pulse_q;

  bhs_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sf_pulse_q <= 1'b0;
    end else begin
      sf_pulse_q <= sf_pulse;
    end
  end

  // Scan chains are stitched after placement; the RTL holds their outputs low.
  assign scan_out = 16'd0;

  // RING COMMANDS AND RESPONSES
  logic        cmd_valid;
  logic        cmd_read;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_ready;
  logic        rsp_valid;
  logic [15:0] rsp_addr;
  logic [31:0] rsp_data;
  logic        rsp_ready;

  bhs_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cmd_valid(cmd_valid),
    .cmd_read(cmd_read),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rsp_valid(rsp_valid),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready)
  );

  // CONFIGURATION
  logic                          commit;
  logic                          swap;
  logic [NUM_BEAMS*MAP_W-1:0]    shadow_map;
  logic [NUM_BEAMS*OFFSET_W-1:0] shadow_offset;
  logic [NUM_BEAMS*LEN_W-1:0]    shadow_longest;
  logic [SLOT_W-1:0]             sf_slots;
  logic [SLOT_W-1:0]             shadow_sf_slots;
  logic [OCC_W-1:0]              cell_quota;
  logic                          plan_wr_valid;
  logic [8:0]                    plan_wr_addr;
  logic [31:0]                   plan_wr_data;
  logic [OCC_W-1:0]              free_count;
  logic                          ev_refused_map;
  logic                          ev_refused_length;
  logic                          ev_refused_cells;
  logic                          ev_refused_desc;
  logic                          ev_refused_quota;
  logic                          ev_early_tlast;
  logic                          ev_late_tlast;
  logic                          ev_admitted;
  logic [NUM_CARRIERS-1:0]       ev_dropped;
  logic [NUM_CARRIERS-1:0]       ev_cut;
  logic [NUM_CARRIERS-1:0]       ev_sent;
  logic                          ev_flushed;

  bhs_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_read(cmd_read),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rsp_valid(rsp_valid),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .sf_pulse(sf_pulse_q),
    .commit(commit),
    .swap(swap),
    .shadow_map(shadow_map),
    .shadow_offset(shadow_offset),
    .shadow_longest(shadow_longest),
    .sf_slots(sf_slots),
    .shadow_sf_slots(shadow_sf_slots),
    .cell_quota(cell_quota),
    .plan_wr_valid(plan_wr_valid),
    .plan_wr_addr(plan_wr_addr),
    .plan_wr_data(plan_wr_data),
    .free_count(free_count),
    .ev_refused_map(ev_refused_map),
    .ev_refused_length(ev_refused_length),
    .ev_refused_cells(ev_refused_cells),
    .ev_refused_desc(ev_refused_desc),
    .ev_refused_quota(ev_refused_quota),
    .ev_early_tlast(ev_early_tlast),
    .ev_late_tlast(ev_late_tlast),
    .ev_admitted(ev_admitted),
    .ev_dropped(ev_dropped),
    .ev_cut(ev_cut),
    .ev_sent(ev_sent),
    .ev_flushed(ev_flushed)
  );

  // PLANS
  logic [NUM_CARRIERS-1:0]       plan_req;
  logic [NUM_CARRIERS*7-1:0]     plan_after;
  logic [NUM_CARRIERS*7-1:0]     plan_last;
  logic [NUM_CARRIERS-1:0]       plan_ack;
  logic [6:0]                    plan_row;
  logic [NUM_CARRIERS-1:0]       plan_rsp_valid;
  logic [PLAN_ENTRY_W-1:0]       plan_rsp_data;
  logic [6:0]                    plan_rsp_index;
  logic                          plan_active;
  logic [NUM_CARRIERS-1:0]       armed_none;
  logic [NUM_CARRIERS*7-1:0]     armed_last;
  logic [NUM_CARRIERS*BEAM_W-1:0]     first_beam;
  logic [NUM_CARRIERS*(SLOT_W+1)-1:0] first_start;
  logic [NUM_CARRIERS*(SLOT_W+1)-1:0] first_end;
  logic [NUM_CARRIERS*(SLOT_W+1)-1:0] first_sod;
  logic [NUM_CARRIERS-1:0]            second_valid;
  logic [NUM_CARRIERS*32-1:0]         second_entry;
  logic [NUM_CARRIERS*7-1:0]          second_index;
  logic [NUM_CARRIERS*SLOT_W-1:0]     second_nominal;

  bhs_plan_store u_plan_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .plan_wr_valid(plan_wr_valid),
    .plan_wr_addr(plan_wr_addr),
    .plan_wr_data(plan_wr_data),
    .commit(commit),
    .swap(swap),
    .shadow_offset(shadow_offset),
    .shadow_sf_slots(shadow_sf_slots),
    .rd_req(plan_req),
    .rd_after(plan_after),
    .rd_last(plan_last),
    .rd_ack(plan_ack),
    .rd_row(plan_row),
    .rd_valid(plan_rsp_valid),
    .rd_data(plan_rsp_data),
    .rd_index(plan_rsp_index),
    .plan_active(plan_active),
    .armed_none(armed_none),
    .armed_last(armed_last),
    .first_beam(first_beam),
    .first_start(first_start),
    .first_end(first_end),
    .first_sod(first_sod),
    .second_valid(second_valid),
    .second_entry(second_entry),
    .second_index(second_index),
    .second_nominal(second_nominal)
  );

  // FREE CELLS
  logic                            alloc_valid;
  logic [CELL_W-1:0]               alloc_cell;
  logic                            alloc_take;
  logic [NUM_CARRIERS:0]           free_valid;
  logic [(NUM_CARRIERS+1)*CELL_W-1:0] free_cell;

  bhs_free_map u_free_map (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_cell(alloc_cell),
    .alloc_take(alloc_take),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .free_count(free_count)
  );

  // QUEUE STATE AND DESCRIPTORS
  logic                            enq_valid;
  logic [BEAM_W-1:0]               enq_beam;
  logic [LEN_W-1:0]                enq_len;
  logic [MODCOD_W-1:0]             enq_modcod;
  logic [CELL_W-1:0]               enq_head;
  logic [BEAM_W-1:0]               adm_beam;
  logic [MAP_W-1:0]                adm_map;
  logic [FRAME_COUNT_W-1:0]        adm_count;
  logic [OCC_W-1:0]                adm_occupancy;
  logic [LEN_W-1:0]                adm_longest;
  logic [NUM_CARRIERS*BEAM_W-1:0]  sel_beam;
  logic [NUM_CARRIERS-1:0]         head_valid;
  logic [NUM_CARRIERS*LEN_W-1:0]   head_len;
  logic [NUM_CARRIERS*MODCOD_W-1:0] head_modcod;
  logic [NUM_CARRIERS*CELL_W-1:0]  head_cell;
  logic [NUM_CARRIERS*MAP_W-1:0]   sel_map;
  logic [NUM_CARRIERS*OFFSET_W-1:0] sel_offset;
  logic [NUM_CARRIERS*LEN_W-1:0]   sel_longest;
  logic [NUM_CARRIERS-1:0]         sel_queued;
  logic [NUM_CARRIERS-1:0]         deq;
  logic                            dw_valid;
  logic [8:0]                      dw_row;
  logic [26:0]                     dw_data;
  logic                            rf_valid;
  logic [8:0]                      rf_row;
  logic [BEAM_W-1:0]               rf_beam;
  logic                            rf_ready;
  logic                            rf_rsp_valid;
  logic [BEAM_W-1:0]               rf_rsp_beam;
  logic [26:0]                     rf_rsp_data;
  logic [NUM_CARRIERS:0]           dr_valid;
  logic [(NUM_CARRIERS+1)*CELL_W-1:0] dr_head;
  logic [(NUM_CARRIERS+1)*LEN_W-1:0]  dr_cells;
  logic [NUM_CARRIERS:0]           dr_ready;

  bhs_queue_state u_queue_state (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enq_valid(enq_valid),
    .enq_beam(enq_beam),
    .enq_len(enq_len),
    .enq_modcod(enq_modcod),
    .enq_head(enq_head),
    .adm_beam(adm_beam),
    .adm_map(adm_map),
    .adm_count(adm_count),
    .adm_occupancy(adm_occupancy),
    .adm_longest(adm_longest),
    .sel_beam(sel_beam),
    .head_valid(head_valid),
    .head_len(head_len),
    .head_modcod(head_modcod),
    .head_cell(head_cell),
    .sel_map(sel_map),
    .sel_offset(sel_offset),
    .sel_longest(sel_longest),
    .sel_queued(sel_queued),
    .deq(deq),
    .dw_valid(dw_valid),
    .dw_row(dw_row),
    .dw_data(dw_data),
    .rf_valid(rf_valid),
    .rf_row(rf_row),
    .rf_beam(rf_beam),
    .rf_ready(rf_ready),
    .rf_rsp_valid(rf_rsp_valid),
    .rf_rsp_beam(rf_rsp_beam),
    .rf_rsp_data(rf_rsp_data),
    .swap(swap),
    .shadow_map(shadow_map),
    .shadow_offset(shadow_offset),
    .shadow_longest(shadow_longest),
    .fl_valid(dr_valid[NUM_CARRIERS]),
    .fl_head(dr_head[NUM_CARRIERS*CELL_W +: CELL_W]),
    .fl_cells(dr_cells[NUM_CARRIERS*LEN_W +: LEN_W]),
    .fl_ready(dr_ready[NUM_CARRIERS]),
    .ev_flushed(ev_flushed)
  );

  bhs_desc_store u_desc_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dw_valid(dw_valid),
    .dw_row(dw_row),
    .dw_data(dw_data),
    .rf_valid(rf_valid),
    .rf_row(rf_row),
    .rf_beam(rf_beam),
    .rf_ready(rf_ready),
    .rf_rsp_valid(rf_rsp_valid),
    .rf_rsp_beam(rf_rsp_beam),
    .rf_rsp_data(rf_rsp_data)
  );

  // INGRESS
  logic                  ingress_slot;
  logic                  wr_valid;
  logic [CELL_W-1:0]     wr_cell;
  logic [CELL_BITS-1:0]  wr_data;
  logic                  wr_link_valid;
  logic [CELL_W-1:0]     wr_link;

  bhs_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .adm_beam(adm_beam),
    .adm_map(adm_map),
    .adm_count(adm_count),
    .adm_occupancy(adm_occupancy),
    .adm_longest(adm_longest),
    .cell_quota(cell_quota),
    .free_count(free_count),
    .alloc_valid(alloc_valid),
    .alloc_cell(alloc_cell),
    .alloc_take(alloc_take),
    .wr_slot(ingress_slot),
    .wr_valid(wr_valid),
    .wr_cell(wr_cell),
    .wr_data(wr_data),
    .wr_link_valid(wr_link_valid),
    .wr_link(wr_link),
    .enq_valid(enq_valid),
    .enq_beam(enq_beam),
    .enq_len(enq_len),
    .enq_modcod(enq_modcod),
    .enq_head(enq_head),
    .ev_refused_map(ev_refused_map),
    .ev_refused_length(ev_refused_length),
    .ev_refused_cells(ev_refused_cells),
    .ev_refused_desc(ev_refused_desc),
    .ev_refused_quota(ev_refused_quota),
    .ev_early_tlast(ev_early_tlast),
    .ev_late_tlast(ev_late_tlast),
    .ev_admitted(ev_admitted)
  );

  // BANKS
  logic [NUM_CARRIERS-1:0]        carrier_slot;
  logic [NUM_CARRIERS-1:0]        rd_req;
  logic [NUM_CARRIERS*CELL_W-1:0] rd_cell;
  logic [NUM_CARRIERS-1:0]        rd_valid;
  logic [CELL_BITS-1:0]           rd_data;
  logic [CELL_W-1:0]              rd_link;

  bhs_bank_array u_bank_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ingress_slot(ingress_slot),
    .carrier_slot(carrier_slot),
    .wr_valid(wr_valid),
    .wr_cell(wr_cell),
    .wr_data(wr_data),
    .wr_link_valid(wr_link_valid),
    .wr_link(wr_link),
    .rd_req(rd_req),
    .rd_cell(rd_cell),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_link(rd_link),
    .dr_valid(dr_valid),
    .dr_head(dr_head),
    .dr_cells(dr_cells),
    .dr_ready(dr_ready),
    .free_valid(free_valid[NUM_CARRIERS]),
    .free_cell(free_cell[NUM_CARRIERS*CELL_W +: CELL_W])
  );

  // CARRIER ENGINES
  logic [NUM_CARRIERS-1:0]    car_req;
  logic [NUM_CARRIERS-1:0]    car_valid;
  logic [NUM_CARRIERS*32-1:0] car_data;
  logic [NUM_CARRIERS-1:0]    car_sosf;
  logic [NUM_CARRIERS-1:0]    car_sod;
  logic [NUM_CARRIERS-1:0]    car_sof;
  logic [NUM_CARRIERS*2-1:0]  car_kind;
  logic [NUM_CARRIERS*7-1:0]  car_beam;
  logic [NUM_CARRIERS*7-1:0]  car_modcod;

  assign car_req = {car3_req, car2_req, car1_req, car0_req};

  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_carrier
    bhs_carrier #(
      .CARRIER(k)
    ) u_carrier (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .car_req(car_req[k]),
      .car_valid(car_valid[k]),
      .car_data(car_data[k*32 +: 32]),
      .car_sosf(car_sosf[k]),
      .car_sod(car_sod[k]),
      .car_sof(car_sof[k]),
      .car_kind(car_kind[k*2 +: 2]),
      .car_beam(car_beam[k*7 +: 7]),
      .car_modcod(car_modcod[k*7 +: 7]),
      .sf_pulse(sf_pulse_q),
      .swap(swap),
      .sf_slots(sf_slots),
      .plan_active(plan_active),
      .armed_none(armed_none[k]),
      .armed_last(armed_last[k*7 +: 7]),
      .armed_first_beam(first_beam[k*BEAM_W +: BEAM_W]),
      .armed_first_start(first_start[k*(SLOT_W+1) +: SLOT_W+1]),
      .armed_first_end(first_end[k*(SLOT_W+1) +: SLOT_W+1]),
      .armed_first_sod(first_sod[k*(SLOT_W+1) +: SLOT_W+1]),
      .armed_second(second_valid[k]),
      .armed_second_entry(second_entry[k*32 +: 32]),
      .armed_second_index(second_index[k*7 +: 7]),
      .armed_second_nominal(second_nominal[k*SLOT_W +: SLOT_W]),
      .plan_req(plan_req[k]),
      .plan_after(plan_after[k*7 +: 7]),
      .plan_last(plan_last[k*7 +: 7]),
      .plan_ack(plan_ack[k]),
      .plan_row(plan_row),
      .plan_rsp_valid(plan_rsp_valid[k]),
      .plan_rsp_data(plan_rsp_data),
      .plan_rsp_index(plan_rsp_index),
      .sel_beam(sel_beam[k*BEAM_W +: BEAM_W]),
      .head_valid(head_valid[k]),
      .head_len(head_len[k*LEN_W +: LEN_W]),
      .head_modcod(head_modcod[k*MODCOD_W +: MODCOD_W]),
      .head_cell(head_cell[k*CELL_W +: CELL_W]),
      .sel_map(sel_map[k*MAP_W +: MAP_W]),
      .sel_offset(sel_offset[k*OFFSET_W +: OFFSET_W]),
      .sel_longest(sel_longest[k*LEN_W +: LEN_W]),
      .sel_queued(sel_queued[k]),
      .deq(deq[k]),
      .bank_slot(carrier_slot[k]),
      .rd_req(rd_req[k]),
      .rd_cell(rd_cell[k*CELL_W +: CELL_W]),
      .rd_valid(rd_valid[k]),
      .rd_data(rd_data),
      .rd_link(rd_link),
      .dr_valid(dr_valid[k]),
      .dr_head(dr_head[k*CELL_W +: CELL_W]),
      .dr_cells(dr_cells[k*LEN_W +: LEN_W]),
      .dr_ready(dr_ready[k]),
      .free_valid(free_valid[k]),
      .free_cell(free_cell[k*CELL_W +: CELL_W]),
      .ev_cut(ev_cut[k]),
      .ev_dropped(ev_dropped[k]),
      .ev_sent(ev_sent[k])
    );
  end

  // CARRIER PORTS
  assign car0_valid = car_valid[0];
  assign car0_data = car_data[0*32 +: 32];
  assign car0_sosf = car_sosf[0];
  assign car0_sod = car_sod[0];
  assign car0_sof = car_sof[0];
  assign car0_kind = car_kind[0*2 +: 2];
  assign car0_beam = car_beam[0*7 +: 7];
  assign car0_modcod = car_modcod[0*7 +: 7];

  assign car1_valid = car_valid[1];
  assign car1_data = car_data[1*32 +: 32];
  assign car1_sosf = car_sosf[1];
  assign car1_sod = car_sod[1];
  assign car1_sof = car_sof[1];
  assign car1_kind = car_kind[1*2 +: 2];
  assign car1_beam = car_beam[1*7 +: 7];
  assign car1_modcod = car_modcod[1*7 +: 7];

  assign car2_valid = car_valid[2];
  assign car2_data = car_data[2*32 +: 32];
  assign car2_sosf = car_sosf[2];
  assign car2_sod = car_sod[2];
  assign car2_sof = car_sof[2];
  assign car2_kind = car_kind[2*2 +: 2];
  assign car2_beam = car_beam[2*7 +: 7];
  assign car2_modcod = car_modcod[2*7 +: 7];

  assign car3_valid = car_valid[3];
  assign car3_data = car_data[3*32 +: 32];
  assign car3_sosf = car_sosf[3];
  assign car3_sod = car_sod[3];
  assign car3_sof = car_sof[3];
  assign car3_kind = car_kind[3*2 +: 2];
  assign car3_beam = car_beam[3*7 +: 7];
  assign car3_modcod = car_modcod[3*7 +: 7];

endmodule
