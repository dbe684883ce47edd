// Forward gather: bank read words into each group's window, then into the lane operands.
// The slot controls travel beside the bank pipeline and reach G3 in the cycle in which G2 holds the
// words read for their slot. Each window entry loads its voxel in its own slot, or zero in the first
// slot when it was not requested. G4 takes each lane's four corners one cycle after the last slot,
// which carries the lane offsets and the tag.
module gather_network
  import groundsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [16*64-1:0]       read_word,
  input  logic                   grant_last,
  input  logic [LANES/4*9-1:0]   grant_load,
  input  logic [LANES/4*9-1:0]   grant_zero,
  input  logic [LANES/4*9*4-1:0] grant_bank,
  input  logic [LANES/4*9*2-1:0] grant_voxel,
  input  logic [LANES-1:0]       grant_ou,
  input  logic [LANES-1:0]       grant_ov,
  input  logic [TagWidth-1:0]    grant_tag,
  output logic                   g4_valid,
  output logic [LANES*4*16-1:0]  g4_vox,
  output logic [TagWidth-1:0]    g4_tag
);

  localparam int Groups = LANES / 4;
  localparam int Entries = 9 * Groups;
  localparam int LaneInfo = 2 * LANES + TagWidth;

  // Entry controls, G0 to G2
  logic [2:0][Entries-1:0]   stage_load;
  logic [2:0][Entries-1:0]   stage_zero;
  logic [Entries*4-1:0]      stage_bank [3];
  logic [Entries*2-1:0]      stage_voxel [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_load <= '0;
      stage_zero <= '0;
    end else begin
      stage_load <= {stage_load[1:0], grant_load};
      stage_zero <= {stage_zero[1:0], grant_zero};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_entry_stage
    logic                 stage_clk;
    logic                 active;
    logic [Entries*4-1:0] bank_in;
    logic [Entries*2-1:0] voxel_in;

    if (s == 0) begin : g_first
      assign active = |grant_load;
      assign bank_in = grant_bank;
      assign voxel_in = grant_voxel;
    end else begin : g_next
      assign active = |stage_load[s-1];
      assign bank_in = stage_bank[s-1];
      assign voxel_in = stage_voxel[s-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (active | ~rst_n),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    // Odd stages hold complements, so that each stage takes the inverted output of the one
    // before it as it comes.
    if (s % 2 == 1) begin : g_inverted
      logic [Entries*4-1:0] bank_q_n;
      logic [Entries*2-1:0] voxel_q_n;

      always_ff @(posedge stage_clk) begin
        bank_q_n <= ~bank_in;
        voxel_q_n <= ~voxel_in;
      end

      assign stage_bank[s] = ~bank_q_n;
      assign stage_voxel[s] = ~voxel_q_n;
    end else begin : g_plain
      logic [Entries*4-1:0] bank_q;
      logic [Entries*2-1:0] voxel_q;

      always_ff @(posedge stage_clk) begin
        bank_q <= bank_in;
        voxel_q <= voxel_in;
      end

      assign stage_bank[s] = bank_q;
      assign stage_voxel[s] = voxel_q;
    end
  end

  // Lane information, G0 to G3
  logic [3:0]               stage_last;
  logic [LaneInfo-1:0]      stage_lane [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_last <= '0;
    end else begin
      stage_last <= {stage_last[2:0], grant_last};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_lane_stage
    logic                stage_clk;
    logic                active;
    logic [LaneInfo-1:0] lane_in;

    if (s == 0) begin : g_first
      assign active = grant_last;
      assign lane_in = {grant_tag, grant_ov, grant_ou};
    end else begin : g_next
      assign active = stage_last[s-1];
      assign lane_in = stage_lane[s-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (active | ~rst_n),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (s % 2 == 1) begin : g_inverted
      logic [LaneInfo-1:0] lane_q_n;

      always_ff @(posedge stage_clk) begin
        lane_q_n <= ~lane_in;
      end

      assign stage_lane[s] = ~lane_q_n;
    end else begin : g_plain
      logic [LaneInfo-1:0] lane_q;

      always_ff @(posedge stage_clk) begin
        lane_q <= lane_in;
      end

      assign stage_lane[s] = lane_q;
    end
  end

  // G3 window registers
  logic [Entries*16-1:0] window;

  for (genvar e = 0; e < Entries; e++) begin : g_window
    logic        entry_clk;
    logic [3:0]  bank;
    logic [1:0]  voxel;
    logic [63:0] word;
    logic [15:0] value;

    assign bank = stage_bank[2][4*e +: 4];
    assign voxel = stage_voxel[2][2*e +: 2];
    assign word = read_word[64*bank +: 64];
    assign value = stage_zero[2][e] ? 16'd0 : word[16*voxel +: 16];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[2][e] | stage_zero[2][e] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      window[16*e +: 16] <= value;
    end
  end

  // G4 lane operands
  logic [LANES-1:0]      lane_ou;
  logic [LANES-1:0]      lane_ov;
  logic [LANES*4*16-1:0] operand;

  assign lane_ou = stage_lane[3][0 +: LANES];
  assign lane_ov = stage_lane[3][LANES +: LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar c = 0; c < 4; c++) begin : g_corner
      localparam int Base = 9 * (k / 4) + 3 * (c & 1) + (c >> 1);

      logic [3:0][15:0] choice;

      // offsets (ou, ov) move the corner by 3 entries per u and 1 per v
      assign choice[0] = window[16*Base +: 16];
      assign choice[1] = window[16*(Base+3) +: 16];
      assign choice[2] = window[16*(Base+1) +: 16];
      assign choice[3] = window[16*(Base+4) +: 16];
      assign operand[16*(4*k+c) +: 16] = choice[{lane_ov[k], lane_ou[k]}];
    end
  end

  logic g4_clk;

  clock_gate u_g4_gate (
    .clk         (clk),
    .enable      (stage_last[3] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (g4_clk)
  );

  always_ff @(posedge g4_clk) begin
    g4_vox <= operand;
    g4_tag <= stage_lane[3][2*LANES +: TagWidth];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g4_valid <= 1'b0;
    end else begin
      g4_valid <= stage_last[3];
    end
  end

endmodule
