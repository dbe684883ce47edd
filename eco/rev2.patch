diff -Nru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -25,7 +25,7 @@
   input  logic [StatusWidth-1:0] st_data
 );
 
-  localparam logic [31:0] BlockId = 32'h4753_0001;
+  localparam logic [31:0] BlockId = 32'h4753_0002;
 
   // Register offsets, word index
   localparam logic [9:0] RegId        = 10'h00;
@@ -258,6 +258,21 @@
     end
   end
 
+  // SATURATED, write 1 to clear
+  // A snapshot that reports a saturation wins over a clear in the same cycle, so no event is lost.
+  // The core reset leaves the bit alone.
+  logic saturated;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (snap_take && st_data[71]) begin
+      saturated <= 1'b1;
+    end else if (write && (index == RegStatus) && apb_pwdata[6]) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // Commands sent since the core's reset
   // After an APB reset the first snapshot gives the core's count; it was taken before any command
   // sent since, because the core end of the status crossing leaves reset within two core cycles.
@@ -300,7 +315,7 @@
       RegKdata1:    read_value = kdata[63:32];
       RegKdata2:    read_value = kdata[95:64];
       RegKdata3:    read_value = kdata[127:96];
-      RegStatus:    read_value = {26'd0, snap_op, snap_mode, core_idle, dropped, busy, core_in_reset};
+      RegStatus:    read_value = {25'd0, saturated, snap_op, snap_mode, core_idle, dropped, busy, core_in_reset};
       RegSteps:     read_value = snap_steps;
       RegConflicts: read_value = snap_conflicts;
       default:      read_value = 32'd0;
diff -Nru a/rtl/blur_mac.sv b/rtl/blur_mac.sv
--- a/rtl/blur_mac.sv
+++ b/rtl/blur_mac.sv
@@ -16,7 +16,8 @@
   input  logic [107:0] kernel,
   output logic         sample_valid,
   output logic [23:0]  sample,
-  output logic         sample_last
+  output logic         sample_last,
+  output logic         sample_saturated
 );
 
   // window[3*row + col]: row 0 is r-2, row 2 is r; col 0 is the newest column
@@ -129,7 +130,8 @@
   end
 
   // rounding and saturation
-  assign overflow = ~(&total[47:42]) & (|total[47:42]);
+  assign overflow         = ~(&total[47:42]) & (|total[47:42]);
+  assign sample_saturated = overflow;
 
   always_comb begin
     if (!overflow) begin
diff -Nru a/rtl/core_ctrl.sv b/rtl/core_ctrl.sv
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -34,7 +34,8 @@
   output logic [7:0]             kwr_addr,
   output logic [127:0]           kwr_data,
   input  logic                   step_pulse,
-  input  logic                   extra_slot
+  input  logic                   extra_slot,
+  input  logic                   blur_saturated
 );
 
   typedef enum logic [1:0] {
@@ -251,11 +252,27 @@
     end
   end
 
+  // Saturation event
+  // st_ready is high exactly in the cycles in which the crossing loads its held word. An event in
+  // such a cycle goes into the word at once, and any other waits here for the next load.
+  logic saturation_pending;
+  logic saturation_event;
+
+  assign saturation_event = saturation_pending | blur_saturated;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturation_pending <= 1'b0;
+    end else begin
+      saturation_pending <= ~st_ready & saturation_event;
+    end
+  end
+
   // Status snapshot
   assign core_idle = queue_empty & ~steps_in_flight & blur_idle & ~fill_active & ~op_busy & ~command_pending;
   assign core_op   = fill_active | op_busy | command_pending;
 
   assign st_valid = rst_n;
-  assign st_data  = {conflict_count, step_count, cmd_count, core_op, cfg_mode, core_idle};
+  assign st_data  = {saturation_event, conflict_count, step_count, cmd_count, core_op, cfg_mode, core_idle};
 
 endmodule
diff -Nru a/rtl/detector_blur.sv b/rtl/detector_blur.sv
--- a/rtl/detector_blur.sv
+++ b/rtl/detector_blur.sv
@@ -33,7 +33,8 @@
   output logic         kwr_ready,
   input  logic [7:0]   kwr_addr,
   input  logic [127:0] kwr_data,
-  output logic         blur_idle
+  output logic         blur_idle,
+  output logic         blur_saturated
 );
 
   // issue register, read, column, window, products, total
@@ -143,6 +144,7 @@
   logic        sample_valid;
   logic [23:0] sample;
   logic        sample_last;
+  logic        sample_saturated;
   logic        queue_pop;
   logic        queue_empty;
 
@@ -501,18 +503,19 @@
   end
 
   blur_mac u_mac (
-    .clk            (clk),
-    .rst_n          (rst_n),
-    .scan_en        (scan_en),
-    .column_valid   (column_valid),
-    .column         ({column_sample, middle_sample, top_sample}),
-    .column_output  (column_output),
-    .column_last    (column_last),
-    .samples_signed (view_signed),
-    .kernel         (current_kernel),
-    .sample_valid   (sample_valid),
-    .sample         (sample),
-    .sample_last    (sample_last)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .column_valid     (column_valid),
+    .column           ({column_sample, middle_sample, top_sample}),
+    .column_output    (column_output),
+    .column_last      (column_last),
+    .samples_signed   (view_signed),
+    .kernel           (current_kernel),
+    .sample_valid     (sample_valid),
+    .sample           (sample),
+    .sample_last      (sample_last),
+    .sample_saturated (sample_saturated)
   );
 
   blur_output_queue #(
@@ -540,4 +543,8 @@
 
   assign blur_idle = fifo_empty & queue_empty & ~view_active & ~next_valid & ~fetch_read & ~fetch_land;
 
+  // Every output counts, also the blurred padding of a short last row in transpose mode, which
+  // the dispatcher drops. The blur cannot tell those apart from the samples that are used.
+  assign blur_saturated = sample_valid & sample_saturated;
+
 endmodule
diff -Nru a/rtl/groundsel.sv b/rtl/groundsel.sv
--- a/rtl/groundsel.sv
+++ b/rtl/groundsel.sv
@@ -189,6 +189,7 @@
   logic [127:0] kwr_data;
   logic        step_pulse;
   logic        extra_slot;
+  logic        blur_saturated;
 
   core_ctrl u_ctrl (
     .clk             (clk),
@@ -219,7 +220,8 @@
     .kwr_addr        (kwr_addr),
     .kwr_data        (kwr_data),
     .step_pulse      (step_pulse),
-    .extra_slot      (extra_slot)
+    .extra_slot      (extra_slot),
+    .blur_saturated  (blur_saturated)
   );
 
   // Brick fill and drain
@@ -395,7 +397,8 @@
     .kwr_ready      (kwr_ready),
     .kwr_addr       (kwr_addr),
     .kwr_data       (kwr_data),
-    .blur_idle      (blur_idle)
+    .blur_idle      (blur_idle),
+    .blur_saturated (blur_saturated)
   );
 
 endmodule
diff -Nru a/rtl/groundsel_pkg.sv b/rtl/groundsel_pkg.sv
--- a/rtl/groundsel_pkg.sv
+++ b/rtl/groundsel_pkg.sv
@@ -27,7 +27,7 @@
   localparam int CmdDrain    = 4;
 
   // status crossing payload
-  localparam int StatusWidth = 71;
+  localparam int StatusWidth = 72;
 
   // bank map
   function automatic logic [3:0] bank_of(input logic [4:0] x, input logic [4:0] y, input logic [1:0] w);
