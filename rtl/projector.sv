// Projector front end and lanes. Descriptors wait in the queue and leave as pairs, one per
// channel group, when the blur has credits for their results (forward) or their blurred
// corrections are at hand (transpose), and after the view's kernel fetch. The steppers walk the
// pair step by step through S0 and S1, which hold with front_stall. Forward steps come back from
// the brick buffer at G4 with their tag, run through the lanes and end in the bundle sum;
// transpose steps get their contributions in the lanes' W1- and W2-aligned registers.
module projector #(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 desc_valid,
  output logic                                 desc_ready,
  input  logic [127:0]                         desc_data,

  input  logic                                 cfg_mode,
  input  logic [47:0]                          cfg_weights,
  input  logic                                 accept_hold,
  output logic                                 view_open,
  input  logic                                 dispatch_hold,
  output logic                                 queue_empty,
  output logic                                 steps_in_flight,
  output logic                                 step_pulse,

  output logic                                 kfetch_valid,
  input  logic                                 kfetch_ready,
  output logic [7:0]                           kfetch_view,

  output logic [1:0]                           res_push,
  output logic [31:0]                          res_data0,
  output logic [31:0]                          res_data1,
  output logic                                 res_last0,
  output logic                                 res_last1,
  input  logic                                 res_pop,

  input  logic                                 tq_valid,
  input  logic [23:0]                          tq_data,
  input  logic                                 tq_last,
  output logic                                 tq_pop,

  output logic                                 s1_valid,
  output logic [LANES/4-1:0]                   s1_active,
  output logic [LANES/4*2-1:0]                 s1_axis,
  output logic [LANES/4*7-1:0]                 s1_slice,
  output logic [LANES/4*8-1:0]                 s1_pa,
  output logic [LANES/4*8-1:0]                 s1_qa,
  output logic [LANES-1:0]                     s1_ou,
  output logic [LANES-1:0]                     s1_ov,
  output logic                                 s1_pair_last,
  output logic [groundsel_pkg::TagWidth-1:0]   s1_tag,
  input  logic                                 front_stall,

  output logic [LANES*4*32-1:0]                w2_contrib,

  input  logic                                 g4_valid,
  input  logic [LANES*4*16-1:0]                g4_vox,
  input  logic [groundsel_pkg::TagWidth-1:0]   g4_tag,
  input  logic                                 tr_pair_done
);

  import groundsel_pkg::*;

  localparam int GROUPS    = LANES / 4;
  localparam int DescWidth = 122;
  localparam int Credits   = result_credits(LANES);

  // Tag layout. Group g's fractions sit at 32*g: u of lanes 0 and 2, u of lanes 1 and 3,
  // v of lanes 0 and 1, v of lanes 2 and 3. Bits above 70 are zero.
  localparam int TagActiveLsb   = 64;
  localparam int TagViewLastLsb = 66;
  localparam int TagFirstBit    = 68;
  localparam int TagLastBit     = 69;
  localparam int TagSingleBit   = 70;

  // Descriptor queue
  logic [DescWidth-1:0] head;
  logic [DescWidth-1:0] next;
  logic                 pair_ready;
  logic                 pair_single;
  logic                 dispatch;

  desc_queue #(
    .Width (DescWidth),
    .Pairs (GROUPS > 1)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (desc_valid),
    .in_ready    (desc_ready),
    .in_data     (desc_data[DescWidth-1:0]),
    .hold        (accept_hold),
    .view_open   (view_open),
    .head_data   (head),
    .next_data   (next),
    .empty       (queue_empty),
    .pair_ready  (pair_ready),
    .pair_single (pair_single),
    .pop         (dispatch)
  );

  logic       pair_view_last;
  logic [1:0] result_count;

  assign pair_view_last = pair_single ? head[DescLastBit] : next[DescLastBit];
  assign result_count   = pair_single ? 2'd1 : 2'd2;

  // Kernel fetch for the first pair of a view
  logic view_first;
  logic kernel_fetched;

  assign kfetch_valid = rst_n & ~queue_empty & view_first & ~kernel_fetched;
  assign kfetch_view  = head[DescViewLsb +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_first     <= 1'b1;
      kernel_fetched <= 1'b0;
    end else if (dispatch) begin
      view_first     <= pair_view_last;
      kernel_fetched <= 1'b0;
    end else if (kfetch_valid & kfetch_ready) begin
      kernel_fetched <= 1'b1;
    end
  end

  // Forward credits against the blur's input FIFO
  localparam int CreditWidth = $clog2(Credits + 1);

  logic [CreditWidth-1:0] credits;
  logic                   credit_ok;
  logic [1:0]             credits_used;
  logic [CreditWidth-1:0] credits_less [3];
  logic [CreditWidth-1:0] credits_back [3];

  assign credit_ok    = pair_single ? (credits != '0) : (credits >= CreditWidth'(2));
  assign credits_used = (dispatch & ~cfg_mode) ? result_count : 2'd0;

  // The next counts come from the counter alone. The dispatch and the returned credit, which
  // comes straight from the blur's take, arrive late and only select among them.
  for (genvar k = 0; k < 3; k++) begin : g_credit_step
    assign credits_less[k] = credits - CreditWidth'(k);
    assign credits_back[k] = credits - CreditWidth'(k) + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CreditWidth'(Credits);
    end else if (res_pop) begin
      credits <= credits_back[credits_used];
    end else begin
      credits <= credits_less[credits_used];
    end
  end

  // Transpose channel values
  // The buffer holds up to three blurred values of the view at the head. Once the view's last
  // value has been taken (ended), later descriptors of the view get 0. After the view's last
  // descriptor, what is left of the view is dropped up to its last value.
  logic        tq_gclk;
  logic [1:0]  tq_count;
  logic        tq_ended;
  logic        tq_dropping;
  logic [23:0] tq_entry [3];
  logic        tq_ok;
  logic        tq_take;
  logic [1:0]  tq_consumed;
  logic [1:0]  tq_kept;
  logic [23:0] pair_value [2];

  assign tq_pop  = rst_n & cfg_mode & tq_valid & (tq_dropping | (~tq_ended & (tq_count != 2'd3)));
  assign tq_take = tq_pop & ~tq_dropping;
  assign tq_ok   = tq_ended | (tq_count >= result_count);

  assign pair_value[0] = (tq_count >= 2'd1) ? tq_entry[0] : 24'd0;
  assign pair_value[1] = (tq_count >= 2'd2) ? tq_entry[1] : 24'd0;

  assign tq_consumed = (dispatch & cfg_mode) ? ((tq_count < result_count) ? tq_count : result_count) : 2'd0;
  assign tq_kept     = tq_count - tq_consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_count    <= 2'd0;
      tq_ended    <= 1'b0;
      tq_dropping <= 1'b0;
    end else if (dispatch & cfg_mode & pair_view_last) begin
      tq_count    <= 2'd0;
      tq_ended    <= 1'b0;
      tq_dropping <= ~tq_ended & ~(tq_take & tq_last);
    end else if (tq_dropping) begin
      tq_dropping <= ~(tq_pop & tq_last);
    end else begin
      tq_count <= tq_kept + {1'b0, tq_take};
      tq_ended <= tq_ended | (tq_take & tq_last);
    end
  end

  clock_gate u_tq_gate (
    .clk         (clk),
    .enable      (tq_take | (dispatch & cfg_mode) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tq_gclk)
  );

  logic [23:0] tq_shifted [3];

  always_comb begin
    case (tq_consumed)
      2'd1:    tq_shifted = '{tq_entry[1], tq_entry[2], tq_data};
      2'd2:    tq_shifted = '{tq_entry[2], tq_data, tq_data};
      default: tq_shifted = '{tq_entry[0], tq_entry[1], tq_entry[2]};
    endcase
  end

  always_ff @(posedge tq_gclk) begin
    for (int j = 0; j < 3; j++) begin
      tq_entry[j] <= (2'(j) < tq_kept) ? tq_shifted[j] : tq_data;
    end
  end

  // Pairs in flight, to their results (forward) or write-back (transpose)
  // A forward pair retires at the end of its push cycle, so steps_in_flight stays high until the
  // results are in the blur's FIFO and the core cannot look idle in between.
  logic [5:0] pairs_in_flight;
  logic       retire;

  assign retire          = cfg_mode ? tr_pair_done : res_push[0];
  assign steps_in_flight = (pairs_in_flight != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_in_flight <= 6'd0;
    end else begin
      pairs_in_flight <= pairs_in_flight + {5'd0, dispatch} - {5'd0, retire};
    end
  end

  // S0 pair state
  logic       s0_valid;
  logic [5:0] s0_step;
  logic [5:0] s0_last_step;
  logic       s0_single;
  logic       s0_at_last;
  logic       s0_advance;
  logic [5:0] head_steps;
  logic [5:0] next_steps;
  logic [5:0] pair_steps;

  assign s0_at_last = (s0_step == s0_last_step);
  assign s0_advance = s0_valid & ~s0_at_last & ~front_stall;

  assign dispatch = rst_n & pair_ready & ~dispatch_hold & ~front_stall
                  & (~view_first | kernel_fetched)
                  & (cfg_mode ? tq_ok : credit_ok)
                  & (~s0_valid | s0_at_last);

  assign head_steps = head[DescStepsLsb +: 6];
  assign next_steps = pair_single ? 6'd0 : next[DescStepsLsb +: 6];
  assign pair_steps = (head_steps > next_steps) ? head_steps : next_steps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      step_pulse <= 1'b0;
    end else begin
      if (!front_stall) begin
        s0_valid <= dispatch | (s0_valid & ~s0_at_last);
      end
      step_pulse <= dispatch | s0_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      s0_step      <= 6'd0;
      s0_last_step <= (pair_steps == 6'd0) ? 6'd0 : pair_steps - 6'd1;
      s0_single    <= pair_single;
    end else if (s0_advance) begin
      s0_step <= s0_step + 6'd1;
    end
  end

  // S1 pair flags
  logic s1_load;
  logic s1_first;
  logic s1_single;

  assign s1_load = s0_valid & ~front_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!front_stall) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_first     <= (s0_step == 6'd0);
      s1_pair_last <= s0_at_last;
      s1_single    <= s0_single;
    end
  end

  // Steppers, one per group
  logic [31:0]       s1_fraction [GROUPS];
  logic [23:0]       s0_value [GROUPS];
  logic [GROUPS-1:0] s1_view_last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_stepper
    ray_stepper u_stepper (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (dispatch),
      .advance       (s0_advance),
      .descriptor    ((g == 0) ? head : next),
      .masked_in     ((g != 0) & pair_single),
      .value_in      (pair_value[g]),
      .step          (s0_step),
      .s1_load       (s1_load),
      .s1_active     (s1_active[g]),
      .s1_axis       (s1_axis[2*g +: 2]),
      .s1_slice      (s1_slice[7*g +: 7]),
      .s1_pa         (s1_pa[8*g +: 8]),
      .s1_qa         (s1_qa[8*g +: 8]),
      .s1_ou         (s1_ou[4*g +: 4]),
      .s1_ov         (s1_ov[4*g +: 4]),
      .s1_fraction   (s1_fraction[g]),
      .s1_view_last  (s1_view_last[g]),
      .s0_value      (s0_value[g])
    );
  end

  // Step tag
  always_comb begin
    s1_tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      s1_tag[32*g +: 32]          = s1_fraction[g];
      s1_tag[TagActiveLsb + g]    = s1_active[g];
      s1_tag[TagViewLastLsb + g]  = s1_view_last[g];
    end
    s1_tag[TagFirstBit]  = s1_first;
    s1_tag[TagLastBit]   = s1_pair_last;
    s1_tag[TagSingleBit] = s1_single;
  end

  // W1-aligned valid, in step with the brick buffer's W1
  logic w1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (!front_stall) begin
      w1_valid <= s1_valid;
    end
  end

  // Forward lane pipeline controls, L1 to L5
  localparam int FlagLsb   = TagViewLastLsb;
  localparam int FlagWidth = TagSingleBit - TagViewLastLsb + 1;

  logic                 fwd_load;
  logic [FlagWidth-1:0] g4_flags;
  logic [5:1]           stage_valid;
  logic [FlagWidth-1:0] stage_flags [5:1];

  assign fwd_load = g4_valid & ~cfg_mode;
  assign g4_flags = g4_tag[FlagLsb +: FlagWidth];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], fwd_load};
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_load) begin
      stage_flags[1] <= g4_flags;
    end
    for (int s = 2; s <= 5; s++) begin
      if (stage_valid[s-1]) begin
        stage_flags[s] <= stage_flags[s-1];
      end
    end
  end

  // Lanes
  logic [LANES*32-1:0] line_integral;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int G    = k / 4;
    localparam int Sub  = k % 4;
    localparam int ULsb = 32 * G + 8 * (Sub & 1);
    localparam int VLsb = 32 * G + 16 + 8 * (Sub >> 1);

    lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .mode            (cfg_mode),
      .weight          (cfg_weights[12*Sub +: 12]),
      .fwd_load        (fwd_load),
      .fwd_fu          (g4_tag[ULsb +: 8]),
      .fwd_fv          (g4_tag[VLsb +: 8]),
      .fwd_voxels      (g4_vox[64*k +: 64]),
      .l1_valid        (stage_valid[1]),
      .l2_valid        (stage_valid[2]),
      .l3_valid        (stage_valid[3]),
      .l4_valid        (stage_valid[4]),
      .l4_first        (stage_flags[4][TagFirstBit - FlagLsb]),
      .line_integral   (line_integral[32*k +: 32]),
      .tr_scale_load   (s1_load & cfg_mode & (s0_step == 6'd0)),
      .tr_w1_load      (s1_valid & ~front_stall & cfg_mode),
      .tr_w2_load      (w1_valid & ~front_stall & cfg_mode),
      .tr_value        (s0_value[G]),
      .tr_fu           (s1_fraction[G][8 * (Sub & 1) +: 8]),
      .tr_fv           (s1_fraction[G][16 + 8 * (Sub >> 1) +: 8]),
      .contrib         (w2_contrib[128*k +: 128])
    );
  end

  // Bundle sum and push
  logic [GROUPS-1:0] sum_view_last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_view_last
    assign sum_view_last[g] = stage_flags[5][g];
  end

  bundle_sum #(
    .LANES (LANES)
  ) u_bundle (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sum_valid     (stage_valid[5] & stage_flags[5][TagLastBit - FlagLsb]),
    .sum_single    (stage_flags[5][TagSingleBit - FlagLsb]),
    .sum_view_last (sum_view_last),
    .line_integral (line_integral),
    .res_push      (res_push),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_last0     (res_last0),
    .res_last1     (res_last1)
  );

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(res_push[0] && cfg_mode));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= CreditWidth'(Credits));
  assert property (@(posedge clk) disable iff (!rst_n) !(retire && pairs_in_flight == 6'd0 && !dispatch));

endmodule
