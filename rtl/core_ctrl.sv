// Core-side command control: takes APB commands from the crossing and orders them against traffic.
// APPLY, CLEAR and DRAIN share one pending slot and KERNEL has its own. While a command is pending,
// the descriptor queue closes its input at the next view boundary, so the views already begun are
// taken in full. The command waits for that boundary, an empty queue and no step in flight, and an
// APPLY also for the blur to finish its views, then APPLY loads the active configuration and CLEAR
// or DRAIN starts brick_io and waits for it. The counters and a status snapshot for the APB side
// are kept here as well.
module core_ctrl
  import groundsel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [CmdWidth-1:0]    cmd_data,
  output logic                   st_valid,
  input  logic                   st_ready,
  output logic [StatusWidth-1:0] st_data,
  output logic                   cfg_mode,
  output logic                   cfg_zbase,
  output logic [9:0]             cfg_det_cols,
  output logic [47:0]            cfg_weights,
  input  logic                   queue_empty,
  input  logic                   steps_in_flight,
  input  logic                   blur_idle,
  input  logic                   blur_view_idle,
  input  logic                   view_open,
  output logic                   accept_hold,
  output logic                   dispatch_hold,
  output logic                   fill_allow,
  input  logic                   fill_active,
  output logic                   clear_start,
  output logic                   drain_start,
  input  logic                   op_busy,
  output logic                   kwr_valid,
  input  logic                   kwr_ready,
  output logic [7:0]             kwr_addr,
  output logic [127:0]           kwr_data,
  input  logic                   step_pulse,
  input  logic                   extra_slot,
  input  logic                   blur_saturated
);

  typedef enum logic [1:0] {
    OpIdle,
    OpWait,
    OpRun
  } op_state_t;

  op_state_t   op_state;
  logic [2:0]  op_code;
  logic        cmd_is_kernel;
  logic        take;
  logic        take_op;
  logic        take_kernel;
  logic        quiet;
  logic        op_fire;
  logic        apply_fire;
  logic        start_pending;
  logic        command_pending;

  // Staged configuration
  logic        staged_mode;
  logic        staged_zbase;
  logic [9:0]  staged_det_cols;
  logic [47:0] staged_weights;
  logic [9:0]  cmd_det_cols;
  logic        det_cols_default;

  logic [3:0]  cmd_count;
  logic [31:0] step_count;
  logic [31:0] conflict_count;
  logic        core_idle;
  logic        core_op;

  // Command take
  assign cmd_is_kernel = (cmd_data[2:0] == 3'(CmdKernel));
  assign cmd_ready     = rst_n & (cmd_is_kernel ? ~kwr_valid : (op_state == OpIdle));
  assign take          = cmd_valid & cmd_ready;
  assign take_kernel   = take & cmd_is_kernel;
  assign take_op       = take & ~cmd_is_kernel;

  // DET_COLS of 0 or above 512 acts as 512
  assign det_cols_default = (cmd_data[14:5] == 10'd0) | (cmd_data[14] & (|cmd_data[13:5]));
  assign cmd_det_cols     = det_cols_default ? 10'd512 : cmd_data[14:5];

  logic gclk_staged;

  clock_gate u_cg_staged (
    .clk         (clk),
    .enable      (take_op | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_staged)
  );

  always_ff @(posedge gclk_staged) begin
    staged_mode     <= cmd_data[3];
    staged_zbase    <= cmd_data[4];
    staged_det_cols <= cmd_det_cols;
    staged_weights  <= cmd_data[62:15];
  end

  // Operation slot
  assign quiet   = queue_empty & ~steps_in_flight & ~fill_active;
  assign op_fire = (op_state == OpWait) & quiet & ~view_open & ((op_code != 3'(CmdApply)) | blur_view_idle);

  assign apply_fire    = op_fire & (op_code == 3'(CmdApply));
  assign start_pending = clear_start | drain_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state    <= OpIdle;
      op_code     <= 3'd0;
      clear_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      drain_start <= 1'b0;
      case (op_state)
        OpIdle: begin
          if (take_op) begin
            op_state <= OpWait;
            op_code  <= cmd_data[2:0];
          end
        end
        OpWait: begin
          if (op_fire) begin
            if (op_code == 3'(CmdClear)) begin
              clear_start <= 1'b1;
              op_state    <= OpRun;
            end else if (op_code == 3'(CmdDrain)) begin
              drain_start <= 1'b1;
              op_state    <= OpRun;
            end else begin
              op_state <= OpIdle;
            end
          end
        end
        OpRun: begin
          // op_busy rises in the cycle after the start pulse
          if (!op_busy && !start_pending) begin
            op_state <= OpIdle;
          end
        end
        default: begin
          op_state <= OpIdle;
        end
      endcase
    end
  end

  // Active configuration
  logic gclk_active;

  clock_gate u_cg_active (
    .clk         (clk),
    .enable      (apply_fire | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_active)
  );

  always_ff @(posedge gclk_active) begin
    if (!rst_n) begin
      cfg_mode     <= 1'b0;
      cfg_zbase    <= 1'b0;
      cfg_det_cols <= 10'd512;
      cfg_weights  <= {4{12'd1024}};
    end else begin
      cfg_mode     <= staged_mode;
      cfg_zbase    <= staged_zbase;
      cfg_det_cols <= staged_det_cols;
      cfg_weights  <= staged_weights;
    end
  end

  // Kernel slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kwr_valid <= 1'b0;
    end else if (take_kernel) begin
      kwr_valid <= 1'b1;
    end else if (kwr_ready) begin
      kwr_valid <= 1'b0;
    end
  end

  logic gclk_kernel;

  clock_gate u_cg_kernel (
    .clk         (clk),
    .enable      (take_kernel | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_kernel)
  );

  // The kernel word is held as its complement, which the flops' inverted output turns back
  // into the store's write data without an inverter on either side.
  logic [127:0] kwr_data_n;

  always_ff @(posedge gclk_kernel) begin
    kwr_addr <= cmd_data[70:63];
    kwr_data_n <= ~cmd_data[198:71];
  end

  assign kwr_data = ~kwr_data_n;

  // Holds toward the projector and brick_io
  // The take is part of the hold so that the queue, which registers it, closes in the cycle after
  // the take. A pending kernel write holds descriptors too, so that a view's first descriptor
  // accepted after the take is fetched with the new word.
  assign command_pending = (op_state != OpIdle) | kwr_valid;
  assign accept_hold     = command_pending | take;
  assign dispatch_hold   = fill_active | (op_state == OpRun) | op_busy;
  assign fill_allow      = queue_empty & ~steps_in_flight & ~command_pending & ~op_busy;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_count <= 4'd0;
    end else if (take) begin
      cmd_count <= cmd_count + 4'd1;
    end
  end

  logic gclk_steps;

  clock_gate u_cg_steps (
    .clk         (clk),
    .enable      (step_pulse | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_steps)
  );

  always_ff @(posedge gclk_steps) begin
    if (!rst_n) begin
      step_count <= 32'd0;
    end else begin
      step_count <= step_count + 32'd1;
    end
  end

  logic gclk_conflicts;

  clock_gate u_cg_conflicts (
    .clk         (clk),
    .enable      (extra_slot | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_conflicts)
  );

  always_ff @(posedge gclk_conflicts) begin
    if (!rst_n) begin
      conflict_count <= 32'd0;
    end else begin
      conflict_count <= conflict_count + 32'd1;
    end
  end

  // Saturation event
  // st_ready is high exactly in the cycles in which the crossing loads its held word. An event in
  // such a cycle goes into the word at once, and any other waits here for the next load.
  logic saturation_pending;
  logic saturation_event;

  assign saturation_event = saturation_pending | blur_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation_pending <= 1'b0;
    end else begin
      saturation_pending <= ~st_ready & saturation_event;
    end
  end

  // Status snapshot
  assign core_idle = queue_empty & ~steps_in_flight & blur_idle & ~fill_active & ~op_busy & ~command_pending;
  assign core_op   = fill_active | op_busy | command_pending;

  assign st_valid = rst_n;
  assign st_data  = {saturation_event, conflict_count, step_count, cmd_count, core_op, cfg_mode, core_idle};

endmodule
