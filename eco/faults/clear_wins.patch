deliberate test bug: a write of 1 to STATUS.SATURATED wins over a snapshot that reports a saturation

--- a/eco/rev2.patch
+++ b/eco/rev2.patch
@@ -22,10 +22,10 @@
 +  always_ff @(posedge pclk) begin
 +    if (!rst_n) begin
 +      saturated <= 1'b0;
-+    end else if (snap_take && st_data[71]) begin
-+      saturated <= 1'b1;
 +    end else if (write && (index == RegStatus) && apb_pwdata[6]) begin
 +      saturated <= 1'b0;
++    end else if (snap_take && st_data[71]) begin
++      saturated <= 1'b1;
 +    end
 +  end
 +
