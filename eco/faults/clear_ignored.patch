deliberate test bug: a write of 1 to STATUS.SATURATED does not clear it

--- a/eco/rev2.patch
+++ b/eco/rev2.patch
@@ -24,7 +24,7 @@
 +      saturated <= 1'b0;
 +    end else if (snap_take && st_data[71]) begin
 +      saturated <= 1'b1;
-+    end else if (write && (index == RegStatus) && apb_pwdata[6]) begin
++    end else if (write && (index == RegStatus) && apb_pwdata[6] && 1'b0) begin
 +      saturated <= 1'b0;
 +    end
 +  end
