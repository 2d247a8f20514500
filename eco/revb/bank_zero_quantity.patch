Revision B, bank: each lane drops an implied price of quantity 0
--- a/rtl/bank/ipe_bank_lane.sv
+++ b/rtl/bank/ipe_bank_lane.sv
@@ -4,7 +4,8 @@
 // record from its own quote copy at issue. The next stage registers the partner,
 // taking the copy's write data instead when that write lands at the edge of the
 // read. Two compute stages then form the implied price and quantity, and the
-// result is published only when both records are valid and the price fits 40 bits.
+// result is published only when both records are valid, the price fits 40 bits
+// and the quantity is not zero.
 module ipe_bank_lane
   import ipe_pkg::*;
 (
@@ -95,6 +96,7 @@
   logic                       sum_both;
   logic signed [WIDE_W-1:0]   sum_price;
   logic [QTY_W-1:0]           sum_qty;
+  logic                       sum_qty_zero;
   logic [1:0]                 sum_shift;
   logic [INDEX_W-1:0]         sum_implied_index;
   logic                       sum_implied_side;
@@ -222,6 +224,11 @@
   assign price_fits = (implied_price[WIDE_W-1:PRICE_W-1] == '0) | (implied_price[WIDE_W-1:PRICE_W-1] == '1);
   assign implied_qty = WIDE_QTY_W'(sum_qty) << sum_shift;
 
+  // sum_qty is zero exactly when the published quantity would be, so a leg below
+  // its ratio is dropped too. Only the publish term is gated: result_valid still
+  // rises, and the dropped recompute returns its result credit.
+  assign sum_qty_zero = sum_qty == '0;
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       result_valid <= 1'b0;
@@ -229,7 +236,7 @@
       result_overflow <= 1'b0;
     end else begin
       result_valid <= sum_valid;
-      result_publish <= sum_valid & sum_both & price_fits;
+      result_publish <= sum_valid & sum_both & price_fits & !sum_qty_zero;
       result_overflow <= sum_valid & sum_both & !price_fits;
     end
   end
