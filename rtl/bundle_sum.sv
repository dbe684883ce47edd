// Bundle sum of each channel group at the end of a pair (B1), which is pushed from there into the
// blur's input FIFO, group 0 first.
module bundle_sum #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  sum_valid,
  input  logic                  sum_single,
  input  logic [LANES/4-1:0]    sum_view_last,
  input  logic [LANES*32-1:0]   line_integral,

  output logic [1:0]            res_push,
  output logic [31:0]           res_data0,
  output logic [31:0]           res_data1,
  output logic                  res_last0,
  output logic                  res_last1
);

  localparam int GROUPS = LANES / 4;

  logic              b1_gclk;
  logic [31:0]       channel [GROUPS];
  logic [GROUPS-1:0] b1_view_last;
  logic              b1_valid;

  // B1: four line integrals of each group
  clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (sum_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (b1_gclk)
  );

  always_ff @(posedge b1_gclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      channel[g] <= line_integral[(4*g+0)*32 +: 32] + line_integral[(4*g+1)*32 +: 32]
                  + line_integral[(4*g+2)*32 +: 32] + line_integral[(4*g+3)*32 +: 32];
    end
    b1_view_last <= sum_view_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= sum_valid;
    end
  end

  // Push
  assign res_data0 = channel[0];
  assign res_last0 = b1_view_last[0];

  if (GROUPS > 1) begin : g_pair
    logic b1_single;

    always_ff @(posedge b1_gclk) begin
      b1_single <= sum_single;
    end

    assign res_push  = {2{rst_n & b1_valid}} & {~b1_single, 1'b1};
    assign res_data1 = channel[GROUPS-1];
    assign res_last1 = b1_view_last[GROUPS-1];
  end else begin : g_single
    assign res_push  = {1'b0, rst_n & b1_valid};
    assign res_data1 = 32'd0;
    assign res_last1 = 1'b0;
  end

endmodule
