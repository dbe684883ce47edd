// Four-state reset check: no control output of groundsel is unknown once the resets have ended
`timescale 1ns/1ps

module xcheck_tb;

  localparam real ClkPeriodNs = 0.709;
  localparam real PclkPeriodNs = 10.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         brick_in_ready;
  logic         brick_out_valid;
  logic [255:0] brick_out_data;
  logic         desc_ready;
  logic         proj_out_valid;
  logic [63:0]  proj_out_data;
  logic         proj_in_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  groundsel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .brick_in_valid  (1'b0),
    .brick_in_ready  (brick_in_ready),
    .brick_in_data   (256'd0),
    .brick_out_valid (brick_out_valid),
    .brick_out_ready (1'b0),
    .brick_out_data  (brick_out_data),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       (128'd0),
    .proj_out_valid  (proj_out_valid),
    .proj_out_ready  (1'b0),
    .proj_out_data   (proj_out_data),
    .proj_in_valid   (1'b0),
    .proj_in_ready   (proj_in_ready),
    .proj_in_data    (64'd0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h02C),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  always #(ClkPeriodNs / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #(PclkPeriodNs / 2.0);
      pclk = 1'b0;
      #(PclkPeriodNs / 2.0);
    end
  end

  int  unknown_count = 0;
  bit  checking = 1'b0;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("XCHECK %s is %b at %0t", name, value, $time);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check("brick_in_ready", brick_in_ready);
      check("brick_out_valid", brick_out_valid);
      check("desc_ready", desc_ready);
      check("proj_out_valid", proj_out_valid);
      check("proj_in_ready", proj_in_ready);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // Each reset at its minimum length; +no_core_reset or +no_apb_reset leaves one out
  initial begin
    bit core_reset = !$test$plusargs("no_core_reset");
    bit apb_reset = !$test$plusargs("no_apb_reset");
    rst_n = core_reset ? 1'b0 : 1'b1;
    presetn = apb_reset ? 1'b0 : 1'b1;
    fork
      begin
        #(3.0 * ClkPeriodNs);
        rst_n = 1'b1;
      end
      begin
        #(3.0 * PclkPeriodNs);
        presetn = 1'b1;
      end
    join

    // The synchronizers release two edges later
    repeat (3) @(posedge pclk);
    #0.05;
    checking = 1'b1;
    repeat (4) @(posedge pclk);

    // One STATUS read, so pslverr and pready are seen in an access phase
    #0.05;
    apb_psel = 1'b1;
    @(posedge pclk);
    #0.05;
    apb_penable = 1'b1;
    @(posedge pclk);
    check("apb_prdata[5:0]", ^apb_prdata[5:0]);
    #0.05;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);

    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown_count);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
