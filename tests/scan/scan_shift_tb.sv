// Scan shift through every chain of the gate-level groundsel netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PeriodNs = 10.0;
  localparam int ResetCycles = 4;
  localparam int SettleCycles = 4;
  // A lag is accepted only with at least this many matching bits after it
  localparam int MatchWindow = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (ChainLength[chain] > longest)
        longest = ChainLength[chain];
    end
    return longest;
  endfunction

  localparam int Shifts = 2 * longest_chain() + MatchWindow;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(PeriodNs / 2) clk = ~clk;
  always #(PeriodNs / 2) pclk = ~pclk;

  groundsel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .brick_in_valid  (1'b0),
    .brick_in_ready  (),
    .brick_in_data   (256'd0),
    .brick_out_valid (),
    .brick_out_ready (1'b0),
    .brick_out_data  (),
    .desc_valid      (1'b0),
    .desc_ready      (),
    .desc_data       (128'd0),
    .proj_out_valid  (),
    .proj_out_ready  (1'b0),
    .proj_out_data   (),
    .proj_in_valid   (1'b0),
    .proj_in_ready   (),
    .proj_in_data    (64'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic shifted_in  [Chains][Shifts];
  logic shifted_out [Chains][Shifts];

  // Each chain gets its own sequence from a 32-bit xorshift, seeded by the
  // chain number, so a chain that carries another's bits cannot match.
  logic [31:0] pattern_state [Chains];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Matching lag
  function automatic bit lag_matches(int chain, int source, int lag, bit inverts);
    for (int shift = lag; shift < Shifts; shift++) begin
      if (shifted_out[chain][shift] !== (shifted_in[source][shift - lag] ^ inverts))
        return 0;
    end
    return 1;
  endfunction

  int failures = 0;

  initial begin
    for (int chain = 0; chain < Chains; chain++)
      pattern_state[chain] = 32'h9e37_79b9 * (chain + 1);

    // Reset, then both resets inactive with scan_en held
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SettleCycles) @(negedge clk);

    // Shift: sample scan_out and drive scan_in between rising edges
    for (int shift = 0; shift < Shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        shifted_out[chain][shift] = scan_out[chain];
        pattern_state[chain] = xorshift(pattern_state[chain]);
        shifted_in[chain][shift] = pattern_state[chain][0];
        scan_in[chain] = pattern_state[chain][0];
      end
    end

    // Expected chains from the netlist trace, then the lag actually seen
    for (int chain = 0; chain < Chains; chain++) begin
      bit found;
      int seen_source;
      int seen_length;
      bit seen_inverts;

      found = 0;

      for (int source = 0; source < Chains && !found; source++) begin
        for (int lag = 1; lag <= Shifts - MatchWindow && !found; lag++) begin
          for (int inverts = 0; inverts < 2 && !found; inverts++) begin
            if (lag_matches(chain, source, lag, inverts[0])) begin
              found = 1;
              seen_source = source;
              seen_length = lag;
              seen_inverts = inverts[0];
            end
          end
        end
      end

      if (!found) begin
        $display("Chain %0d: expected %0d flops, %0s; no lag from any scan_in matches, FAIL", chain,
                 ChainLength[chain], ChainInverts[chain] ? "inverted" : "true");
        failures++;
      end else begin
        bit good;

        good = seen_source == chain && seen_length == ChainLength[chain] && seen_inverts == ChainInverts[chain];
        $display("Chain %0d: expected %0d flops, %0s; seen %0d flops from scan_in[%0d], %0s, %0s", chain,
                 ChainLength[chain], ChainInverts[chain] ? "inverted" : "true",
                 seen_length, seen_source, seen_inverts ? "inverted" : "true", good ? "pass" : "FAIL");
        if (!good)
          failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", Chains, Shifts);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, Chains);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
