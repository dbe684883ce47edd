// Transpose scatter: window sums per entry, then one 64-bit delta per bank and slot.
// While W2 holds a step, each entry (a, b) of a group sums the contributions of the lanes whose
// footprint covers it, and H keeps these sums with the step. When entries of both groups hit one
// accumulator, the group 1 entry adds the sum of its group 0 partner and the partner drops out, so
// that each bank half picks at most one entry in a slot and needs no adder behind the select.
module scatter_network #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_mode,
  input  logic                   hold,
  input  logic [9*LANES-1:0]     w2_entry_ou,
  input  logic [9*LANES-1:0]     w2_entry_ov,
  input  logic [LANES*4*32-1:0]  w2_contrib,
  input  logic                   slot_rmw,
  input  logic [LANES/4*9-1:0]   slot_serve,
  input  logic [LANES/4*9*4-1:0] slot_bank,
  input  logic [LANES/4*9-1:0]   slot_half,
  input  logic [(LANES/4*9)**2-1:0] slot_partner,
  output logic [16*64-1:0]       grant_delta
);

  localparam int Groups = LANES / 4;
  localparam int Entries = 9 * Groups;
  localparam int Banks = 16;

  // Window sums
  logic [Entries*32-1:0] window_sum;

  for (genvar g = 0; g < Groups; g++) begin : g_group
    for (genvar a = 0; a < 3; a++) begin : g_row
      for (genvar b = 0; b < 3; b++) begin : g_col
        localparam int E = 9 * g + 3 * a + b;

        logic [3:0][31:0] term;

        for (genvar k = 0; k < 4; k++) begin : g_lane
          localparam int Lane = 4 * g + k;

          logic       ou;
          logic       ov;
          logic       covers;
          logic       corner_u;
          logic       corner_v;
          logic [1:0] corner;

          // own copy of the offsets for each entry
          assign ou = w2_entry_ou[LANES * (3 * a + b) + Lane];
          assign ov = w2_entry_ov[LANES * (3 * a + b) + Lane];
          assign covers = ((a == 0) ? ~ou : (a == 2) ? ou : 1'b1) & ((b == 0) ? ~ov : (b == 2) ? ov : 1'b1);
          assign corner_u = (a == 0) ? 1'b0 : (a == 2) ? 1'b1 : ~ou;
          assign corner_v = (b == 0) ? 1'b0 : (b == 2) ? 1'b1 : ~ov;
          assign corner = {corner_v, corner_u};
          assign term[k] = covers ? w2_contrib[(4 * Lane + int'(corner)) * 32 +: 32] : 32'd0;
        end

        assign window_sum[32*E +: 32] = term[0] + term[1] + term[2] + term[3];
      end
    end
  end

  // H register of the sums
  logic                  h_clk;
  logic [Entries*32-1:0] h_sum;

  clock_gate u_h_gate (
    .clk         (clk),
    .enable      ((~hold & cfg_mode) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_sum <= window_sum;
  end

  // Partner sums
  logic [Entries-1:0][Entries-1:0] partner;
  logic [Entries*32-1:0]           merged_sum;
  logic [Entries-1:0]              absorbed;

  assign partner = slot_partner;

  for (genvar e = 0; e < Entries; e++) begin : g_merge
    logic [Groups-1:0][31:0] group_part;

    for (genvar g = 0; g < Groups; g++) begin : g_group
      if (g < e / 9) begin : g_earlier
        always_comb begin
          group_part[g] = '0;
          for (int i = 0; i < 9; i++) begin
            group_part[g] = group_part[g] | (h_sum[32*(9*g+i) +: 32] & {32{partner[e][9*g+i]}});
          end
        end
      end else begin : g_none
        assign group_part[g] = '0;
      end
    end

    always_comb begin
      merged_sum[32*e +: 32] = h_sum[32*e +: 32];
      for (int g = 0; g < e / 9; g++) begin
        merged_sum[32*e +: 32] = merged_sum[32*e +: 32] + group_part[g];
      end
    end

    always_comb begin
      absorbed[e] = 1'b0;
      for (int j = 0; j < Entries; j++) begin
        absorbed[e] = absorbed[e] | partner[j][e];
      end
    end
  end

  // Per bank and half delta
  logic [Banks*64-1:0] delta;

  for (genvar n = 0; n < Banks; n++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [Entries-1:0] hit;

      for (genvar e = 0; e < Entries; e++) begin : g_entry
        assign hit[e] = slot_serve[e] & ~absorbed[e] & (slot_bank[4*e +: 4] == 4'(n)) & (slot_half[e] == 1'(half));
      end

      always_comb begin
        delta[64*n+32*half +: 32] = '0;
        for (int e = 0; e < Entries; e++) begin
          delta[64*n+32*half +: 32] = delta[64*n+32*half +: 32] | (merged_sum[32*e +: 32] & {32{hit[e]}});
        end
      end
    end
  end

  // A register of the deltas
  logic a_clk;

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (slot_rmw | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    grant_delta <= delta;
  end

endmodule
