// Brick buffer: sixteen banks with the arbiter and the gather and scatter networks around them.
// Steps from the projector are arbitrated into slots, each slot reading at most one word per bank.
// In forward mode the read words are gathered into the lane operands, and in transpose mode each bank
// adds its delta to the word read and writes it back. The brick port reaches the banks directly
// when io_sel is high, which happens only with no step in flight.
module brick_buffer
  import groundsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_mode,
  input  logic                          cfg_zbase,

  input  logic                          s1_valid,
  input  logic [LANES/4-1:0]            s1_active,
  input  logic [LANES/4*2-1:0]          s1_axis,
  input  logic [LANES/4*7-1:0]          s1_slice,
  input  logic [LANES/4*8-1:0]          s1_pa,
  input  logic [LANES/4*8-1:0]          s1_qa,
  input  logic [LANES-1:0]              s1_ou,
  input  logic [LANES-1:0]              s1_ov,
  input  logic                          s1_pair_last,
  input  logic [TagWidth-1:0]           s1_tag,
  output logic                          front_stall,

  input  logic [LANES*4*32-1:0]         w2_contrib,

  output logic                          g4_valid,
  output logic [LANES*4*16-1:0]         g4_vox,
  output logic [TagWidth-1:0]           g4_tag,
  output logic                          tr_pair_done,
  output logic                          extra_slot,

  input  logic                          io_sel,
  input  logic [15:0]                   io_ce,
  input  logic [15:0]                   io_we,
  input  logic [16*8-1:0]               io_addr,
  input  logic [16*64-1:0]              io_wdata,
  output logic [16*64-1:0]              bank_rdata
);

  localparam int Entries = LANES / 4 * 9;

  // Arbiter to networks and banks
  logic [9*LANES-1:0]   w2_entry_ou;
  logic [9*LANES-1:0]   w2_entry_ov;
  logic                 hold;
  logic                 slot_rmw;
  logic [Entries-1:0]   slot_serve;
  logic [Entries*4-1:0] slot_bank;
  logic [Entries-1:0]   slot_half;
  logic [Entries*Entries-1:0] slot_partner;
  logic [15:0]          grant_en;
  logic [16*8-1:0]      grant_addr;
  logic [16*64-1:0]     grant_delta;
  logic                 grant_last;
  logic [Entries-1:0]   grant_load;
  logic [Entries-1:0]   grant_zero;
  logic [Entries*4-1:0] grant_bank;
  logic [Entries*2-1:0] grant_voxel;
  logic [LANES-1:0]     grant_ou;
  logic [LANES-1:0]     grant_ov;
  logic [TagWidth-1:0]  grant_tag;

  bank_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .w2_entry_ou  (w2_entry_ou),
    .w2_entry_ov  (w2_entry_ov),
    .hold         (hold),
    .slot_rmw     (slot_rmw),
    .slot_serve   (slot_serve),
    .slot_bank    (slot_bank),
    .slot_half    (slot_half),
    .slot_partner (slot_partner),
    .grant_en     (grant_en),
    .grant_addr   (grant_addr),
    .grant_last   (grant_last),
    .grant_load   (grant_load),
    .grant_zero   (grant_zero),
    .grant_bank   (grant_bank),
    .grant_voxel  (grant_voxel),
    .grant_ou     (grant_ou),
    .grant_ov     (grant_ov),
    .grant_tag    (grant_tag),
    .extra_slot   (extra_slot),
    .tr_pair_done (tr_pair_done)
  );

  scatter_network #(
    .LANES (LANES)
  ) u_scatter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_mode    (cfg_mode),
    .hold        (hold),
    .w2_entry_ou (w2_entry_ou),
    .w2_entry_ov (w2_entry_ov),
    .w2_contrib  (w2_contrib),
    .slot_rmw    (slot_rmw),
    .slot_serve  (slot_serve),
    .slot_bank   (slot_bank),
    .slot_half   (slot_half),
    .slot_partner (slot_partner),
    .grant_delta (grant_delta)
  );

  gather_network #(
    .LANES (LANES)
  ) u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_word   (bank_rdata),
    .grant_last  (grant_last),
    .grant_load  (grant_load),
    .grant_zero  (grant_zero),
    .grant_bank  (grant_bank),
    .grant_voxel (grant_voxel),
    .grant_ou    (grant_ou),
    .grant_ov    (grant_ov),
    .grant_tag   (grant_tag),
    .g4_valid    (g4_valid),
    .g4_vox      (g4_vox),
    .g4_tag      (g4_tag)
  );

  // The last slot loads G0 one edge after A, and G4 four edges after G0
  assert property (@(posedge clk) disable iff (!rst_n) g4_valid |-> $past(grant_last, 5));
  assert property (@(posedge clk) disable iff (!rst_n)
                   ($past(grant_last, 5) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
                    && $past(rst_n, 4) && $past(rst_n, 5)) |-> g4_valid);

  // Banks, instance i is bank number i
  for (genvar i = 0; i < 16; i++) begin : g_bank
    brick_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .cfg_mode    (cfg_mode),
      .io_sel      (io_sel),
      .io_ce       (io_ce[i]),
      .io_we       (io_we[i]),
      .io_addr     (io_addr[8*i +: 8]),
      .io_wdata    (io_wdata[64*i +: 64]),
      .grant_en    (grant_en[i]),
      .grant_addr  (grant_addr[8*i +: 8]),
      .grant_delta (grant_delta[64*i +: 64]),
      .read_word   (bank_rdata[64*i +: 64])
    );
  end

endmodule
