// Brick fill, clear and drain through the banks' io port.
// A fill beat is permuted into bank order as it is taken and written in the next cycle, four banks
// of one bank group at one address. A clear writes zero to all sixteen banks, one address a cycle.
// A drain reads four banks a beat and returns the words three cycles later into a four-beat output
// buffer; a beat's reads issue only while the buffer has room for every beat already read.
module brick_io
  import groundsel_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            brick_in_valid,
  output logic            brick_in_ready,
  input  logic [255:0]    brick_in_data,
  output logic            brick_out_valid,
  input  logic            brick_out_ready,
  output logic [255:0]    brick_out_data,
  input  logic            fill_allow,
  output logic            fill_active,
  input  logic            clear_start,
  input  logic            drain_start,
  output logic            op_busy,
  output logic            io_sel,
  output logic [15:0]     io_ce,
  output logic [15:0]     io_we,
  output logic [16*8-1:0] io_addr,
  output logic [16*64-1:0] io_wdata,
  input  logic [16*64-1:0] bank_rdata
);

  // Beat b sits at x = b[4:0], y = b[9:5]. Its four words go to the bank group
  // {x2^y0^y1, x0^x2^y0}, and word w to the bank {group, y1^w0, x1^y2^w1} at {x[4:1], y[4:1]}.
  function automatic logic [1:0] group_of(input logic [9:0] beat);
    logic [3:0] bank;
    bank     = bank_of(beat[4:0], beat[9:5], 2'd0);
    group_of = bank[3:2];
  endfunction

  function automatic logic [1:0] flip_of(input logic [9:0] beat);
    flip_of = {beat[1] ^ beat[7], beat[6]};
  endfunction

  // Fill counting
  logic [9:0]  fill_count;
  logic        fill_open;
  logic        fill_take;
  logic        fill_last;

  assign brick_in_ready = rst_n & (fill_open | fill_allow);
  assign fill_take      = brick_in_valid & brick_in_ready;
  assign fill_last      = (fill_count == 10'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 10'd0;
      fill_open  <= 1'b0;
    end else if (fill_take) begin
      fill_count <= fill_count + 10'd1;
      fill_open  <= ~fill_last;
    end
  end

  // Fill and clear requests
  logic        fill_request;
  logic        fill_tail;
  logic [1:0]  fill_group;
  logic [7:0]  fill_addr;
  logic [1:0]  fill_flip;
  logic [255:0] bank_words;
  logic [255:0] bank_words_next;

  assign fill_flip = flip_of(fill_count);

  // Bank low bits l take beat word {l0 ^ flip1, l1 ^ flip0}
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] low;
      logic [1:0] word;
      low  = 2'(l);
      word = {low[0] ^ fill_flip[1], low[1] ^ fill_flip[0]};
      bank_words_next[64*l +: 64] = clear_start ? 64'd0 : brick_in_data[64*word +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_request <= 1'b0;
      fill_tail    <= 1'b0;
    end else begin
      fill_request <= fill_take;
      fill_tail    <= fill_request;
    end
  end

  logic gclk_words;

  clock_gate u_cg_words (
    .clk         (clk),
    .enable      (fill_take | clear_start | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_words)
  );

  // A clear loads zeros here once and the fill port is shut until it ends
  always_ff @(posedge gclk_words) begin
    bank_words <= bank_words_next;
    fill_group <= group_of(fill_count);
    fill_addr  <= addr_of(fill_count[4:0], fill_count[9:5]);
  end

  assign fill_active = fill_open | fill_request | fill_tail;

  // Clear and drain sequencing
  logic [9:0]  op_count;
  logic        clear_run;
  logic        clear_tail;
  logic        drain_run;
  logic        drain_issuing;
  logic        drain_issue;
  logic [2:0]  drain_outstanding;
  logic        drain_leave;

  assign drain_issue = drain_issuing & (drain_outstanding != 3'd4);
  assign drain_leave = brick_out_valid & brick_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_count          <= 10'd0;
      clear_run         <= 1'b0;
      clear_tail        <= 1'b0;
      drain_run         <= 1'b0;
      drain_issuing     <= 1'b0;
      drain_outstanding <= 3'd0;
    end else begin
      clear_tail <= clear_run & (op_count[7:0] == 8'd255);

      if (clear_start) begin
        clear_run <= 1'b1;
        op_count  <= 10'd0;
      end else if (drain_start) begin
        drain_run     <= 1'b1;
        drain_issuing <= 1'b1;
        op_count      <= 10'd0;
      end else if (clear_run) begin
        op_count <= op_count + 10'd1;
        if (op_count[7:0] == 8'd255) begin
          clear_run <= 1'b0;
          op_count  <= 10'd0;
        end
      end else if (drain_issue) begin
        op_count <= op_count + 10'd1;
        if (op_count == 10'd1023) begin
          drain_issuing <= 1'b0;
        end
      end

      if (drain_issue && !drain_leave) begin
        drain_outstanding <= drain_outstanding + 3'd1;
      end else if (!drain_issue && drain_leave) begin
        drain_outstanding <= drain_outstanding - 3'd1;
      end

      if (drain_run && !drain_issuing && !drain_start && (drain_outstanding == 3'd0)) begin
        drain_run <= 1'b0;
      end
    end
  end

  assign op_busy = clear_run | clear_tail | drain_run;
  assign io_sel  = fill_active | op_busy;

  // Bank requests
  logic [1:0] drain_group;
  logic [7:0] drain_addr;

  assign drain_group = group_of(op_count);
  assign drain_addr  = addr_of(op_count[4:0], op_count[9:5]);

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      io_ce[bank] = (fill_request & (fill_group == 2'(bank >> 2)))
                  | clear_run
                  | (drain_issue & (drain_group == 2'(bank >> 2)));
      io_we[bank] = fill_request | clear_run;
      io_addr[8*bank +: 8]    = (fill_request | clear_run) ? (clear_run ? op_count[7:0] : fill_addr) : drain_addr;
      io_wdata[64*bank +: 64] = bank_words[64*(bank & 3) +: 64];
    end
  end

  // Drain read tracking: bank_rdata holds a read three cycles after its request
  logic [2:0]  read_valid;
  logic [1:0]  read_group [2];
  logic [1:0]  read_flip [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], drain_issue};
    end
  end

  // Word w of the beat comes from bank {group, w0 ^ flip0, w1 ^ flip1}. Both choices are decoded a
  // cycle ahead into one-hot selects so that the 256-bit selects see only their AND-OR trees.
  logic [3:0] group_select;
  logic [3:0] low_select [4];

  always_ff @(posedge clk) begin
    read_group[0] <= drain_group;
    read_flip[0]  <= flip_of(op_count);
    read_group[1] <= read_group[0];
    read_flip[1]  <= read_flip[0];
    group_select  <= 4'd1 << read_group[1];
    for (int w = 0; w < 4; w++) begin
      logic [1:0] word;
      logic [1:0] low;
      word = 2'(w);
      low  = {word[0] ^ read_flip[1][0], word[1] ^ read_flip[1][1]};
      low_select[w] <= 4'd1 << low;
    end
  end

  logic [255:0] group_words;
  logic [255:0] beat_words;

  always_comb begin
    group_words = '0;
    for (int l = 0; l < 4; l++) begin
      for (int group = 0; group < 4; group++) begin
        group_words[64*l +: 64] = group_words[64*l +: 64]
                                | ({64{group_select[group]}} & bank_rdata[64*(4*group + l) +: 64]);
      end
    end
    beat_words = '0;
    for (int w = 0; w < 4; w++) begin
      for (int l = 0; l < 4; l++) begin
        beat_words[64*w +: 64] = beat_words[64*w +: 64] | ({64{low_select[w][l]}} & group_words[64*l +: 64]);
      end
    end
  end

  // Output buffer
  logic [255:0] out_entry [4];
  logic [1:0]   out_write;
  logic [3:0]   out_read;
  logic [2:0]   out_fill;
  logic         out_push;

  assign out_push = read_valid[2];

  for (genvar entry = 0; entry < 4; entry++) begin : g_out
    logic gclk_entry;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((out_push & (out_write == 2'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk_entry)
    );

    logic [255:0] value;

    always_ff @(posedge gclk_entry) begin
      value <= beat_words;
    end

    assign out_entry[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 2'd0;
      out_read  <= 4'd1;
      out_fill  <= 3'd0;
    end else begin
      if (out_push) begin
        out_write <= out_write + 2'd1;
      end
      if (drain_leave) begin
        out_read <= {out_read[2:0], out_read[3]};
      end
      if (out_push && !drain_leave) begin
        out_fill <= out_fill + 3'd1;
      end else if (!out_push && drain_leave) begin
        out_fill <= out_fill - 3'd1;
      end
    end
  end

  assign brick_out_valid = rst_n & (out_fill != 3'd0);
  // One-hot read pointer, so the port sees a two-level AND-OR
  always_comb begin
    brick_out_data = '0;
    for (int entry = 0; entry < 4; entry++) begin
      brick_out_data = brick_out_data | ({256{out_read[entry]}} & out_entry[entry]);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(out_push && (out_fill == 3'd4) && !drain_leave));
      assert (!(fill_take && (clear_run || drain_run)));
      assert (!(clear_start && drain_start));
    end
  end

endmodule
