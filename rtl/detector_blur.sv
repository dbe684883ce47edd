// Detector blur: the view's 3x3 crosstalk kernel over its detector image, in raster order.
// A step issues one column of the window, taking a sample from the input FIFO or a virtual zero
// (padding of a short last row, the zero column at each row end, the zero row of the flush).
// The two row buffers hold rows r-2 and r-1, and six pipeline registers lie between the issue
// and the output queue. A view opens by moving the fetched next kernel to the current one and
// closes when its last output has been written to the queue.
module detector_blur #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_mode,
  input  logic [9:0]   cfg_det_cols,
  input  logic [1:0]   res_push,
  input  logic [31:0]  res_data0,
  input  logic [31:0]  res_data1,
  input  logic         res_last0,
  input  logic         res_last1,
  output logic         res_pop,
  input  logic         proj_in_valid,
  output logic         proj_in_ready,
  input  logic [63:0]  proj_in_data,
  output logic         proj_out_valid,
  input  logic         proj_out_ready,
  output logic [63:0]  proj_out_data,
  output logic         tq_valid,
  output logic [23:0]  tq_data,
  output logic         tq_last,
  input  logic         tq_pop,
  input  logic         kfetch_valid,
  output logic         kfetch_ready,
  input  logic [7:0]   kfetch_view,
  input  logic         kwr_valid,
  output logic         kwr_ready,
  input  logic [7:0]   kwr_addr,
  input  logic [127:0] kwr_data,
  output logic         blur_idle,
  output logic         blur_view_idle,
  output logic         blur_saturated
);

  // issue register, read, column, window, products, total
  localparam int PipeDepth   = 6;
  localparam int QueueDepth  = PipeDepth + 2;
  localparam int CreditWidth = $clog2(QueueDepth + 1);

  // kernel store
  logic         fetch_take;
  logic         write_take;
  logic         fetch_read;
  logic         fetch_land;
  logic [127:0] kernel_rdata;
  logic [107:0] kernel_read;
  logic [107:0] next_kernel;
  logic         next_valid;
  logic [107:0] current_kernel;
  logic [107:0] flipped_kernel;
  logic         next_clk;
  logic         current_clk;

  // view state
  logic       view_active;
  logic       view_issued;
  logic       view_start;
  logic       view_end;
  logic       view_signed;
  logic [9:0] width;

  // issue state
  logic [9:0] column;
  logic       past_first_row;
  logic       past_second_row;
  logic       role;
  logic       last_seen;
  logic       flush;
  logic       column_first;
  logic       column_end;
  logic       needs_sample;
  logic       makes_output;
  logic       room;
  logic       issue;
  logic       take_sample;
  logic [31:0] step_sample;
  logic [CreditWidth-1:0] issued;
  logic [CreditWidth-1:0] returned;
  logic [CreditWidth-1:0] reserved;

  // input FIFO
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_empty;

  // issue register, drives the row buffers
  logic        access_valid;
  logic [31:0] access_sample;
  logic        access_even;
  logic        access_read;
  logic        access_write;
  logic        access_role;
  logic [7:0]  access_address;
  logic        access_top;
  logic        access_middle;
  logic        access_output;
  logic        access_last;
  logic [31:0] previous_sample;
  logic        access_clk;
  logic        previous_clk;

  // row buffers
  logic [63:0] row0_rdata;
  logic [63:0] row1_rdata;
  logic [63:0] row0_read;
  logic [63:0] row1_read;

  // read stage
  logic        pending_valid;
  logic [31:0] pending_sample;
  logic        pending_even;
  logic        pending_role;
  logic        pending_top;
  logic        pending_middle;
  logic        pending_output;
  logic        pending_last;
  logic        pending_clk;

  // column stage
  logic        column_valid;
  logic [31:0] column_sample;
  logic        column_even;
  logic        column_role;
  logic        column_top;
  logic        column_middle;
  logic        column_output;
  logic        column_last;
  logic        column_clk;
  logic [63:0] older_word;
  logic [63:0] newer_word;
  logic [31:0] top_sample;
  logic [31:0] middle_sample;
  logic [31:0] held_top;
  logic [31:0] held_middle;
  logic        held_clk;

  // blurred output
  logic        sample_valid;
  logic [23:0] sample;
  logic        sample_last;
  logic        sample_saturated;
  logic        queue_pop;
  logic        queue_empty;

  // kernel fetch and write
  assign kfetch_ready = rst_n & ~next_valid & ~fetch_read & ~fetch_land;
  assign fetch_take   = kfetch_valid & kfetch_ready;
  assign kwr_ready    = rst_n & ~fetch_take;
  assign write_take   = kwr_valid & kwr_ready;

  sram_256x128 u_kernel (
    .clk   (clk),
    .ce    (fetch_take | write_take),
    .we    (write_take),
    .addr  (fetch_take ? kfetch_view : kwr_addr),
    .wdata (kwr_data),
    .rdata (kernel_rdata)
  );

  // kernel word, loaded on the edge after a fetch read
  logic kernel_read_clk;

  clock_gate u_kernel_read_gate (
    .clk         (clk),
    .enable      (fetch_read | ~rst_n),
    .test_enable (scan_en),
    .gclk        (kernel_read_clk)
  );

  always_ff @(posedge kernel_read_clk) begin
    kernel_read <= kernel_rdata[107:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      fetch_land <= 1'b0;
    end else begin
      fetch_read <= fetch_take;
      fetch_land <= fetch_read;
    end
  end

  // next kernel
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fetch_land | ~rst_n),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  // Held as its complement, so that it takes the read register's inverted output as it comes
  logic [107:0] next_kernel_n;

  always_ff @(posedge next_clk) begin
    next_kernel_n <= ~kernel_read;
  end

  assign next_kernel = ~next_kernel_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (fetch_land) begin
      next_valid <= 1'b1;
    end else if (view_start) begin
      next_valid <= 1'b0;
    end
  end

  // Local copy of the mode for the kernel flip and the view's sign
  // It trails cfg_mode by one cycle, which no view start can see: the mode changes only while
  // no view is open or fetched, and a view start waits for a kernel fetch of at least two cycles.
  logic view_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_mode <= 1'b0;
    end else begin
      view_mode <= cfg_mode;
    end
  end

  // current kernel, flipped in transpose mode
  for (genvar tap = 0; tap < 9; tap++) begin : g_flip
    assign flipped_kernel[12*tap +: 12] = next_kernel[12*(8 - tap) +: 12];
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (view_start | ~rst_n),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_kernel <= view_mode ? flipped_kernel : next_kernel;
  end

  // view open and close
  assign view_start = ~view_active & next_valid;
  assign view_end   = sample_valid & sample_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_active <= 1'b0;
    end else if (view_start) begin
      view_active <= 1'b1;
    end else if (view_end) begin
      view_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_signed <= 1'b0;
      width       <= 10'd512;
    end else if (view_start) begin
      view_signed <= view_mode;
      width       <= (cfg_det_cols == 10'd0 || cfg_det_cols > 10'd512) ? 10'd512 : cfg_det_cols;
    end
  end

  // step issue
  assign column_first = (column == 10'd0);
  assign column_end   = (column == width);
  assign needs_sample = ~(last_seen | flush | column_end);
  assign makes_output = past_first_row & ~column_first;
  assign room         = (reserved < CreditWidth'(QueueDepth));
  assign issue        = view_active & ~view_issued & (~needs_sample | fifo_valid) & (~makes_output | room);
  assign take_sample  = issue & needs_sample;
  assign step_sample  = needs_sample ? fifo_data : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_issued     <= 1'b0;
      column          <= '0;
      past_first_row  <= 1'b0;
      past_second_row <= 1'b0;
      role            <= 1'b0;
      last_seen       <= 1'b0;
      flush           <= 1'b0;
    end else if (view_start) begin
      view_issued     <= 1'b0;
      column          <= '0;
      past_first_row  <= 1'b0;
      past_second_row <= 1'b0;
      role            <= 1'b0;
      last_seen       <= 1'b0;
      flush           <= 1'b0;
    end else if (issue) begin
      if (column_end) begin
        column          <= '0;
        past_first_row  <= 1'b1;
        past_second_row <= past_first_row;
        role            <= ~role;
        last_seen       <= 1'b0;
        flush           <= flush | last_seen;
        view_issued     <= flush;
      end else begin
        column <= column + 10'd1;
        if (take_sample && fifo_last) begin
          last_seen <= 1'b1;
        end
      end
    end
  end

  // Every output in flight or in the queue holds a credit from its issue to the cycle after
  // its pop, seven cycles at full rate, which the two places beyond the pipeline depth cover.
  // Issued and returned credits are counted apart because the pop comes late from the port
  // and may only step a counter of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (issue && makes_output) begin
      issued <= issued + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else if (queue_pop) begin
      returned <= returned + 1'b1;
    end
  end

  assign reserved = issued - returned;

  blur_input_fifo #(
    .Depth (groundsel_pkg::result_credits(LANES)),
    .Pairs (LANES > 4)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_mode      (cfg_mode),
    .res_push      (res_push),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_last0     (res_last0),
    .res_last1     (res_last1),
    .res_pop       (res_pop),
    .proj_in_valid (proj_in_valid),
    .proj_in_ready (proj_in_ready),
    .proj_in_data  (proj_in_data),
    .pop           (take_sample),
    .head_valid    (fifo_valid),
    .head_data     (fifo_data),
    .head_last     (fifo_last),
    .empty         (fifo_empty)
  );

  // issue register
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_sample  <= step_sample;
    access_even    <= ~column[0];
    access_read    <= ~column[0] & ~column_end & past_first_row;
    access_write   <= column[0] & ~flush;
    access_role    <= role;
    access_address <= column[8:1];
    access_top     <= past_second_row & ~column_end;
    access_middle  <= ~column_end;
    access_output  <= makes_output;
    access_last    <= flush & column_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue;
    end
  end

  // sample of the even column, written with its odd neighbour
  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      ((issue & ~column[0]) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_sample <= step_sample;
  end

  // Row buffers. The buffer selected by the role holds row r-2: an even step reads both, and
  // the odd step after it writes the pair of row r over row r-2.
  sram_256x64 u_row0 (
    .clk   (clk),
    .ce    (access_valid & (access_read | (access_write & ~access_role))),
    .we    (access_valid & access_write & ~access_role),
    .addr  (access_address),
    .wdata ({access_sample, previous_sample}),
    .rdata (row0_rdata)
  );

  sram_256x64 u_row1 (
    .clk   (clk),
    .ce    (access_valid & (access_read | (access_write & access_role))),
    .we    (access_valid & access_write & access_role),
    .addr  (access_address),
    .wdata ({access_sample, previous_sample}),
    .rdata (row1_rdata)
  );

  // Row buffer words load after every even step, which covers every read. The column stage
  // takes them only with column_valid and column_even, the cycle after the load.
  logic row_read_clk;

  clock_gate u_row_read_gate (
    .clk         (clk),
    .enable      ((pending_valid & pending_even) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_read_clk)
  );

  always_ff @(posedge row_read_clk) begin
    row0_read <= row0_rdata;
    row1_read <= row1_rdata;
  end

  // read stage
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (access_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_sample <= access_sample;
    pending_even   <= access_even;
    pending_role   <= access_role;
    pending_top    <= access_top;
    pending_middle <= access_middle;
    pending_output <= access_output;
    pending_last   <= access_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= access_valid;
    end
  end

  // column stage
  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (pending_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sample <= pending_sample;
    column_even   <= pending_even;
    column_role   <= pending_role;
    column_top    <= pending_top;
    column_middle <= pending_middle;
    column_output <= pending_output;
    column_last   <= pending_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= pending_valid;
    end
  end

  assign older_word    = column_role ? row1_read : row0_read;
  assign newer_word    = column_role ? row0_read : row1_read;
  assign top_sample    = column_top ? (column_even ? older_word[31:0] : held_top) : 32'd0;
  assign middle_sample = column_middle ? (column_even ? newer_word[31:0] : held_middle) : 32'd0;

  // odd column of the words just read
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((column_valid & column_even) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_top    <= older_word[63:32];
    held_middle <= newer_word[63:32];
  end

  blur_mac u_mac (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .column_valid     (column_valid),
    .column           ({column_sample, middle_sample, top_sample}),
    .column_output    (column_output),
    .column_last      (column_last),
    .samples_signed   (view_signed),
    .kernel           (current_kernel),
    .sample_valid     (sample_valid),
    .sample           (sample),
    .sample_last      (sample_last),
    .sample_saturated (sample_saturated)
  );

  blur_output_queue #(
    .Depth (QueueDepth)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write           (sample_valid),
    .write_sample    (sample),
    .write_last      (sample_last),
    .route_transpose (view_signed),
    .proj_out_valid  (proj_out_valid),
    .proj_out_ready  (proj_out_ready),
    .proj_out_data   (proj_out_data),
    .tq_valid        (tq_valid),
    .tq_data         (tq_data),
    .tq_last         (tq_last),
    .tq_pop          (tq_pop),
    .pop             (queue_pop),
    .empty           (queue_empty)
  );

  assert property (@(posedge clk) disable iff (!rst_n) view_start |-> (view_mode == cfg_mode));

  // Idle but for samples in the input FIFO. With no view open or fetched, those can only be
  // corrections of a view whose first descriptor has not been dispatched, and an APPLY does not
  // wait for them.
  assign blur_view_idle = queue_empty & ~view_active & ~next_valid & ~fetch_read & ~fetch_land;
  assign blur_idle      = fifo_empty & blur_view_idle;

  // Every output counts, also the blurred padding of a short last row in transpose mode, which
  // the dispatcher drops. The blur cannot tell those apart from the samples that are used.
  assign blur_saturated = sample_valid & sample_saturated;

endmodule
