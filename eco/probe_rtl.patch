--- a/rtl/bhs_carrier.sv
+++ b/rtl/bhs_carrier.sv
@@ -19,6 +19,12 @@
   output logic [6:0]           car_beam,
   output logic [6:0]           car_modcod,
 
+  // SLOT CLASS PROBES
+  output logic                 probe_dummy,
+  output logic                 probe_decide_term,
+  output logic                 probe_open,
+  output logic                 probe_plan_on,
+
   // SUPERFRAME AND CONFIGURATION
   input  logic                 sf_pulse,
   input  logic                 swap,
@@ -249,6 +255,11 @@
   assign dummy_slot = ~plan_on | (quick ? first_dummy : (~part_valid & plan_done));
   assign sod_here = plan_on & (quick ? first_sod : (part_valid & (slot == part_sod)));
 
+  assign probe_dummy = dummy_slot;
+  assign probe_decide_term = quick ? first_data : (part_valid & inside_part);
+  assign probe_open = open_slot;
+  assign probe_plan_on = plan_on;
+
   // FIT LOOP
   logic mapped;
   logic look_match;
--- a/rtl/frydek_bhs.sv
+++ b/rtl/frydek_bhs.sv
@@ -71,7 +71,13 @@
   input  logic        ring_in_valid,
   input  logic [63:0] ring_in_data,
   output logic        ring_out_valid,
-  output logic [63:0] ring_out_data
+  output logic [63:0] ring_out_data,
+
+  // SLOT CLASS PROBES
+  output logic [3:0]  probe_dummy,
+  output logic [3:0]  probe_decide_term,
+  output logic [3:0]  probe_open,
+  output logic [3:0]  probe_plan_on
 );
 
   // RESET AND SUPERFRAME PULSE
@@ -449,6 +455,10 @@
       .rst_n(core_rst_n),
       .scan_en(scan_en),
       .car_req(car_req[k]),
+      .probe_dummy(probe_dummy[k]),
+      .probe_decide_term(probe_decide_term[k]),
+      .probe_open(probe_open[k]),
+      .probe_plan_on(probe_plan_on[k]),
       .car_valid(car_valid[k]),
       .car_data(car_data[k*32 +: 32]),
       .car_sosf(car_sosf[k]),
