// One sub-ray lane. In forward mode it interpolates the step's four voxels, weights the sample
// and accumulates the line integral (L1 to L5). In transpose mode the same multipliers form the
// pair's scaled correction g at S1, g*(256 - fu) and g*fu at W1, and the four corner contributions
// at W2, which go to the brick buffer. The mode only changes while the core is idle.
//
// Neither mode forms the four corner weights. Forward interpolates along u and then along v:
//   h0 = 256*v00 + fu*(v10 - v00), e = h1 - h0 = 256*(v01 - v00) + fu*(v11 - v01 - v10 + v00),
//   s  = 256*h0 + fv*e,
// which equals the sum of v_ab*w_ab exactly. Transpose splits each corner weight into its two
// factors, g*w_ab = (g*(256 - fu) or g*fu) * (256 - fv or fv), so that every W2 contribution is a
// single product of a W1 register with no adder behind it.
module lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mode,
  input  logic [11:0]  weight,

  input  logic         fwd_load,
  input  logic [7:0]   fwd_fu,
  input  logic [7:0]   fwd_fv,
  input  logic [63:0]  fwd_voxels,
  input  logic         l1_valid,
  input  logic         l2_valid,
  input  logic         l3_valid,
  input  logic         l4_valid,
  input  logic         l4_first,
  output logic [31:0]  line_integral,

  input  logic         tr_scale_load,
  input  logic         tr_w1_load,
  input  logic         tr_w2_load,
  input  logic [23:0]  tr_value,
  input  logic [7:0]   tr_fu,
  input  logic [7:0]   tr_fv,
  output logic [127:0] contrib
);

  logic        front_gclk;
  logic        middle_gclk;
  logic        sample_gclk;
  logic        corner_gclk;
  logic        scaled_gclk;
  logic        integral_gclk;

  // Local copies of the mode
  // The mode net reaches every lane from the core control, so each lane registers two copies of
  // its own, one for the W1 selects and one for the rest. They trail the mode by one cycle, which
  // is safe because the mode changes only while no step is in flight. The check at the end holds
  // this for every cycle in which a stage loads.
  logic        front_mode;
  logic        back_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_mode <= 1'b0;
      back_mode  <= 1'b0;
    end else begin
      front_mode <= mode;
      back_mode  <= mode;
    end
  end

  // L1 voxel differences
  logic [15:0] voxel [4];
  logic signed [16:0] delta_u;
  logic signed [16:0] delta_v;
  logic signed [17:0] delta_uv;

  logic signed [16:0] first_operand;
  logic signed [17:0] cross_delta;
  logic signed [16:0] v_delta;
  logic [15:0]        base_voxel;
  logic [7:0]         front_fu;
  logic [7:0]         front_fv;
  logic signed [23:0] scaled;

  for (genvar c = 0; c < 4; c++) begin : g_voxel
    assign voxel[c] = fwd_voxels[16*c +: 16];
  end

  assign delta_u  = $signed({1'b0, voxel[1]}) - $signed({1'b0, voxel[0]});
  assign delta_v  = $signed({1'b0, voxel[2]}) - $signed({1'b0, voxel[0]});
  assign delta_uv = $signed({2'b0, voxel[3]}) - $signed({2'b0, voxel[2]}) - $signed({2'b0, voxel[1]})
                  + $signed({2'b0, voxel[0]});

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (fwd_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (front_gclk)
  );

  always_ff @(posedge front_gclk) begin
    first_operand <= delta_u;
    cross_delta   <= delta_uv;
    v_delta       <= delta_v;
    base_voxel    <= voxel[0];
    front_fu      <= fwd_fu;
    front_fv      <= fwd_fv;
  end

  // L2 interpolation along u, or g*(256 - fu) and g*fu at W1
  logic signed [23:0] along_u_operand;
  logic signed [23:0] along_v_operand;
  logic [8:0]         along_u_fraction;
  logic [7:0]         along_v_fraction;
  logic signed [33:0] along_u_full;
  logic signed [33:0] along_v_full;
  logic signed [31:0] along_u;
  logic signed [31:0] along_v;
  logic [7:0]         middle_fv;
  logic [8:0]         middle_cv;

  assign along_u_operand  = front_mode ? scaled : 24'(first_operand);
  assign along_v_operand  = front_mode ? scaled : 24'(cross_delta);
  assign along_u_fraction = front_mode ? 9'd256 - {1'b0, tr_fu} : {1'b0, front_fu};
  assign along_v_fraction = front_mode ? tr_fu : front_fu;
  assign along_u_full     = along_u_operand * $signed({1'b0, along_u_fraction})
                          + (front_mode ? 34'sd0 : $signed({10'd0, base_voxel, 8'd0}));
  assign along_v_full     = along_v_operand * $signed({1'b0, along_v_fraction})
                          + (front_mode ? 34'sd0 : $signed({{9{v_delta[16]}}, v_delta, 8'd0}));

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (l1_valid | tr_w1_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (middle_gclk)
  );

  always_ff @(posedge middle_gclk) begin
    along_u   <= along_u_full[31:0];
    along_v   <= along_v_full[31:0];
    middle_fv <= front_mode ? tr_fv : front_fv;
    middle_cv <= 9'd256 - {1'b0, tr_fv};
  end

  // L3 interpolation along v, or the contributions at W2
  // In transpose mode along_u holds g*A and along_v holds g*B, and middle_cv is C = 256 - fv.
  logic signed [41:0] vertical_product;
  logic signed [41:0] corner_full [4];
  logic [31:0]        corner [4];

  assign vertical_product = 33'(along_v) * $signed({1'b0, middle_fv});

  assign corner_full[3] = vertical_product + (back_mode ? 42'sd0 : {{2{along_u[31]}}, along_u, 8'd0});
  assign corner_full[1] = 33'(along_v) * $signed({1'b0, middle_cv});
  assign corner_full[2] = 33'(along_u) * $signed({1'b0, middle_fv});
  assign corner_full[0] = 33'(along_u) * $signed({1'b0, middle_cv});

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (l2_valid | tr_w2_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sample_gclk)
  );

  logic [31:0] corner_sample;
  logic [31:0] corner_rest [3];

  always_ff @(posedge sample_gclk) begin
    corner_sample <= corner_full[3][39:8];
  end

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (tr_w2_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (corner_gclk)
  );

  always_ff @(posedge corner_gclk) begin
    for (int c = 0; c < 3; c++) begin
      corner_rest[c] <= corner_full[c][39:8];
    end
  end

  assign corner = '{corner_rest[0], corner_rest[1], corner_rest[2], corner_sample};

  for (genvar c = 0; c < 4; c++) begin : g_contrib
    assign contrib[32*c +: 32] = corner[c];
  end

  // L4 sub-ray weight, or g at S1 once a pair
  logic signed [24:0] scale_operand;
  logic signed [37:0] scale_full;

  assign scale_operand = back_mode ? $signed({tr_value[23], tr_value}) : $signed({1'b0, corner_sample[23:0]});
  assign scale_full    = scale_operand * $signed({1'b0, weight});

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (l3_valid | tr_scale_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (scaled_gclk)
  );

  always_ff @(posedge scaled_gclk) begin
    scaled <= scale_full[35:12];
  end

  // L5 line integral
  // An inactive lane adds nothing without a mask, because its voxels come back as zero.
  clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (l4_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (integral_gclk)
  );

  always_ff @(posedge integral_gclk) begin
    line_integral <= (l4_first ? 32'd0 : line_integral) + {8'd0, scaled};
  end

  // Mode copies agree with the mode whenever a stage loads a step
  assert property (@(posedge clk) disable iff (!rst_n)
    (fwd_load | l1_valid | l2_valid | l3_valid | l4_valid | tr_scale_load | tr_w1_load | tr_w2_load)
    |-> (front_mode == mode) && (back_mode == mode));

endmodule
