package groundsel_pkg;

  // descriptor fields
  localparam int DescU0Lsb      = 0;
  localparam int DescV0Lsb      = 24;
  localparam int DescDuLsb      = 48;
  localparam int DescDvLsb      = 66;
  localparam int DescSpreadULsb = 84;
  localparam int DescSpreadVLsb = 92;
  localparam int DescS0Lsb      = 100;
  localparam int DescStepsLsb   = 105;
  localparam int DescAxisLsb    = 111;
  localparam int DescViewLsb    = 113;
  localparam int DescLastBit    = 121;

  // Sub-ray lanes of the block, set from the first synthesis's cell count
  localparam int Lanes = 4;

  // Forward result credits, one for each entry of the blur's input FIFO. A credit can serve a
  // dispatch again CreditLoop cycles after its last one. Pairs (8 lanes) need two more, because a
  // pair must have both of its credits at hand.
  localparam int CreditLoop = 19;

  function automatic int result_credits(input int lanes);
    result_credits = CreditLoop + 2 * (lanes / 4 - 1);
  endfunction

  // lane payload carried from S1 to G4
  localparam int TagWidth = 72;

  // command crossing payload
  localparam int CmdWidth    = 199;
  localparam int CmdApply    = 1;
  localparam int CmdKernel   = 2;
  localparam int CmdClear    = 3;
  localparam int CmdDrain    = 4;

  // status crossing payload
  localparam int StatusWidth = 72;

  // bank map
  function automatic logic [3:0] bank_of(input logic [4:0] x, input logic [4:0] y, input logic [1:0] w);
    bank_of = {x[2] ^ y[0] ^ y[1], x[0] ^ x[2] ^ y[0], y[1] ^ w[0], x[1] ^ y[2] ^ w[1]};
  endfunction

  function automatic logic [7:0] addr_of(input logic [4:0] x, input logic [4:0] y);
    addr_of = {x[4:1], y[4:1]};
  endfunction

endpackage
