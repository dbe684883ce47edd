// Scan flop and tap models for gate-level simulation of the groundsel netlist.
// The kit's flop models are UDP tables, which Verilator does not read.

module SDFHx1_ASAP7_75t_L (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg q;

  always @(posedge CLK)
    q <= SE ? SI : D;

  assign QN = ~q;

endmodule

module SDFHx2_ASAP7_75t_L (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg q;

  always @(posedge CLK)
    q <= SE ? SI : D;

  assign QN = ~q;

endmodule

module SDFHx3_ASAP7_75t_L (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg q;

  always @(posedge CLK)
    q <= SE ? SI : D;

  assign QN = ~q;

endmodule

module SDFHx4_ASAP7_75t_L (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg q;

  always @(posedge CLK)
    q <= SE ? SI : D;

  assign QN = ~q;

endmodule

module TAPCELL_ASAP7_75t_L;
endmodule
