diff -ruN a/rtl/rxbf_tile_accumulator.sv b/rtl/rxbf_tile_accumulator.sv
--- a/rtl/rxbf_tile_accumulator.sv
+++ b/rtl/rxbf_tile_accumulator.sv
@@ -77,13 +77,24 @@
     end
   end
 
+  // HALF TO EVEN
+  // With the 32 of the first element already in, a tie has the six low bits of its sum at zero.
+  // Bit 0 is cleared on an in-range tie only, so that a tie at +32767.5 stays at 0x7fff.
+  logic                tie;
+  logic                overflow;
+  logic [SUM_BITS-1:0] rounded;
+
+  assign tie = (sum[output_beam][5:0] == 6'd0);
+  assign overflow = sum[output_beam][ACCUMULATOR_BITS-1] ^ sum[output_beam][ACCUMULATOR_BITS-2];
+  assign rounded = {saturated[SUM_BITS-1:1], saturated[0] & !(tie && !overflow)};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bsum_valid <= 1'b0;
       bsum_data <= '0;
     end else begin
       bsum_valid <= output_pending;
-      bsum_data <= output_pending ? saturated : '0;
+      bsum_data <= output_pending ? rounded : '0;
     end
   end
 
