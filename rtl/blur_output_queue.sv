// Blur output queue at the east edge. The head entry feeds the projection output stage
// (proj_out_stage), whose entry 0 is the port register, and the transpose queue (tq) straight
// from flops; the body holds the rest. A write goes to the head when the head
// is free, or when the head leaves and the body is empty. A write that meets a valid head is
// also put in the body, and in the second case that entry is taken straight back, so the write
// pointer never waits for the late pop from the port. The blur reserves a place for every
// output before it issues the step, so a write never finds the queue full.
module blur_output_queue #(
  parameter int Depth = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [23:0] write_sample,
  input  logic        write_last,
  input  logic        route_transpose,
  output logic        proj_out_valid,
  input  logic        proj_out_ready,
  output logic [63:0] proj_out_data,
  output logic        tq_valid,
  output logic [23:0] tq_data,
  output logic        tq_last,
  input  logic        tq_pop,
  output logic        pop,
  output logic        empty
);

  localparam int BodyDepth    = Depth - 1;
  localparam int PointerWidth = $clog2(BodyDepth);

  logic        head_valid;
  logic        forward_valid;
  logic        transpose_valid;
  logic        head_load;
  logic [24:0] head;
  logic [24:0] head_next;
  logic        head_next_valid;
  logic        head_clk;
  logic        stage_ready;
  logic        stage_empty;

  logic [24:0]             body [BodyDepth];
  logic [24:0]             body_head;
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic                    write_lap;
  logic                    read_lap;
  logic                    body_empty;
  logic                    body_full;
  logic                    body_read;
  logic                    body_write;

  // The forward head leaves into the output stage when its entry 1 is free, a flop, so the
  // port's ready reaches no register here.
  assign pop        = (forward_valid & stage_ready) | (tq_valid & tq_pop);
  assign head_valid = forward_valid | transpose_valid;
  assign head_load  = pop | ~head_valid;
  assign body_empty = (write_pointer == read_pointer) & (write_lap == read_lap);
  assign body_full  = (write_pointer == read_pointer) & (write_lap != read_lap);
  assign body_write = write & head_valid;
  assign body_read  = pop & (~body_empty | write);

  // head (port register)
  always_comb begin
    body_head = '0;
    for (int i = 0; i < BodyDepth; i++) begin
      if (read_pointer == PointerWidth'(i)) begin
        body_head = body[i];
      end
    end
  end

  assign head_next       = body_empty ? {write_last, write_sample} : body_head;
  assign head_next_valid = body_empty ? write : 1'b1;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid   <= 1'b0;
      transpose_valid <= 1'b0;
    end else if (head_load) begin
      forward_valid   <= head_next_valid & ~route_transpose;
      transpose_valid <= head_next_valid & route_transpose;
    end
  end

  // The reset asserts without waiting for an edge, so the valids are masked at once.
  assign tq_valid       = transpose_valid & rst_n;

  logic        stage_valid;
  logic [24:0] stage_data;

  proj_out_stage u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (forward_valid),
    .in_data   (head),
    .in_ready  (stage_ready),
    .out_valid (stage_valid),
    .out_ready (proj_out_ready),
    .out_data  (stage_data),
    .empty     (stage_empty)
  );

  // The top masks the port with its own copy of the reset, which asserts with this one, so the
  // core's reset tree stays off the port path.
  assign proj_out_valid = stage_valid;
  assign proj_out_data  = {31'd0, stage_data[24], {8{stage_data[23]}}, stage_data[23:0]};
  assign tq_data       = head[23:0];
  assign tq_last       = head[24];

  // body
  for (genvar i = 0; i < BodyDepth; i++) begin : g_body
    logic        select;
    logic        entry_clk;
    logic [24:0] entry;

    assign select = body_write & (write_pointer == PointerWidth'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {write_last, write_sample};
    end

    assign body[i] = entry;
  end

  // Pointers count modulo the body depth, and a lap bit tells a full body from an empty one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_lap     <= 1'b0;
    end else if (body_write) begin
      if (write_pointer == PointerWidth'(BodyDepth - 1)) begin
        write_pointer <= '0;
        write_lap     <= ~write_lap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_lap     <= 1'b0;
    end else if (body_read) begin
      if (read_pointer == PointerWidth'(BodyDepth - 1)) begin
        read_pointer <= '0;
        read_lap     <= ~read_lap;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign empty = ~head_valid & body_empty & stage_empty;

  // A write into a full queue would overwrite an entry that has not left.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(body_write && body_full && !body_read));
      assert (body_empty || head_valid);
    end
  end

endmodule
