// One brick bank: the SRAM with its address, read and read-modify-write registers.
// A slot from the arbiter, or a brick port request when io_sel is high, loads the address register
// G0, the SRAM reads at the next edge and G2 captures the word one edge later. In transpose mode the
// slot's delta is added to the read word in the sum register S, which is written back two edges
// after the read. Transpose slots come on every second edge, so a bank's reads and write-backs fall
// on alternate edges.
module brick_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_mode,
  input  logic        io_sel,
  input  logic        io_ce,
  input  logic        io_we,
  input  logic [7:0]  io_addr,
  input  logic [63:0] io_wdata,
  input  logic        grant_en,
  input  logic [7:0]  grant_addr,
  input  logic [63:0] grant_delta,
  output logic [63:0] read_word
);

  // G0 source, brick port or arbiter
  logic        request_ce;
  logic        request_we;
  logic        request_rmw;
  logic [7:0]  request_addr;
  logic [63:0] request_data;

  assign request_ce = io_sel ? io_ce : grant_en;
  assign request_we = io_sel & io_ce & io_we;
  assign request_rmw = ~io_sel & grant_en & cfg_mode;
  assign request_addr = io_sel ? io_addr : grant_addr;
  assign request_data = io_sel ? io_wdata : grant_delta;

  // G0 controls
  logic g0_ce;
  logic g0_we;
  logic g0_rmw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_ce <= 1'b0;
      g0_we <= 1'b0;
      g0_rmw <= 1'b0;
    end else begin
      g0_ce <= request_ce;
      g0_we <= request_we;
      g0_rmw <= request_rmw;
    end
  end

  // G0 address
  logic       g0_addr_clk;
  logic [7:0] g0_addr;

  clock_gate u_g0_addr_gate (
    .clk         (clk),
    .enable      (request_ce | ~rst_n),
    .test_enable (scan_en),
    .gclk        (g0_addr_clk)
  );

  always_ff @(posedge g0_addr_clk) begin
    g0_addr <= request_addr;
  end

  // G0 write data or delta
  logic        g0_data_clk;
  logic [63:0] g0_data;

  clock_gate u_g0_data_gate (
    .clk         (clk),
    .enable      (request_we | request_rmw | ~rst_n),
    .test_enable (scan_en),
    .gclk        (g0_data_clk)
  );

  always_ff @(posedge g0_data_clk) begin
    g0_data <= request_data;
  end

  // Read-modify-write progress
  logic rmw_read;
  logic rmw_base;
  logic sum_valid;
  logic sum_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_read <= 1'b0;
      rmw_base <= 1'b0;
      sum_valid <= 1'b0;
      sum_written <= 1'b0;
    end else begin
      rmw_read <= g0_rmw;
      rmw_base <= rmw_read;
      sum_valid <= rmw_base;
      sum_written <= sum_valid;
    end
  end

  // Delta register, with the address beside it
  logic        delta_clk;
  logic [63:0] delta;
  logic [7:0]  rmw_addr;
  // Stored as complements: the flops have only an inverted output, so these
  // copies of G0 take it as it comes and give the true value to their readers.
  logic [63:0] delta_n;
  logic [7:0]  rmw_addr_n;
  assign delta = ~delta_n;
  assign rmw_addr = ~rmw_addr_n;

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (g0_rmw | ~rst_n),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_n <= ~g0_data;
    rmw_addr_n <= ~g0_addr;
  end

  // Sum register and write address
  logic        sum_clk;
  logic [63:0] sum;
  logic [7:0]  write_addr;
  logic        forward_hit;
  logic [63:0] base;
  logic [63:0] sum_next;

  // The previous slot of this bank writes at the edge after our read, so for the same address the
  // word read is stale and the previous sum, still in S, is taken instead.
  assign forward_hit = sum_written & (write_addr == rmw_addr);
  assign base = forward_hit ? sum : read_word;
  assign sum_next[31:0] = base[31:0] + delta[31:0];
  assign sum_next[63:32] = base[63:32] + delta[63:32];

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rmw_base | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
    write_addr <= rmw_addr;
  end

  // SRAM port, write-back first
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign sram_ce = g0_ce | sum_valid;
  assign sram_we = g0_we | sum_valid;
  assign sram_addr = sum_valid ? write_addr : g0_addr;
  assign sram_wdata = sum_valid ? sum : g0_data;

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // G2 loads only on the edge after a read and keeps a stale word in between. The gather window,
  // the sum and the drain buffer take G2 only in the cycle after it captured their own read.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_ce & ~sram_we;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sram_rdata;
  end

  // A read and a write-back never share an edge
  assert property (@(posedge clk) disable iff (!rst_n) !(g0_ce && sum_valid));

endmodule
