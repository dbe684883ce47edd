// APB register file on pclk. It holds the configuration and kernel registers, sends commands to the
// core through the command crossing, and keeps the latest core status snapshot. IDLE compares the
// snapshot's command count with the count of commands sent, so that a snapshot taken before the
// core saw the last command never reads as idle.
module apb_regs
  import groundsel_pkg::*;
(
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_in_reset,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic                   cmd_rst_n,
  input  logic                   cmd_acked,
  output logic [CmdWidth-1:0]    cmd_data,
  input  logic                   st_valid,
  output logic                   st_ready,
  input  logic [StatusWidth-1:0] st_data
);

  localparam logic [31:0] BlockId = 32'h4753_0003;

  // Register offsets, word index
  localparam logic [9:0] RegId        = 10'h00;
  localparam logic [9:0] RegCtrl      = 10'h01;
  localparam logic [9:0] RegDetCols   = 10'h02;
  localparam logic [9:0] RegWeight01  = 10'h03;
  localparam logic [9:0] RegWeight23  = 10'h04;
  localparam logic [9:0] RegKaddr     = 10'h05;
  localparam logic [9:0] RegKdata0    = 10'h06;
  localparam logic [9:0] RegKdata1    = 10'h07;
  localparam logic [9:0] RegKdata2    = 10'h08;
  localparam logic [9:0] RegKdata3    = 10'h09;
  localparam logic [9:0] RegCmd       = 10'h0A;
  localparam logic [9:0] RegStatus    = 10'h0B;
  localparam logic [9:0] RegSteps     = 10'h0C;
  localparam logic [9:0] RegConflicts = 10'h0D;

  logic [9:0] index;
  logic       setup;
  logic       access;
  logic       waiting;
  logic       write;

  // pready is low while the APB domain is in reset, so an access phase that meets the reset waits
  // for its end. Every register is held in reset until then, so no write lands early.
  assign index   = apb_paddr[11:2];
  assign setup   = apb_psel & ~apb_penable;
  assign access  = apb_psel & apb_penable;
  assign waiting = access & ~rst_n;
  assign write   = access & apb_pwrite;

  // Core reset for the command state
  // core_in_reset asserts between pclk edges, so it is registered once here, and every flop that
  // decides a command's fate, the crossing's request included, takes the core reset from this
  // flop. They then see it at the same edge, and a command met by it is either sent or dropped.
  logic core_reset_seen;

  always_ff @(posedge pclk) begin
    core_reset_seen <= core_in_reset;
  end

  assign cmd_rst_n = rst_n & ~core_reset_seen;

  // Command state
  logic       cmd_pending;
  logic       cmd_crossing;
  logic [2:0] cmd_code;
  logic       busy;
  logic       dropped;
  logic       cmd_write;
  logic       write_refused;
  logic       cmd_accept;
  logic       cmd_sent;

  assign busy        = cmd_pending | cmd_crossing;
  assign cmd_write   = write & (index == RegCmd);
  assign cmd_accept  = cmd_write & ~write_refused & (apb_pwdata[2:0] >= 3'(CmdApply)) & (apb_pwdata[2:0] <= 3'(CmdDrain));
  assign cmd_valid   = cmd_pending;
  assign cmd_sent    = cmd_valid & cmd_ready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cmd_pending  <= 1'b0;
      cmd_crossing <= 1'b0;
      cmd_code     <= 3'd0;
    end else if (core_reset_seen) begin
      cmd_pending  <= 1'b0;
      cmd_crossing <= 1'b0;
    end else begin
      if (cmd_accept) begin
        cmd_pending <= 1'b1;
        cmd_code    <= apb_pwdata[2:0];
      end else if (cmd_sent) begin
        cmd_pending <= 1'b0;
      end

      // The crossing is ready again only after the core's ack has gone
      if (cmd_sent) begin
        cmd_crossing <= 1'b1;
      end else if (cmd_ready) begin
        cmd_crossing <= 1'b0;
      end
    end
  end

  // Command acknowledged by the core
  // Once the crossing has seen the core's acknowledge, the command has taken effect, and a core reset
  // in the rest of the handshake drops nothing. The core reset asserts at once and clears the
  // acknowledge's synchronizer at the next edge, so the flag takes over from the synchronizer and holds
  // until the crossing is idle.
  logic cmd_taken;

  always_ff @(posedge pclk) begin
    if (!rst_n || core_reset_seen) begin
      cmd_taken <= 1'b0;
    end else if (cmd_crossing && cmd_acked) begin
      cmd_taken <= 1'b1;
    end else if (!cmd_crossing) begin
      cmd_taken <= 1'b0;
    end
  end

  // DROPPED, write 1 to clear
  // A CMD write that completes at the edge where the core reset is first seen is dropped as well.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (core_reset_seen && (cmd_accept || cmd_pending || (cmd_crossing && !cmd_taken && !cmd_acked))) begin
      dropped <= 1'b1;
    end else if (write && (index == RegStatus) && apb_pwdata[2]) begin
      dropped <= 1'b0;
    end
  end

  // Configuration and kernel registers
  logic [1:0]   ctrl;
  logic [9:0]   det_cols;
  logic [23:0]  weight01;
  logic [23:0]  weight23;
  logic [7:0]   kaddr;
  logic [127:0] kdata;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl <= 2'd0;
    end else if (write && (index == RegCtrl)) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  logic gclk_det_cols;
  logic gclk_weight01;
  logic gclk_weight23;
  logic gclk_kaddr;

  clock_gate u_cg_det_cols (
    .clk         (pclk),
    .enable      ((write & (index == RegDetCols)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_det_cols)
  );

  clock_gate u_cg_weight01 (
    .clk         (pclk),
    .enable      ((write & (index == RegWeight01)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_weight01)
  );

  clock_gate u_cg_weight23 (
    .clk         (pclk),
    .enable      ((write & (index == RegWeight23)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_weight23)
  );

  clock_gate u_cg_kaddr (
    .clk         (pclk),
    .enable      ((write & (index == RegKaddr)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk_kaddr)
  );

  always_ff @(posedge gclk_det_cols) begin
    if (!rst_n) begin
      det_cols <= 10'd512;
    end else begin
      det_cols <= apb_pwdata[9:0];
    end
  end

  always_ff @(posedge gclk_weight01) begin
    if (!rst_n) begin
      weight01 <= {12'd1024, 12'd1024};
    end else begin
      weight01 <= {apb_pwdata[27:16], apb_pwdata[11:0]};
    end
  end

  always_ff @(posedge gclk_weight23) begin
    if (!rst_n) begin
      weight23 <= {12'd1024, 12'd1024};
    end else begin
      weight23 <= {apb_pwdata[27:16], apb_pwdata[11:0]};
    end
  end

  always_ff @(posedge gclk_kaddr) begin
    if (!rst_n) begin
      kaddr <= 8'd0;
    end else begin
      kaddr <= apb_pwdata[7:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_kdata
    logic gclk_kdata;

    clock_gate u_cg_kdata (
      .clk         (pclk),
      .enable      ((write & (index == RegKdata0 + 10'(word))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk_kdata)
    );

    logic [31:0] value;

    always_ff @(posedge gclk_kdata) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= apb_pwdata;
      end
    end

    assign kdata[32*word +: 32] = value;
  end

  // Command word: code, mode, zbase, DET_COLS, W0 to W3, kernel address and word
  assign cmd_data = {kdata, kaddr, weight23[23:12], weight23[11:0], weight01[23:12], weight01[11:0],
                     det_cols, ctrl[1], ctrl[0], cmd_code};

  // Status snapshot
  logic        snap_take;
  logic        snap_idle;
  logic        snap_mode;
  logic        snap_op;
  logic [3:0]  snap_count;
  logic [31:0] snap_steps;
  logic [31:0] snap_conflicts;
  logic        snap_clear;

  assign st_ready   = rst_n & ~core_in_reset;
  assign snap_take  = st_valid & st_ready;
  assign snap_clear = ~rst_n | core_in_reset;

  logic gclk_snap;

  clock_gate u_cg_snap (
    .clk         (pclk),
    .enable      (snap_take | snap_clear),
    .test_enable (scan_en),
    .gclk        (gclk_snap)
  );

  always_ff @(posedge gclk_snap) begin
    if (snap_clear) begin
      snap_idle      <= 1'b0;
      snap_mode      <= 1'b0;
      snap_op        <= 1'b0;
      snap_count     <= 4'd0;
      snap_steps     <= 32'd0;
      snap_conflicts <= 32'd0;
    end else begin
      snap_idle      <= st_data[0];
      snap_mode      <= st_data[1];
      snap_op        <= st_data[2];
      snap_count     <= st_data[6:3];
      snap_steps     <= st_data[38:7];
      snap_conflicts <= st_data[70:39];
    end
  end

  // SATURATED, write 1 to clear
  // A snapshot that reports a saturation wins over a clear in the same cycle, so no event is lost.
  // The core reset leaves the bit alone.
  logic saturated;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (snap_take && st_data[71]) begin
      saturated <= 1'b1;
    end else if (write && (index == RegStatus) && apb_pwdata[6]) begin
      saturated <= 1'b0;
    end
  end

  // Commands sent since the core's reset
  // After an APB reset the first snapshot gives the core's count; it was taken before any command
  // sent since, because the core end of the status crossing leaves reset within two core cycles.
  logic [3:0] sent_count;
  logic       count_known;
  logic       core_idle;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sent_count  <= 4'd0;
      count_known <= 1'b0;
    end else if (core_reset_seen) begin
      sent_count  <= 4'd0;
      count_known <= 1'b1;
    end else if (snap_take && !count_known) begin
      sent_count  <= sent_count + st_data[6:3] + 4'(cmd_sent);
      count_known <= 1'b1;
    end else if (cmd_sent) begin
      sent_count <= sent_count + 4'd1;
    end
  end

  assign core_idle = snap_idle & count_known & (snap_count == sent_count);

  // Read data and responses
  logic [31:0] read_value;
  logic        core_register;

  assign core_register = (index == RegSteps) | (index == RegConflicts);

  always_comb begin
    case (index)
      RegId:        read_value = BlockId;
      RegCtrl:      read_value = {30'd0, ctrl};
      RegDetCols:   read_value = {22'd0, det_cols};
      RegWeight01:  read_value = {4'd0, weight01[23:12], 4'd0, weight01[11:0]};
      RegWeight23:  read_value = {4'd0, weight23[23:12], 4'd0, weight23[11:0]};
      RegKaddr:     read_value = {24'd0, kaddr};
      RegKdata0:    read_value = kdata[31:0];
      RegKdata1:    read_value = kdata[63:32];
      RegKdata2:    read_value = kdata[95:64];
      RegKdata3:    read_value = kdata[127:96];
      RegStatus:    read_value = {25'd0, saturated, snap_op, snap_mode, core_idle, dropped, busy, core_in_reset};
      RegSteps:     read_value = snap_steps;
      RegConflicts: read_value = snap_conflicts;
      default:      read_value = 32'd0;
    endcase
  end

  // Responses are registered in the setup phase, so that no port reaches another through logic
  // alone (both sides of the bus have half the period), and again in every cycle of an access that
  // waits for the end of the APB reset. A CMD write is refused or taken by the one flop that also
  // gives its pslverr, and a STEPS or CONFLICTS read is zeroed by the flop of its pslverr, so the
  // response and the action cannot part when rst_n asserts at that edge. The response registers have
  // no reset, so an access in the first cycle after presetn rises reads as before.
  logic [31:0] read_data;
  logic        read_error;
  logic        respond;

  assign respond = setup | waiting;

  always_ff @(posedge pclk) begin
    read_error    <= respond & ~apb_pwrite & core_register & core_in_reset;
    read_data     <= (respond && !apb_pwrite) ? read_value : 32'd0;
    write_refused <= respond & apb_pwrite & (index == RegCmd) & (busy | core_in_reset);
  end

  assign apb_prdata  = read_data & {32{~read_error}};
  assign apb_pready  = rst_n;
  // The response registers have no reset, so the error is held low while the APB domain is in reset
  assign apb_pslverr = (read_error | write_refused) & rst_n;

endmodule
