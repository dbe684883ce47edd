deliberate test bug: a saturation at the top of the range does not set STATUS.SATURATED

--- a/eco/rev2.patch
+++ b/eco/rev2.patch
@@ -60,7 +60,7 @@
    // rounding and saturation
 -  assign overflow = ~(&total[47:42]) & (|total[47:42]);
 +  assign overflow         = ~(&total[47:42]) & (|total[47:42]);
-+  assign sample_saturated = overflow;
++  assign sample_saturated = overflow & total[47];
  
    always_comb begin
      if (!overflow) begin
