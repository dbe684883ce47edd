// Bank arbiter: turns each step's window entries into bank reads, one slot at a time.
// W1 decodes every entry of both groups into bank, address and word select, and W2 holds the slot
// that serves each entry. H keeps the step while its slots issue into the grant register A, one a
// cycle in forward mode and one every second cycle in transpose mode. The front stall is registered
// and is known when the step enters H, because W2 already holds whether the step needs a second slot.
module bank_arbiter
  import groundsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           cfg_mode,
  input  logic                           cfg_zbase,

  input  logic                           s1_valid,
  input  logic [LANES/4-1:0]             s1_active,
  input  logic [LANES/4*2-1:0]           s1_axis,
  input  logic [LANES/4*7-1:0]           s1_slice,
  input  logic [LANES/4*8-1:0]           s1_pa,
  input  logic [LANES/4*8-1:0]           s1_qa,
  input  logic [LANES-1:0]               s1_ou,
  input  logic [LANES-1:0]               s1_ov,
  input  logic                           s1_pair_last,
  input  logic [TagWidth-1:0]            s1_tag,
  output logic                           front_stall,

  // W2 and H to the scatter network
  output logic [9*LANES-1:0]             w2_entry_ou,
  output logic [9*LANES-1:0]             w2_entry_ov,
  output logic                           hold,
  output logic                           slot_rmw,
  output logic [LANES/4*9-1:0]           slot_serve,
  output logic [LANES/4*9*4-1:0]         slot_bank,
  output logic [LANES/4*9-1:0]           slot_half,
  output logic [(LANES/4*9)**2-1:0]      slot_partner,

  // A to the banks
  output logic [15:0]                    grant_en,
  output logic [16*8-1:0]                grant_addr,

  // A to the gather network
  output logic                           grant_last,
  output logic [LANES/4*9-1:0]           grant_load,
  output logic [LANES/4*9-1:0]           grant_zero,
  output logic [LANES/4*9*4-1:0]         grant_bank,
  output logic [LANES/4*9*2-1:0]         grant_voxel,
  output logic [LANES-1:0]               grant_ou,
  output logic [LANES-1:0]               grant_ov,
  output logic [TagWidth-1:0]            grant_tag,

  output logic                           extra_slot,
  output logic                           tr_pair_done
);

  localparam int Groups = LANES / 4;
  localparam int Entries = 9 * Groups;
  localparam int SlotWidth = (Groups > 2) ? $clog2(Groups) : 1;
  localparam int Banks = 16;

  logic w2_clk;
  logic h_clk;

  // Stall copies: 0 port, 1 W1, 2 W2, 3 H and slot control
  localparam int StallCopies = 4;

  logic [StallCopies-1:0] stall_copy;
  logic                   stall;

  assign stall = stall_copy[3];
  assign front_stall = stall_copy[0];
  assign hold = stall_copy[3];

  // S1 to W1: window entries
  logic [Entries-1:0]   entry_requested;
  logic [Entries*4-1:0] entry_bank;
  logic [Entries*8-1:0] entry_addr;
  logic [Entries*2-1:0] entry_select;

  for (genvar g = 0; g < Groups; g++) begin : g_group
    logic [1:0]        axis;
    logic signed [9:0] slice;
    logic [3:0]        lane_ou;
    logic [3:0]        lane_ov;

    assign axis = s1_axis[2*g +: 2];
    assign slice = signed'({3'b000, s1_slice[7*g +: 7]});
    assign lane_ou = s1_ou[4*g +: 4];
    assign lane_ov = s1_ov[4*g +: 4];

    for (genvar a = 0; a < 3; a++) begin : g_row
      for (genvar b = 0; b < 3; b++) begin : g_col
        localparam int E = 9 * g + 3 * a + b;

        logic signed [9:0] window_p;
        logic signed [9:0] window_q;
        logic signed [9:0] x;
        logic signed [9:0] y;
        logic signed [9:0] z;
        logic              in_brick;
        logic [3:0]        lane_covers;
        logic              needed;
        logic [1:0]        word;

        // window coordinates
        assign window_p = signed'({{2{s1_pa[8*g+7]}}, s1_pa[8*g +: 8]}) + 10'(a);
        assign window_q = signed'({{2{s1_qa[8*g+7]}}, s1_qa[8*g +: 8]}) + 10'(b);
        assign x = (axis == 2'd0) ? slice : window_p;
        assign y = (axis == 2'd0) ? window_p : (axis == 2'd1) ? slice : window_q;
        assign z = axis[1] ? slice : window_q;

        // validity
        assign in_brick = (x[9:5] == 5'd0) & (y[9:5] == 5'd0) & (z[9:4] == 6'd0)
                      & (~cfg_mode | (z[3] == cfg_zbase));

        // need
        for (genvar k = 0; k < 4; k++) begin : g_lane
          logic covers_a;
          logic covers_b;

          assign covers_a = (a == 0) ? ~lane_ou[k] : (a == 2) ? lane_ou[k] : 1'b1;
          assign covers_b = (b == 0) ? ~lane_ov[k] : (b == 2) ? lane_ov[k] : 1'b1;
          assign lane_covers[k] = covers_a & covers_b;
        end

        assign needed = s1_valid & s1_active[g] & (|lane_covers);
        assign entry_requested[E] = needed & in_brick;

        // word, voxel or half
        assign word = cfg_mode ? z[2:1] : z[3:2];
        assign entry_select[2*E +: 2] = cfg_mode ? {1'b0, z[0]} : z[1:0];
        assign entry_bank[4*E +: 4] = bank_of(x[4:0], y[4:0], word);
        assign entry_addr[8*E +: 8] = addr_of(x[4:0], y[4:0]);
      end
    end
  end

  // W1 register
  logic                 w1_valid;
  logic                 w1_clk;
  logic [Entries-1:0]   w1_requested;
  logic [Entries*4-1:0] w1_bank;
  logic [Entries*8-1:0] w1_addr;
  logic [Entries*2-1:0] w1_select;
  logic [LANES-1:0]     w1_ou;
  logic [LANES-1:0]     w1_ov;
  logic                 w1_pair_last;
  logic [TagWidth-1:0]  w1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (!stall_copy[1]) begin
      w1_valid <= s1_valid;
    end
  end

  clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (~stall_copy[1] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_requested <= entry_requested;
    w1_bank <= entry_bank;
    w1_addr <= entry_addr;
    w1_select <= entry_select;
    w1_ou <= s1_ou;
    w1_ov <= s1_ov;
    w1_pair_last <= s1_pair_last;
    w1_tag <= s1_tag;
  end

  // W1 to W2: leaders and serving slots
  logic [Entries-1:0][Entries-1:0] bank_match;
  logic [Entries-1:0][Entries-1:0] word_match;
  logic [Entries-1:0][Entries-1:0] prior_match;
  logic [Entries-1:0][Entries-1:0] counted;
  logic [Entries-1:0]              leader;
  logic [Entries*SlotWidth-1:0]    entry_served;
  logic [Entries-1:0][Entries-1:0] window_conflict;

  // The bank map keeps every window of one group free of conflicts, so two requested entries of one
  // group on one bank are on one word and need no address compare.
  for (genvar e = 0; e < Entries; e++) begin : g_entry
    for (genvar j = 0; j < Entries; j++) begin : g_other
      if (j < e && j / 9 == e / 9) begin : g_same_group
        assign bank_match[e][j] = w1_bank[4*e +: 4] == w1_bank[4*j +: 4];
        assign word_match[e][j] = w1_requested[j] & bank_match[e][j];
        assign window_conflict[e][j] = w1_requested[e] & word_match[e][j]
                                     & (w1_addr[8*e +: 8] != w1_addr[8*j +: 8]);
      end else if (j < e) begin : g_earlier_group
        assign bank_match[e][j] = w1_bank[4*e +: 4] == w1_bank[4*j +: 4];
        assign word_match[e][j] = w1_requested[j] & bank_match[e][j]
                                & (w1_addr[8*e +: 8] == w1_addr[8*j +: 8]);
        assign window_conflict[e][j] = 1'b0;
      end else begin : g_after
        assign bank_match[e][j] = 1'b0;
        assign word_match[e][j] = 1'b0;
        assign window_conflict[e][j] = 1'b0;
      end
    end

    assign leader[e] = w1_requested[e] & ~(|word_match[e]);
  end

  // An entry is served in the slot of its leader, whose rank counts the earlier leaders on its bank.
  // Those ahead of our own leader are the leaders ahead of the first entry on our word, and an
  // earlier group holds at most one of them, so the rank is a sum of one bit a group.
  for (genvar e = 0; e < Entries; e++) begin : g_served
    logic [Groups-1:0] group_counted;

    for (genvar j = 0; j < Entries; j++) begin : g_prior
      if (j == 0) begin : g_first
        assign prior_match[e][j] = word_match[e][0];
      end else begin : g_next
        assign prior_match[e][j] = prior_match[e][j-1] | word_match[e][j];
      end

      if (j / 9 < e / 9) begin : g_earlier_group
        assign counted[e][j] = leader[j] & bank_match[e][j] & ~prior_match[e][j];
      end else begin : g_other
        assign counted[e][j] = 1'b0;
      end
    end

    for (genvar g = 0; g < Groups; g++) begin : g_group
      assign group_counted[g] = |counted[e][9*g +: 9];
    end

    assign entry_served[SlotWidth*e +: SlotWidth] = SlotWidth'($countones(group_counted));
  end

  // No group window with two words on one bank
  assert property (@(posedge clk) disable iff (!rst_n) !(w1_valid && (|window_conflict)));

  // Accumulator partners in earlier groups, for the scatter network. Entry e takes the window sum of
  // entry j when both are requested and hit the same word and half, which is one accumulator.
  logic [Entries-1:0][Entries-1:0] w2_partner;
  logic [Entries-1:0][Entries-1:0] h_partner;

  for (genvar e = 0; e < Entries; e++) begin : g_partner
    for (genvar j = 0; j < Entries; j++) begin : g_other
      if (j / 9 < e / 9) begin : g_earlier
        logic partner;

        assign partner = w1_requested[e] & word_match[e][j] & (w1_select[2*e] == w1_select[2*j]);

        always_ff @(posedge w2_clk) begin
          w2_partner[e][j] <= partner;
        end

        always_ff @(posedge h_clk) begin
          h_partner[e][j] <= w2_partner[e][j];
        end
      end else begin : g_none
        assign w2_partner[e][j] = 1'b0;
        assign h_partner[e][j] = 1'b0;
      end
    end
  end

  // W2 register
  logic                         w2_valid;
  logic [Entries-1:0]           w2_requested;
  logic [Entries*4-1:0]         w2_bank;
  logic [Entries*8-1:0]         w2_addr;
  logic [Entries*2-1:0]         w2_select;
  logic [Entries*SlotWidth-1:0] w2_served;
  logic [LANES-1:0]             w2_ou;
  logic [LANES-1:0]             w2_ov;
  logic                         w2_pair_last;
  logic [TagWidth-1:0]          w2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else if (!stall_copy[2]) begin
      w2_valid <= w1_valid;
    end
  end

  clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (~stall_copy[2] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (w2_clk)
  );

  // W2 holds the complement of W1's fields. The flops have only an inverted output, so W2 and H
  // then take their inputs as they come, with no inverter between the stages.
  localparam int W2Width = Entries * 15 + 2 * LANES + 18 * LANES + 1 + TagWidth;

  logic [W2Width-1:0] w2_fields_n;

  always_ff @(posedge w2_clk) begin
    w2_fields_n <= ~{w1_requested, w1_bank, w1_addr, w1_select, w1_ou, w1_ov, {9{w1_ou}}, {9{w1_ov}},
                     w1_pair_last, w1_tag};
    w2_served <= entry_served;
  end

  assign {w2_requested, w2_bank, w2_addr, w2_select, w2_ou, w2_ov, w2_entry_ou, w2_entry_ov,
          w2_pair_last, w2_tag} = ~w2_fields_n;

  // More than one slot
  logic [Entries-1:0] w2_late;
  logic               w2_conflict;

  for (genvar e = 0; e < Entries; e++) begin : g_late
    assign w2_late[e] = w2_requested[e] & (w2_served[SlotWidth*e +: SlotWidth] != '0);
  end

  assign w2_conflict = |w2_late;

  // H register
  logic                         h_valid;
  logic [Entries-1:0]           h_requested;
  logic [Entries*4-1:0]         h_bank;
  logic [Entries*8-1:0]         h_addr;
  logic [Entries*2-1:0]         h_select;
  logic [Entries*SlotWidth-1:0] h_served;
  logic [LANES-1:0]             h_ou;
  logic [LANES-1:0]             h_ov;
  logic                         h_pair_last;
  logic [TagWidth-1:0]          h_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (!stall) begin
      h_valid <= w2_valid;
    end
  end

  clock_gate u_h_gate (
    .clk         (clk),
    .enable      (~stall_copy[3] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_requested <= w2_requested;
    h_bank <= w2_bank;
    h_addr <= w2_addr;
    h_select <= w2_select;
    h_served <= w2_served;
    h_ou <= w2_ou;
    h_ov <= w2_ov;
    h_pair_last <= w2_pair_last;
    h_tag <= w2_tag;
  end

  // Slot issue
  logic                 phase;
  logic [SlotWidth-1:0] slot;
  logic [SlotWidth:0]   slot_inc;
  logic [Entries-1:0]   serve;
  logic [Entries-1:0]   later;
  logic [Entries-1:0]   beyond_next;
  logic                 more_slots;
  logic                 more_after_next;
  logic                 issue;
  logic                 issue_last;

  assign slot_inc = {1'b0, slot} + 1'b1;

  for (genvar e = 0; e < Entries; e++) begin : g_slot
    logic [SlotWidth-1:0] served;

    assign served = h_served[SlotWidth*e +: SlotWidth];
    assign serve[e] = h_requested[e] & (served == slot);
    assign later[e] = h_requested[e] & (served > slot);
    assign beyond_next[e] = h_requested[e] & ({1'b0, served} > slot_inc);
  end

  assign more_slots = |later;
  assign more_after_next = |beyond_next;

  // Transpose slots issue only in cycles with the phase bit set, so every bank access of a slot
  // keeps the parity of its edge.
  assign issue = cfg_mode ? (h_valid & stall & phase) : h_valid;
  assign issue_last = issue & ~more_slots;

  // Stall and slot counter
  logic                 stall_next;
  logic [SlotWidth-1:0] slot_next;

  always_comb begin
    if (!stall) begin
      stall_next = w2_valid & (cfg_mode | w2_conflict);
      slot_next = '0;
    end else if (!cfg_mode) begin
      stall_next = more_after_next;
      slot_next = slot_inc[SlotWidth-1:0];
    end else if (phase) begin
      stall_next = more_slots;
      slot_next = slot_inc[SlotWidth-1:0];
    end else begin
      stall_next = 1'b1;
      slot_next = slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_copy <= '0;
      slot <= '0;
      phase <= 1'b0;
    end else begin
      stall_copy <= {StallCopies{stall_next}};
      slot <= slot_next;
      phase <= ~phase;
    end
  end

  // Per bank selection
  logic [Banks-1:0]   bank_request;
  logic [Banks*8-1:0] bank_addr;

  for (genvar n = 0; n < Banks; n++) begin : g_bank_select
    logic [Entries-1:0] hit;

    for (genvar e = 0; e < Entries; e++) begin : g_hit
      assign hit[e] = serve[e] & (h_bank[4*e +: 4] == 4'(n));
    end

    assign bank_request[n] = |hit;

    always_comb begin
      bank_addr[8*n +: 8] = '0;
      for (int e = 0; e < Entries; e++) begin
        bank_addr[8*n +: 8] = bank_addr[8*n +: 8] | (h_addr[8*e +: 8] & {8{hit[e]}});
      end
    end
  end

  // Scatter network works on H directly
  assign slot_rmw = issue & cfg_mode;
  assign slot_serve = serve;
  assign slot_bank = h_bank;
  assign slot_partner = h_partner;

  for (genvar e = 0; e < Entries; e++) begin : g_half
    assign slot_half[e] = h_select[2*e];
  end

  // A register
  logic a_pair_done;
  logic forward_issue;

  assign forward_issue = issue & ~cfg_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_en <= '0;
      grant_last <= 1'b0;
      grant_load <= '0;
      grant_zero <= '0;
      extra_slot <= 1'b0;
      a_pair_done <= 1'b0;
    end else begin
      grant_en <= bank_request & {Banks{issue}};
      grant_last <= forward_issue & ~more_slots;
      grant_load <= serve & {Entries{forward_issue}};
      grant_zero <= ~h_requested & {Entries{forward_issue & (slot == '0)}};
      extra_slot <= issue & (slot != '0);
      a_pair_done <= issue_last & h_pair_last & cfg_mode;
    end
  end

  // Bank addresses
  logic a_addr_clk;

  clock_gate u_a_addr_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_addr_clk)
  );

  always_ff @(posedge a_addr_clk) begin
    grant_addr <= bank_addr;
  end

  // Entry word and voxel selects
  logic a_entry_clk;

  clock_gate u_a_entry_gate (
    .clk         (clk),
    .enable      (forward_issue | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_entry_clk)
  );

  // The entry selects and the lane information leave as complements of what they hold, for the
  // same reason as W2, since the gather stages copy them on.
  logic [Entries*4-1:0] grant_bank_n;
  logic [Entries*2-1:0] grant_voxel_n;

  always_ff @(posedge a_entry_clk) begin
    grant_bank_n <= ~h_bank;
    grant_voxel_n <= ~h_select;
  end

  assign grant_bank = ~grant_bank_n;
  assign grant_voxel = ~grant_voxel_n;

  // Lane information of the last slot
  logic a_lane_clk;

  clock_gate u_a_lane_gate (
    .clk         (clk),
    .enable      ((forward_issue & ~more_slots) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_lane_clk)
  );

  logic [LANES-1:0]    grant_ou_n;
  logic [LANES-1:0]    grant_ov_n;
  logic [TagWidth-1:0] grant_tag_n;

  always_ff @(posedge a_lane_clk) begin
    grant_ou_n <= ~h_ou;
    grant_ov_n <= ~h_ov;
    grant_tag_n <= ~h_tag;
  end

  assign grant_ou = ~grant_ou_n;
  assign grant_ov = ~grant_ov_n;
  assign grant_tag = ~grant_tag_n;

  // Pair done after the last write-back: G0, G1, G2, S, then out
  logic [3:0] pair_done_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_done_stage <= '0;
      tr_pair_done <= 1'b0;
    end else begin
      pair_done_stage <= {pair_done_stage[2:0], a_pair_done};
      tr_pair_done <= pair_done_stage[3];
    end
  end

  // Stall and offset copies agree, and a forward step never waits on a stall with nothing left
  // to issue
  assert property (@(posedge clk) disable iff (!rst_n) stall_copy == {StallCopies{stall_copy[0]}});
  assert property (@(posedge clk) disable iff (!rst_n)
    (w2_entry_ou === {9{w2_ou}}) && (w2_entry_ov === {9{w2_ov}}));
  assert property (@(posedge clk) disable iff (!rst_n) (stall && !cfg_mode) |-> (h_valid && more_slots));

endmodule
