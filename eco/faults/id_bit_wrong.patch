deliberate test bug: bit 0 of the revision 2 ID is wrong

--- a/eco/rev2.patch
+++ b/eco/rev2.patch
@@ -6,7 +6,7 @@
  );
  
 -  localparam logic [31:0] BlockId = 32'h4753_0001;
-+  localparam logic [31:0] BlockId = 32'h4753_0002;
++  localparam logic [31:0] BlockId = 32'h4753_0003;
  
    // Register offsets, word index
    localparam logic [9:0] RegId        = 10'h00;
