// Blur window and kernel arithmetic. Each step shifts one detector column into the 3x3 window,
// and a step that forms an output then takes two more cycles: the nine 33x12 products, then
// their total with the rounding constant, which leaves rounded to 24 bits and saturated. The
// kernel comes in already flipped for transpose mode.
// The window needs no clearing at a row start: the zero column that ends every row is still
// in it when the row's first output is formed, in place of column -1.
module blur_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         column_valid,
  input  logic [95:0]  column,
  input  logic         column_output,
  input  logic         column_last,
  input  logic         samples_signed,
  input  logic [107:0] kernel,
  output logic         sample_valid,
  output logic [23:0]  sample,
  output logic         sample_last,
  output logic         sample_saturated
);

  // window[3*row + col]: row 0 is r-2, row 2 is r; col 0 is the newest column
  logic [31:0] window [9];
  logic        window_output;
  logic        window_last;
  logic        window_clk;

  logic signed [44:0] product_next [9];
  logic signed [44:0] product [9];
  logic               product_valid;
  logic               product_last;
  logic               product_clk;

  logic signed [47:0] total_next;
  logic signed [47:0] total;
  logic               total_clk;
  logic               overflow;

  // window
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (column_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_window_row
    always_ff @(posedge window_clk) begin
      window[3*row]     <= column[32*row +: 32];
      window[3*row + 1] <= window[3*row];
      window[3*row + 2] <= window[3*row + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_output <= 1'b0;
      window_last   <= 1'b0;
    end else begin
      window_output <= column_valid & column_output;
      window_last   <= column_valid & column_last;
    end
  end

  // Row a of the window meets kernel row a, and window column col holds offset b = 1 - col,
  // so its coefficient sits at index 3*row + 2 - col.
  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar col = 0; col < 3; col++) begin : g_tap
      logic signed [32:0] operand;
      logic signed [11:0] weight;

      assign operand = {samples_signed & window[3*row + col][31], window[3*row + col]};
      assign weight  = kernel[12*(3*row + 2 - col) +: 12];
      assign product_next[3*row + col] = operand * weight;
    end
  end

  // products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (window_output | ~rst_n),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < 9; tap++) begin
      product[tap] <= product_next[tap];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= window_output;
      product_last  <= window_output & window_last;
    end
  end

  // total with the rounding constant
  always_comb begin
    total_next = 48'sd262144;
    for (int tap = 0; tap < 9; tap++) begin
      total_next = total_next + 48'(product[tap]);
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= product_valid;
      sample_last  <= product_last;
    end
  end

  // rounding and saturation
  assign overflow         = ~(&total[47:42]) & (|total[47:42]);
  assign sample_saturated = overflow;

  always_comb begin
    if (!overflow) begin
      sample = total[42:19];
    end else if (total[47]) begin
      sample = 24'h800000;
    end else begin
      sample = 24'h7fffff;
    end
  end

endmodule
