diff -ruN a/rtl/rxbf_tile.sv b/rtl/rxbf_tile.sv
--- a/rtl/rxbf_tile.sv
+++ b/rtl/rxbf_tile.sv
@@ -202,16 +202,28 @@
   // STAGE 3: CLAMP AND TAP SLOTS
   logic [2:0] phase;
   logic [1:0] rotation;
+  logic       clamped_4;
 
   rxbf_tile_tap_select u_tap_select (
     .clk        (clk),
     .fine_delay (fine_delay),
     .frame_slot (frame_slot_3),
     .phase      (phase),
+    .clamped    (clamped_4),
     .rotation   (rotation),
     .bank_row   (bank_row)
   );
 
+  // CLAMP FLAG
+  // The flag follows its element-beam to stage 6, where it zeroes the weight.
+  logic clamped_5;
+  logic clamped_6;
+
+  always_ff @(posedge clk) begin
+    clamped_5 <= clamped_4;
+    clamped_6 <= clamped_5;
+  end
+
   // STAGE 4: BANK READ, STAGES 5 AND 6: FILTER
   logic signed [10:0] filtered;
 
@@ -231,6 +243,7 @@
     .rst_n          (rst_n),
     .apodization    (apodization),
     .element_beam_6 (element_beam[6]),
+    .mute_6         (clamped_6),
     .filtered       (filtered),
     .valid_8        (stage_valid[8]),
     .element_beam_8 (element_beam[8]),
diff -ruN a/rtl/rxbf_tile_accumulator.sv b/rtl/rxbf_tile_accumulator.sv
--- a/rtl/rxbf_tile_accumulator.sv
+++ b/rtl/rxbf_tile_accumulator.sv
@@ -6,6 +6,7 @@
   input  logic                                   rst_n,
   input  logic [1:0][TILE_ELEMENTS-1:0][7:0]     apodization,     // active copy, beam and element
   input  logic [4:0]                             element_beam_6,  // weight select
+  input  logic                                   mute_6,          // delay clamped
   input  logic signed [10:0]                     filtered,        // stage 7
   input  logic                                   valid_8,
   input  logic [4:0]                             element_beam_8,
@@ -18,10 +19,11 @@
   localparam int SCALED_BITS = ACCUMULATOR_BITS - 6;
 
   // STAGE 6: WEIGHT SELECT
+  // A clamped element-beam gets weight zero, so it adds nothing to its beam.
   logic [7:0] weight;
 
   always_ff @(posedge clk) begin
-    weight <= apodization[element_beam_6[0]][element_beam_6[4:1]];
+    weight <= apodization[element_beam_6[0]][element_beam_6[4:1]] & {8{!mute_6}};
   end
 
   // STAGE 7: APODIZATION MULTIPLY
diff -ruN a/rtl/rxbf_tile_tap_select.sv b/rtl/rxbf_tile_tap_select.sv
--- a/rtl/rxbf_tile_tap_select.sv
+++ b/rtl/rxbf_tile_tap_select.sv
@@ -1,4 +1,4 @@
-// Clamp of the element delay and the bank rows and coefficient rotation of its four taps.
+// Clamp of the element delay, its flag, and the bank rows and coefficient rotation of its four taps.
 module rxbf_tile_tap_select
   import rxbf_pkg::*;
 (
@@ -6,6 +6,7 @@
   input  logic signed [12:0]                  fine_delay,    // 1/8 sample, stage 3
   input  logic [SLOT_BITS-1:0]                frame_slot,    // write slot latched with the frame
   output logic [2:0]                          phase,         // stage 4
+  output logic                                clamped,       // stage 4, delay outside the range
   output logic [1:0]                          rotation,      // bank of tap 0
   output logic [3:0][$clog2(BANK_DEPTH)-1:0]  bank_row       // per bank
 );
@@ -18,17 +19,21 @@
   // CLAMP
   logic [INTEGER_BITS-1:0] integer_delay;
   logic [2:0]              fraction;
+  logic                    out_of_range;
 
   always_comb begin
     if (fine_delay < 13'sd8) begin
       integer_delay = INTEGER_BITS'(1);
       fraction = 3'd0;
+      out_of_range = 1'b1;
     end else if (fine_delay > signed'(13'(8 * MAX_DELAY + 7))) begin
       integer_delay = INTEGER_BITS'(MAX_DELAY);
       fraction = 3'd7;
+      out_of_range = 1'b1;
     end else begin
       integer_delay = fine_delay[INTEGER_BITS+2:3];
       fraction = fine_delay[2:0];
+      out_of_range = 1'b0;
     end
   end
 
@@ -48,6 +53,7 @@
 
   always_ff @(posedge clk) begin
     phase <= fraction;
+    clamped <= out_of_range;
     rotation <= tap_slot[1:0];
     for (int bank = 0; bank < 4; bank++) begin
       bank_row[bank] <= (2'(bank) <= tap_slot[1:0]) ? row_high : row_low;
