// Four-phase handshake that carries one held word from src_clk to dst_clk.
// The source loads the word and raises req; the destination sees req through two flops, offers the
// word, and raises ack once it is taken. The source drops req when it sees ack, and is ready again
// when it sees ack low. The word itself is never synchronized: it is held while req is high.
module cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_state_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  output logic             src_acked,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  logic             src_req;
  logic             src_ack_seen;
  logic [WIDTH-1:0] src_word;
  logic             dst_ack;
  logic             dst_req_seen;
  logic             req_level;
  logic             ack_level;

  // Reset-qualified levels
  // The synchronized resets assert asynchronously, so these gates drop req and ack at once. A short
  // reset of the other domain could otherwise release the far end before the near end's next edge
  // clears its flop, and a stale req would replay the word. The command crossing clears its request
  // flop from src_state_rst_n, an edge after src_rst_n asserts, and a short reset can release
  // src_rst_n at that same edge. req therefore also waits for src_state_rst_n, so that it cannot
  // pulse while the flop clears.
  assign req_level = src_req & src_rst_n & src_state_rst_n;
  assign ack_level = dst_ack & dst_rst_n;

  // Source end
  // The request flop and src_ready take their reset from src_state_rst_n. The command crossing
  // gives it the APB side's registered copy of the core reset, so that its request and the APB
  // side's command state see that reset at the same edge, while req_level above drops at once.
  sync_2ff u_ack_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (ack_level),
    .sync_out (src_ack_seen)
  );

  assign src_ready = src_state_rst_n & ~src_req & ~src_ack_seen;
  assign src_acked = src_ack_seen;

  always_ff @(posedge src_clk) begin
    if (!src_state_rst_n) begin
      src_req <= 1'b0;
    end else if (src_valid && src_ready) begin
      src_req <= 1'b1;
    end else if (src_ack_seen) begin
      src_req <= 1'b0;
    end
  end

  // Held word. Its gate leaves out the source reset, because the far end can still take the word
  // in the two cycles before it sees req fall.
  logic src_word_clk;

  clock_gate u_word_gate (
    .clk         (src_clk),
    .enable      (src_valid & src_ready),
    .test_enable (scan_en),
    .gclk        (src_word_clk)
  );

  always_ff @(posedge src_word_clk) begin
    src_word <= src_data;
  end

  // Destination end
  sync_2ff u_req_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (req_level),
    .sync_out (dst_req_seen)
  );

  assign dst_valid = dst_rst_n & dst_req_seen & ~dst_ack;
  assign dst_data  = src_word;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
    end else if (dst_valid && dst_ready) begin
      dst_ack <= 1'b1;
    end else if (!dst_req_seen) begin
      dst_ack <= 1'b0;
    end
  end

endmodule
