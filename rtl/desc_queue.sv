// Eight-entry descriptor queue with two read ports, the head and the entry after it.
// A write lands in its entry through that entry's own clock gate, so the write side needs no
// multiplexer. The pairing rule is decided here: the head goes alone when it is marked last
// (or when there is only one channel group), otherwise it waits for its partner. A hold closes
// the input only at a view boundary, so that no command waits on a view that cannot end.
module desc_queue #(
  parameter int Width = 122,
  parameter bit Pairs = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [Width-1:0] in_data,
  input  logic             hold,
  output logic             view_open,

  output logic [Width-1:0] head_data,
  output logic [Width-1:0] next_data,
  output logic             empty,
  output logic             pair_ready,
  output logic             pair_single,
  input  logic             pop
);

  localparam int Depth = 8;

  logic [Depth-1:0] read_select;
  logic [Depth-1:0] write_select;
  logic [3:0]       count;
  logic             push;
  logic             pop_two;
  logic             held;
  logic             view_open_next;
  logic [Width-1:0] entry [Depth];

  // Occupancy
  assign push     = in_valid & in_ready;
  assign in_ready = rst_n & ~held & ~count[3];
  assign empty    = (count == 4'd0);

  // Pairing
  assign pair_single = ~Pairs | head_data[groundsel_pkg::DescLastBit];
  assign pair_ready  = ~empty & (pair_single | (count >= 4'd2));
  assign pop_two     = pop & ~pair_single;

  // View boundary and hold
  // The hold is registered to keep the request's logic off desc_ready. It follows the boundary
  // as it stands after the edge, so a view opened at the edge of a request is taken in full.
  assign view_open_next = push ? ~in_data[groundsel_pkg::DescLastBit] : view_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_open <= 1'b0;
      held      <= 1'b0;
    end else begin
      view_open <= view_open_next;
      held      <= hold & ~view_open_next;
    end
  end

  // Pointers, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= Depth'(1);
      write_select <= Depth'(1);
      count     <= 4'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[Depth-2:0], write_select[Depth-1]};
      end
      if (pop_two) begin
        read_select <= {read_select[Depth-3:0], read_select[Depth-1:Depth-2]};
      end else if (pop) begin
        read_select <= {read_select[Depth-2:0], read_select[Depth-1]};
      end
      count <= count + {3'd0, push} - {2'd0, pop_two, pop & ~pop_two};
    end
  end

  // Storage
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic             entry_clk;
    logic [Width-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_select[i]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // Read ports
  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int i = 0; i < Depth; i++) begin
      head_data = head_data | (entry[i] & {Width{read_select[i]}});
      next_data = next_data | (entry[(i + 1) % Depth] & {Width{read_select[i]}});
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !pair_ready));
  assert property (@(posedge clk) disable iff (!rst_n) count <= 4'd8);

endmodule
