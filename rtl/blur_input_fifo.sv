// Blur input FIFO, one entry per forward credit, each sample with the last-of-view flag in bit 32.
// Forward results arrive from the bundle sums, up to two a cycle with pairs, and every entry taken
// is returned to the projector as a credit on res_pop. Transpose corrections come in through a
// port register at the projection port, and proj_in_ready counts that register as occupied.
module blur_input_fifo #(
  parameter int Depth = 16,
  parameter bit Pairs = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_mode,
  input  logic [1:0]  res_push,
  input  logic [31:0] res_data0,
  input  logic [31:0] res_data1,
  input  logic        res_last0,
  input  logic        res_last1,
  output logic        res_pop,
  input  logic        proj_in_valid,
  output logic        proj_in_ready,
  input  logic [63:0] proj_in_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_last,
  output logic        empty
);

  localparam int PointerWidth = $clog2(Depth);
  localparam int CountWidth   = $clog2(Depth + 1);

  logic        correction_valid;
  logic [32:0] correction;
  logic        room;
  logic        correction_take;

  logic        write0;
  logic        write1;
  logic [32:0] entry0;
  logic [32:0] entry1;
  logic [1:0]  writes;

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] write_pointer_next;
  logic [PointerWidth-1:0] write_pointer_after;
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] read_pointer_next;
  logic [CountWidth-1:0]   count;
  logic [CountWidth-1:0]   count_next;
  logic [32:0]             storage [Depth];

  function automatic logic [PointerWidth-1:0] successor(input logic [PointerWidth-1:0] pointer);
    successor = (pointer == PointerWidth'(Depth - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // correction port register
  // No reset term here: cfg_mode is low from the first edge of a core reset, and the top masks
  // the port from the reset's assertion.
  assign proj_in_ready   = room & cfg_mode;
  assign correction_take = proj_in_valid & proj_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= correction_take;
    end
  end

  // The FIFO takes the correction only in the cycle after its take, so the register may load
  // in every cycle that could be a take: its gate is enabled by the registered room and mode,
  // and proj_in_valid reaches no clock gate.
  logic correction_clk;

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      ((room & cfg_mode) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction <= proj_in_data[32:0];
  end

  // write ports
  assign write0 = cfg_mode ? correction_valid : res_push[0];
  assign write1 = Pairs & ~cfg_mode & res_push[1];
  assign entry0 = cfg_mode ? correction : {res_last0, res_data0};
  assign entry1 = {res_last1, res_data1};
  assign writes = {1'b0, write0} + {1'b0, write1};

  assign write_pointer_next  = successor(write_pointer);
  assign write_pointer_after = successor(write_pointer_next);

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        select0;
    logic        select1;
    logic        entry_clk;
    logic [32:0] entry;

    assign select0 = write0 & (write_pointer == PointerWidth'(i));
    assign select1 = write1 & (write_pointer_next == PointerWidth'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select0 | select1 | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= select1 ? entry1 : entry0;
    end

    assign storage[i] = entry;
  end

  // read port
  // The read is an AND-OR over the entries, so that a pointer value past the last entry, which
  // never occurs, reads 0 and not an undefined value.
  logic [32:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < Depth; i++) begin
      head_entry = head_entry | (storage[i] & {33{read_pointer == PointerWidth'(i)}});
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = head_entry[31:0];
  assign head_last  = head_entry[32];
  assign empty      = ~head_valid & ~correction_valid;

  // pointers and occupancy
  // The pointers' successors come from the pointers alone, and the blur's take, which is late in
  // the cycle, only selects.
  assign read_pointer_next = successor(read_pointer);
  assign count_next        = count + CountWidth'(writes) - CountWidth'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write1) begin
        write_pointer <= write_pointer_after;
      end else if (write0) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      count <= count_next;
    end
  end

  // The correction taken this cycle sits in the port register next cycle, so the room
  // registered for next cycle leaves a place for it. Both compares come from internal state,
  // and the port's valid only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else if (correction_take) begin
      room <= (count_next < CountWidth'(Depth - 1));
    end else begin
      room <= (count_next < CountWidth'(Depth));
    end
  end

  // The credit is not registered here, because a register would lengthen the credit loop by a
  // cycle and the FIFO by an entry. The projector's counter takes it only as a late select.
  assign res_pop = pop & ~cfg_mode;

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= CountWidth'(Depth));
      assert (!(res_push[1] && !res_push[0]));
    end
  end

endmodule
