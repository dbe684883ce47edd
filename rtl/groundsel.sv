// Groundsel projector slice, top level.
module groundsel
  import groundsel_pkg::*;
#(
  parameter int LANES = Lanes
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         brick_in_valid,
  output logic         brick_in_ready,
  input  logic [255:0] brick_in_data,
  output logic         brick_out_valid,
  input  logic         brick_out_ready,
  output logic [255:0] brick_out_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         proj_out_valid,
  input  logic         proj_out_ready,
  output logic [63:0]  proj_out_data,
  input  logic         proj_in_valid,
  output logic         proj_in_ready,
  input  logic [63:0]  proj_in_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = LANES / 4;

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  reset_sync u_rst_core (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  reset_sync u_rst_apb (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_rst_n)
  );

  reset_sync u_rst_core_p (
    .clk    (pclk),
    .arst_n (rst_n),
    .rst_n  (core_rst_apb_n)
  );

  reset_sync u_rst_apb_c (
    .clk    (clk),
    .arst_n (presetn),
    .rst_n  (apb_rst_core_n)
  );

  // A copy for the port handshakes, so that ready and valid fall as soon as rst_n asserts
  // without loading the core's reset tree onto the port paths
  logic port_rst_n;

  reset_sync u_rst_port (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (port_rst_n)
  );

  // Port handshakes, held low while the core is in reset
  logic unit_brick_in_ready;
  logic unit_brick_out_valid;
  logic unit_desc_ready;
  logic unit_proj_in_ready;
  logic unit_proj_out_valid;

  assign brick_in_ready  = unit_brick_in_ready & port_rst_n;
  assign brick_out_valid = unit_brick_out_valid & port_rst_n;
  assign desc_ready      = unit_desc_ready & port_rst_n;
  assign proj_in_ready   = unit_proj_in_ready & port_rst_n;
  assign proj_out_valid  = unit_proj_out_valid & port_rst_n;

  // The units' side of each handshake gets the same mask. The units run on the core's copy of the
  // reset, which may leave reset one edge before or after this one, so a unit takes exactly the
  // transfers seen at the pins. proj_out_ready gains this one gate on its way to the output stage.
  logic unit_brick_in_valid;
  logic unit_brick_out_ready;
  logic unit_desc_valid;
  logic unit_proj_in_valid;
  logic unit_proj_out_ready;

  assign unit_brick_in_valid  = brick_in_valid & port_rst_n;
  assign unit_brick_out_ready = brick_out_ready & port_rst_n;
  assign unit_desc_valid      = desc_valid & port_rst_n;
  assign unit_proj_in_valid   = proj_in_valid & port_rst_n;
  assign unit_proj_out_ready  = proj_out_ready & port_rst_n;

  // Crossing ends see both resets
  logic pclk_end_rst_n;
  logic clk_end_rst_n;

  assign pclk_end_rst_n = apb_rst_n & core_rst_apb_n;
  assign clk_end_rst_n  = core_rst_n & apb_rst_core_n;

  // APB registers and crossings
  logic                   apb_cmd_valid;
  logic                   apb_cmd_ready;
  logic                   apb_cmd_rst_n;
  logic                   apb_cmd_acked;
  logic [CmdWidth-1:0]    apb_cmd_data;
  logic                   apb_st_valid;
  logic                   apb_st_ready;
  logic [StatusWidth-1:0] apb_st_data;
  logic                   core_cmd_valid;
  logic                   core_cmd_ready;
  logic [CmdWidth-1:0]    core_cmd_data;
  logic                   core_st_valid;
  logic                   core_st_ready;
  logic [StatusWidth-1:0] core_st_data;

  apb_regs u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .core_in_reset (~core_rst_apb_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cmd_valid     (apb_cmd_valid),
    .cmd_ready     (apb_cmd_ready),
    .cmd_rst_n     (apb_cmd_rst_n),
    .cmd_acked     (apb_cmd_acked),
    .cmd_data      (apb_cmd_data),
    .st_valid      (apb_st_valid),
    .st_ready      (apb_st_ready),
    .st_data       (apb_st_data)
  );

  cdc_handshake #(
    .WIDTH (CmdWidth)
  ) u_cmd_cdc (
    .scan_en         (scan_en),
    .src_clk         (pclk),
    .src_rst_n       (pclk_end_rst_n),
    .src_state_rst_n (apb_cmd_rst_n),
    .src_valid       (apb_cmd_valid),
    .src_ready       (apb_cmd_ready),
    .src_acked       (apb_cmd_acked),
    .src_data        (apb_cmd_data),
    .dst_clk         (clk),
    .dst_rst_n       (clk_end_rst_n),
    .dst_valid       (core_cmd_valid),
    .dst_ready       (core_cmd_ready),
    .dst_data        (core_cmd_data)
  );

  cdc_handshake #(
    .WIDTH (StatusWidth)
  ) u_status_cdc (
    .scan_en         (scan_en),
    .src_clk         (clk),
    .src_rst_n       (clk_end_rst_n),
    .src_state_rst_n (clk_end_rst_n),
    .src_valid       (core_st_valid),
    .src_ready       (core_st_ready),
    .src_acked       (),
    .src_data        (core_st_data),
    .dst_clk         (pclk),
    .dst_rst_n       (pclk_end_rst_n),
    .dst_valid       (apb_st_valid),
    .dst_ready       (apb_st_ready),
    .dst_data        (apb_st_data)
  );

  // Core control
  logic        cfg_mode;
  logic        cfg_zbase;
  logic [9:0]  cfg_det_cols;
  logic [47:0] cfg_weights;
  logic        queue_empty;
  logic        steps_in_flight;
  logic        blur_idle;
  logic        blur_view_idle;
  logic        view_open;
  logic        accept_hold;
  logic        dispatch_hold;
  logic        fill_allow;
  logic        fill_active;
  logic        clear_start;
  logic        drain_start;
  logic        op_busy;
  logic        kwr_valid;
  logic        kwr_ready;
  logic [7:0]  kwr_addr;
  logic [127:0] kwr_data;
  logic        step_pulse;
  logic        extra_slot;
  logic        blur_saturated;

  core_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (core_cmd_valid),
    .cmd_ready       (core_cmd_ready),
    .cmd_data        (core_cmd_data),
    .st_valid        (core_st_valid),
    .st_ready        (core_st_ready),
    .st_data         (core_st_data),
    .cfg_mode        (cfg_mode),
    .cfg_zbase       (cfg_zbase),
    .cfg_det_cols    (cfg_det_cols),
    .cfg_weights     (cfg_weights),
    .queue_empty     (queue_empty),
    .steps_in_flight (steps_in_flight),
    .blur_idle       (blur_idle),
    .blur_view_idle  (blur_view_idle),
    .view_open       (view_open),
    .accept_hold     (accept_hold),
    .dispatch_hold   (dispatch_hold),
    .fill_allow      (fill_allow),
    .fill_active     (fill_active),
    .clear_start     (clear_start),
    .drain_start     (drain_start),
    .op_busy         (op_busy),
    .kwr_valid       (kwr_valid),
    .kwr_ready       (kwr_ready),
    .kwr_addr        (kwr_addr),
    .kwr_data        (kwr_data),
    .step_pulse      (step_pulse),
    .extra_slot      (extra_slot),
    .blur_saturated  (blur_saturated)
  );

  // Brick fill and drain
  logic             io_sel;
  logic [15:0]      io_ce;
  logic [15:0]      io_we;
  logic [16*8-1:0]  io_addr;
  logic [16*64-1:0] io_wdata;
  logic [16*64-1:0] bank_rdata;

  brick_io u_io (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .brick_in_valid  (unit_brick_in_valid),
    .brick_in_ready  (unit_brick_in_ready),
    .brick_in_data   (brick_in_data),
    .brick_out_valid (unit_brick_out_valid),
    .brick_out_ready (unit_brick_out_ready),
    .brick_out_data  (brick_out_data),
    .fill_allow      (fill_allow),
    .fill_active     (fill_active),
    .clear_start     (clear_start),
    .drain_start     (drain_start),
    .op_busy         (op_busy),
    .io_sel          (io_sel),
    .io_ce           (io_ce),
    .io_we           (io_we),
    .io_addr         (io_addr),
    .io_wdata        (io_wdata),
    .bank_rdata      (bank_rdata)
  );

  // Projector
  logic                    kfetch_valid;
  logic                    kfetch_ready;
  logic [7:0]              kfetch_view;
  logic [1:0]              res_push;
  logic [31:0]             res_data0;
  logic [31:0]             res_data1;
  logic                    res_last0;
  logic                    res_last1;
  logic                    res_pop;
  logic                    tq_valid;
  logic [23:0]             tq_data;
  logic                    tq_last;
  logic                    tq_pop;
  logic                    s1_valid;
  logic [GROUPS-1:0]       s1_active;
  logic [GROUPS*2-1:0]     s1_axis;
  logic [GROUPS*7-1:0]     s1_slice;
  logic [GROUPS*8-1:0]     s1_pa;
  logic [GROUPS*8-1:0]     s1_qa;
  logic [LANES-1:0]        s1_ou;
  logic [LANES-1:0]        s1_ov;
  logic                    s1_pair_last;
  logic [TagWidth-1:0]     s1_tag;
  logic                    front_stall;
  logic [LANES*4*32-1:0]   w2_contrib;
  logic                    g4_valid;
  logic [LANES*4*16-1:0]   g4_vox;
  logic [TagWidth-1:0]     g4_tag;
  logic                    tr_pair_done;

  projector #(
    .LANES (LANES)
  ) u_proj (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (unit_desc_valid),
    .desc_ready      (unit_desc_ready),
    .desc_data       (desc_data),
    .cfg_mode        (cfg_mode),
    .cfg_weights     (cfg_weights),
    .accept_hold     (accept_hold),
    .view_open       (view_open),
    .dispatch_hold   (dispatch_hold),
    .queue_empty     (queue_empty),
    .steps_in_flight (steps_in_flight),
    .step_pulse      (step_pulse),
    .kfetch_valid    (kfetch_valid),
    .kfetch_ready    (kfetch_ready),
    .kfetch_view     (kfetch_view),
    .res_push        (res_push),
    .res_data0       (res_data0),
    .res_data1       (res_data1),
    .res_last0       (res_last0),
    .res_last1       (res_last1),
    .res_pop         (res_pop),
    .tq_valid        (tq_valid),
    .tq_data         (tq_data),
    .tq_last         (tq_last),
    .tq_pop          (tq_pop),
    .s1_valid        (s1_valid),
    .s1_active       (s1_active),
    .s1_axis         (s1_axis),
    .s1_slice        (s1_slice),
    .s1_pa           (s1_pa),
    .s1_qa           (s1_qa),
    .s1_ou           (s1_ou),
    .s1_ov           (s1_ov),
    .s1_pair_last    (s1_pair_last),
    .s1_tag          (s1_tag),
    .front_stall     (front_stall),
    .w2_contrib      (w2_contrib),
    .g4_valid        (g4_valid),
    .g4_vox          (g4_vox),
    .g4_tag          (g4_tag),
    .tr_pair_done    (tr_pair_done)
  );

  // Brick buffer
  brick_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_mode     (cfg_mode),
    .cfg_zbase    (cfg_zbase),
    .s1_valid     (s1_valid),
    .s1_active    (s1_active),
    .s1_axis      (s1_axis),
    .s1_slice     (s1_slice),
    .s1_pa        (s1_pa),
    .s1_qa        (s1_qa),
    .s1_ou        (s1_ou),
    .s1_ov        (s1_ov),
    .s1_pair_last (s1_pair_last),
    .s1_tag       (s1_tag),
    .front_stall  (front_stall),
    .w2_contrib   (w2_contrib),
    .g4_valid     (g4_valid),
    .g4_vox       (g4_vox),
    .g4_tag       (g4_tag),
    .tr_pair_done (tr_pair_done),
    .extra_slot   (extra_slot),
    .io_sel       (io_sel),
    .io_ce        (io_ce),
    .io_we        (io_we),
    .io_addr      (io_addr),
    .io_wdata     (io_wdata),
    .bank_rdata   (bank_rdata)
  );

  // Detector blur
  detector_blur #(
    .LANES (LANES)
  ) u_blur (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_mode       (cfg_mode),
    .cfg_det_cols   (cfg_det_cols),
    .res_push       (res_push),
    .res_data0      (res_data0),
    .res_data1      (res_data1),
    .res_last0      (res_last0),
    .res_last1      (res_last1),
    .res_pop        (res_pop),
    .proj_in_valid  (unit_proj_in_valid),
    .proj_in_ready  (unit_proj_in_ready),
    .proj_in_data   (proj_in_data),
    .proj_out_valid (unit_proj_out_valid),
    .proj_out_ready (unit_proj_out_ready),
    .proj_out_data  (proj_out_data),
    .tq_valid       (tq_valid),
    .tq_data        (tq_data),
    .tq_last        (tq_last),
    .tq_pop         (tq_pop),
    .kfetch_valid   (kfetch_valid),
    .kfetch_ready   (kfetch_ready),
    .kfetch_view    (kfetch_view),
    .kwr_valid      (kwr_valid),
    .kwr_ready      (kwr_ready),
    .kwr_addr       (kwr_addr),
    .kwr_data       (kwr_data),
    .blur_idle      (blur_idle),
    .blur_view_idle (blur_view_idle),
    .blur_saturated (blur_saturated)
  );

endmodule
