// Active and shadow hopping plans, their swap, carrier reads and the entry 0 prefetch.
module bhs_plan_store
  import bhs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       plan_wr_valid,
  input  logic [8:0]                 plan_wr_addr,
  input  logic [31:0]                plan_wr_data,
  input  logic                       commit,
  input  logic                       swap,

  input  logic [NUM_CARRIERS-1:0]    rd_req,
  input  logic [NUM_CARRIERS*7-1:0]  rd_entry,
  output logic [NUM_CARRIERS-1:0]    rd_ack,
  output logic [NUM_CARRIERS-1:0]    rd_valid,
  output logic [31:0]                rd_data,

  output logic                       plan_active,
  output logic                       first_valid,
  output logic [NUM_CARRIERS*32-1:0] first_entry
);

  localparam int CARRIER_W = $clog2(NUM_CARRIERS);
  localparam int ENTRY_W = $clog2(PLAN_ENTRIES);
  localparam int READ_DELAY = 3;

  logic                    active_macro;      // macro that holds the active plan
  logic [CARRIER_W-1:0]    phase;
  logic                    carrier_issue;
  logic [ENTRY_W-1:0]      carrier_entry;
  logic [8:0]              carrier_row;
  logic                    prefetch_busy;
  logic [CARRIER_W-1:0]    prefetch_carrier;
  logic                    shadow_en;
  logic [8:0]              shadow_row;
  logic [31:0]             macro_data [2];

  logic [NUM_CARRIERS-1:0] read_valid [READ_DELAY];
  logic                    read_macro [READ_DELAY];
  logic                    fetch_valid [READ_DELAY];
  logic [CARRIER_W-1:0]    fetch_carrier [READ_DELAY];

  // CARRIER READ SCHEDULE
  // Carrier k owns the active macro in cycles where phase equals k.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_ack
    assign rd_ack[k] = rd_req[k] & (phase == CARRIER_W'(k));
  end

  assign carrier_issue = |rd_ack;

  always_comb begin
    carrier_entry = '0;
    for (int k = 0; k < NUM_CARRIERS; k++) begin
      carrier_entry = carrier_entry | (rd_entry[k*ENTRY_W +: ENTRY_W] & {ENTRY_W{phase == CARRIER_W'(k)}});
    end
  end

  assign carrier_row = {phase, carrier_entry};

  // ENTRY 0 PREFETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_busy <= 1'b0;
      prefetch_carrier <= '0;
    end else if (commit) begin
      prefetch_busy <= 1'b1;
      prefetch_carrier <= '0;
    end else if (prefetch_busy) begin
      prefetch_busy <= prefetch_carrier != CARRIER_W'(NUM_CARRIERS - 1);
      prefetch_carrier <= prefetch_carrier + 1'b1;
    end
  end

  // SHADOW ACCESS
  // Writes and the prefetch never meet, because writes are refused from the commit on.
  assign shadow_en = plan_wr_valid | prefetch_busy;
  assign shadow_row = plan_wr_valid ? plan_wr_addr : {prefetch_carrier, ENTRY_W'(0)};

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic active;

    assign active = active_macro == 1'(m);

    bhs_sram_512x32 u_sram (
      .clk(clk),
      .req_en(active ? carrier_issue : shadow_en),
      .req_we(~active & plan_wr_valid),
      .req_addr(active ? carrier_row : shadow_row),
      .req_din(plan_wr_data),
      .req_bm('1),
      .rd_data(macro_data[m])
    );
  end

  // SWAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_macro <= 1'b0;
      plan_active <= 1'b0;
    end else begin
      active_macro <= active_macro ^ swap;
      plan_active <= plan_active | swap;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        read_valid[i] <= '0;
        fetch_valid[i] <= 1'b0;
      end
    end else begin
      read_valid[0] <= rd_ack;
      fetch_valid[0] <= prefetch_busy;
      for (int i = 1; i < READ_DELAY; i++) begin
        read_valid[i] <= read_valid[i-1];
        fetch_valid[i] <= fetch_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro[0] <= active_macro;
    fetch_carrier[0] <= prefetch_carrier;
    for (int i = 1; i < READ_DELAY; i++) begin
      read_macro[i] <= read_macro[i-1];
      fetch_carrier[i] <= fetch_carrier[i-1];
    end
  end

  assign rd_valid = read_valid[READ_DELAY-1];
  assign rd_data = macro_data[read_macro[READ_DELAY-1]];

  // FIRST ENTRIES
  for (genvar k = 0; k < NUM_CARRIERS; k++) begin : g_first
    logic load;
    logic first_clk;
    logic [31:0] first_q;

    assign load = fetch_valid[READ_DELAY-1] & (fetch_carrier[READ_DELAY-1] == CARRIER_W'(k));

    bhs_clock_gate u_first_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (load) begin
        first_q <= macro_data[~active_macro];
      end
    end

    assign first_entry[k*32 +: 32] = first_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (swap) begin
      first_valid <= 1'b0;
    end else if (fetch_valid[READ_DELAY-1] & (fetch_carrier[READ_DELAY-1] == CARRIER_W'(NUM_CARRIERS - 1))) begin
      first_valid <= 1'b1;
    end
  end

endmodule
