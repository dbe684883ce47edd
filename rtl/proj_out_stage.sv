// Projection output stage at the east edge: two entries whose state is flops. The port
// register (entry 0) drives proj_out_data and proj_out_valid, and entry 1 takes the sample
// that arrives while entry 0 is stalled. The queue behind it sees in_ready, which is entry 1
// free, a flop, so proj_out_ready stops here: it drives only the load of entry 0 and the two
// valids, one or two gates after the top's reset mask.
module proj_out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [24:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [24:0] out_data,
  output logic        empty
);

  logic        valid0;
  logic        valid1;
  logic [24:0] entry0_n;
  logic [24:0] entry1;
  logic [24:0] fill0;
  logic [24:0] hold0;
  logic        entry1_clk;

  assign in_ready = ~valid1;

  // Valids: a sample in entry 1 moves up when entry 0 leaves, and one from the queue goes to
  // whichever entry is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else if (out_ready) begin
      valid0 <= valid1 | in_valid;
      valid1 <= 1'b0;
    end else begin
      valid0 <= valid0 | valid1 | in_valid;
      valid1 <= valid0 & (valid1 | in_valid);
    end
  end

  // Entry 0 loads when it is free or leaves, and holds while stalled. Both choices come from
  // flops, so the port's ready only selects between them; an enable or a clock gate on that
  // path would add gates or a gate's earlier clock. Entry 0 holds the complement, so that the
  // flop's QN drives the port without an inverter.
  assign fill0 = valid1 ? entry1 : in_data;
  assign hold0 = valid0 ? ~entry0_n : fill0;

  always_ff @(posedge clk) begin
    entry0_n <= ~(out_ready ? fill0 : hold0);
  end

  // Entry 1 takes the input whenever it is free; it counts only once valid1 is set.
  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (~valid1 | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    entry1 <= in_data;
  end

  assign out_valid = valid0;
  assign out_data  = ~entry0_n;
  assign empty     = ~valid0 & ~valid1;

  // Entry 1 fills only behind a full entry 0
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!valid1 || valid0);
    end
  end

endmodule
