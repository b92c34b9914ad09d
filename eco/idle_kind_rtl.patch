--- a/rtl/bhs_carrier.sv
+++ b/rtl/bhs_carrier.sv
@@ -137,7 +137,7 @@
   logic               sf_first;           // next word is word 0 of a superframe
   logic [2:0]         word_pos;
   logic [POS_W-1:0]   slot;
-  logic [1:0]         slot_kind;          // guard or dummy, for words 1 to 7 of the slot
+  logic [1:0]         slot_kind;          // guard, dummy or idle, for words 1 to 7 of the slot
   logic [BEAM_W-1:0]  slot_beam;          // beam of a dummy slot
 
   // PLAN WALKER
@@ -326,7 +326,7 @@
 
   always_ff @(posedge clk) begin
     if (open_slot) begin
-      slot_kind <= (decide_slot | dummy_slot) ? KIND_DUMMY : KIND_GUARD;
+      slot_kind <= dummy_slot ? KIND_IDLE : (decide_slot ? KIND_DUMMY : KIND_GUARD);
       slot_beam <= dummy_slot ? '0 : dwell_beam;
     end
   end
@@ -704,7 +704,7 @@
         word_beam <= (slot_kind == KIND_GUARD) ? dwell_beam : slot_beam;
         word_modcod <= '0;
       end else if (open_slot) begin
-        word_kind <= take ? KIND_DATA : ((decide_slot | dummy_slot) ? KIND_DUMMY : KIND_GUARD);
+        word_kind <= take ? KIND_DATA : (dummy_slot ? KIND_IDLE : (decide_slot ? KIND_DUMMY : KIND_GUARD));
         word_beam <= dummy_slot ? '0 : dwell_beam;
         word_modcod <= take ? head_modcod : '0;
       end else begin
--- a/rtl/bhs_pkg.sv
+++ b/rtl/bhs_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [1:0] KIND_DATA = 2'd0;
   localparam logic [1:0] KIND_DUMMY = 2'd1;
   localparam logic [1:0] KIND_GUARD = 2'd2;
+  localparam logic [1:0] KIND_IDLE = 2'd3;
 
   // MAP ENTRY
   // Bit 2 maps the beam, bits 1:0 name its carrier.
