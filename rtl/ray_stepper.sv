// Stepper of one channel group. S0 holds the group's descriptor and the position of sub-ray 0
// at the current step, advanced by du and dv once a step. S1 registers what the window logic
// and the lanes need: anchors, lane offsets, fractions, slice and the active flag.
// Sub-rays 1 and 3 share their u and sub-rays 2 and 3 their v, so only two u and two v
// positions are formed and the lane fields are wired out of them.
module ray_stepper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic         advance,
  input  logic [121:0] descriptor,
  input  logic         masked_in,
  input  logic [23:0]  value_in,
  input  logic [5:0]   step,

  input  logic         s1_load,
  output logic         s1_active,
  output logic [1:0]   s1_axis,
  output logic [6:0]   s1_slice,
  output logic [7:0]   s1_pa,
  output logic [7:0]   s1_qa,
  output logic [3:0]   s1_ou,
  output logic [3:0]   s1_ov,
  output logic [31:0]  s1_fraction,
  output logic         s1_view_last,
  output logic [23:0]  s0_value
);

  import groundsel_pkg::*;

  logic        s0_gclk;
  logic        pos_gclk;
  logic        s1_gclk;

  logic [23:0] pos_u;
  logic [23:0] pos_v;
  logic [17:0] slope_u;
  logic [17:0] slope_v;
  logic [7:0]  spread_u;
  logic [7:0]  spread_v;
  logic [4:0]  first_slice;
  logic [5:0]  steps;
  logic [1:0]  axis;
  logic        view_last;
  logic        masked;
  logic [23:0] value;

  // S0 descriptor fields, loaded at dispatch
  clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s0_gclk)
  );

  always_ff @(posedge s0_gclk) begin
    slope_u     <= descriptor[DescDuLsb +: 18];
    slope_v     <= descriptor[DescDvLsb +: 18];
    spread_u    <= descriptor[DescSpreadULsb +: 8];
    spread_v    <= descriptor[DescSpreadVLsb +: 8];
    first_slice <= descriptor[DescS0Lsb +: 5];
    steps       <= descriptor[DescStepsLsb +: 6];
    axis        <= descriptor[DescAxisLsb +: 2];
    view_last   <= descriptor[DescLastBit];
    masked      <= masked_in;
    value       <= value_in;
  end

  // S0 position of sub-ray 0
  clock_gate u_pos_gate (
    .clk         (clk),
    .enable      (load | advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pos_gclk)
  );

  always_ff @(posedge pos_gclk) begin
    if (load) begin
      pos_u <= descriptor[DescU0Lsb +: 24];
      pos_v <= descriptor[DescV0Lsb +: 24];
    end else begin
      pos_u <= pos_u + {{6{slope_u[17]}}, slope_u};
      pos_v <= pos_v + {{6{slope_v[17]}}, slope_v};
    end
  end

  // Offset sub-rays
  logic [23:0] odd_u;
  logic [23:0] high_v;

  assign odd_u  = {pos_u[23:8] + {8'd0, spread_u}, pos_u[7:0]};
  assign high_v = {pos_v[23:8] + {8'd0, spread_v}, pos_v[7:0]};

  // S1 register
  logic [6:0] slice_next;
  logic       active_next;

  assign slice_next  = {2'd0, first_slice} + {1'b0, step};
  assign active_next = (step < steps) & ~masked;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s1_gclk)
  );

  logic       ou_odd;
  logic       ov_high;

  always_ff @(posedge s1_gclk) begin
    s1_active    <= active_next;
    s1_axis      <= (axis == 2'd3) ? 2'd2 : axis;
    s1_slice     <= slice_next;
    s1_pa        <= pos_u[23:16];
    s1_qa        <= pos_v[23:16];
    ou_odd       <= odd_u[16] ^ pos_u[16];
    ov_high      <= high_v[16] ^ pos_v[16];
    s1_fraction      <= {high_v[15:8], pos_v[15:8], odd_u[15:8], pos_u[15:8]};
    s1_view_last <= view_last;
  end

  // Lane offsets: lanes 1 and 3 move in u, lanes 2 and 3 in v
  assign s1_ou = {ou_odd, 1'b0, ou_odd, 1'b0};
  assign s1_ov = {ov_high, ov_high, 2'b00};

  assign s0_value = value;

endmodule
