deliberate test bug: STATUS.SATURATED is never set

--- a/eco/rev2.patch
+++ b/eco/rev2.patch
@@ -23,7 +23,7 @@
 +    if (!rst_n) begin
 +      saturated <= 1'b0;
 +    end else if (snap_take && st_data[71]) begin
-+      saturated <= 1'b1;
++      saturated <= 1'b0;
 +    end else if (write && (index == RegStatus) && apb_pwdata[6]) begin
 +      saturated <= 1'b0;
 +    end
