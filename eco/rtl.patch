--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -110,15 +110,16 @@
   assign missing     = ~arrived;
   assign any_new     = |new_arrival;
   assign close       = training & ((&arrived) | (span == 4'(MAX_HOLD)) | (count == LAST_COUNT));
-  assign pass        = (missing & (missing - 1'b1)) == '0 && latest <= MAX_LATENCY;
+  assign pass        = (missing & (missing - 1'b1)) == '0 && latest >= MIN_LATENCY && latest <= MAX_LATENCY;
   assign train_hold  = {LANES{training & ~close}} & arrived;
 
   // Lanes that arrived last were held since; with a lane missing this is not
   // zero, and every lane steps forward by it.
   assign excess = any_new ? 4'd0 : since_last;
 
-  // A latest arrival past the read-latency range fails the training, because
-  // the write path's redirect queue is sized for that range.
+  // A latest arrival outside the read-latency range fails the training: above
+  // it the write path's redirect queue is too short, and below it the front
+  // end cannot lead the burst by the read latency.
   assign latest = count - 6'(excess);
 
   always_ff @(posedge clk) begin
