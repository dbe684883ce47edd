// Behavioural model of the kit's flip-flop with asynchronous reset and set, for RTL simulation.
module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  reg q;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      q <= 1'b0;
    else if (!SETN)
      q <= 1'b1;
    else
      q <= D;
  end

  assign QN = ~q;

endmodule
