// Channel partition

module iwf_chan #(
  parameter int SERVICES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic [127:0] line_data,

  // elastic store banks
  output logic [3:0]   es_ce,
  output logic [3:0]   es_we,
  output logic [31:0]  es_addr,
  output logic [127:0] es_wdata,
  output logic [1:0]   es_rsel,
  input  logic [127:0] es_rdata,

  // phase-state macros
  output logic         ps_ren,
  output logic [5:0]   ps_raddr,
  input  logic [63:0]  ps_rdata0,
  input  logic [63:0]  ps_rdata1,
  output logic         ps_wen,
  output logic [5:0]   ps_waddr,
  output logic [63:0]  ps_wdata0,
  output logic [63:0]  ps_wdata1,

  // container beats to the merge
  output logic [127:0] osu_data,
  output logic         osu_valid,
  output logic         osu_first,
  input  logic         osu_ready,
  input  logic [31:0]  ref_time,

  // register ring
  input  logic [7:0]   node_in_data,
  input  logic         node_in_frame,
  output logic [7:0]   node_out_data,
  output logic         node_out_frame,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic                      core_reset_n;
  logic                      line_reset_n;
  logic                      cfg_reset_n;
  logic                      line_reset_core_n;
  logic                      line_held_n;
  logic                      line_held_core_n;
  logic                      node_hold;
  logic                      core_hold;
  logic                      line_hold;

  logic [3:0]                done_valid;
  logic [3:0][5:0]           done_service;
  logic [3:0][127:0]         done_data;
  logic [2:0]                drop_count;
  logic [SERVICES-1:0][15:0] cn_active;
  logic [SERVICES-1:0]       enable_active;
  logic [SERVICES-1:0][15:0] cn_copy;
  logic                      cfg_req_toggle;
  logic                      cfg_write;
  logic [9:0]                cfg_addr;
  logic [31:0]               cfg_wdata;
  logic                      cfg_ack_toggle;
  logic [31:0]               cfg_rdata;
  logic                      cfg_err;

  logic                      word_valid;
  logic [5:0]                word_service;
  logic [127:0]              word_data;

  logic                      read_valid0;
  logic [9:0]                read_address0;
  logic [1:0]                read_tag0;
  logic                      read_valid1;
  logic [9:0]                read_address1;
  logic [1:0]                read_tag1;
  logic                      read_taken0;
  logic                      read_taken1;
  logic                      read_return;
  logic [1:0]                read_return_tag;
  logic                      retire_valid;
  logic [5:0]                retire_service;
  logic [9:0]                retire_address;
  logic                      retire_half;
  logic [2:0]                retire_halves;

  logic                      region_write;
  logic [5:0]                region_service;
  logic                      region_enable_data;
  logic [7:0]                region_base_data;
  logic [7:0]                region_last_data;
  logic [SERVICES-1:0]       region_enable;
  logic [SERVICES-1:0][7:0]  region_base;
  logic [SERVICES-1:0][7:0]  region_last;
  logic [SERVICES-1:0][11:0] fill_halves;
  logic [SERVICES-1:0][9:0]  read_pointer;
  logic [SERVICES-1:0]       read_half;

  logic [19:0]               loop_scale;
  logic [15:0]               loop_target;
  logic                      due_valid;
  logic                      due_room;
  logic [5:0]                due_service;
  logic [1:0]                due_count;
  logic [15:0]               loss_count;
  logic                      loss_clear;
  logic [15:0]               due_drops;
  logic                      due_drops_clear;
  logic [31:0]               containers;
  logic [31:0]               unused_rate_read;
  logic [23:0]               unused_scan_in;

  // Synchronize each reset in its own domain and in the peer domain
  lib_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n),
    .held_n   ()
  );

  lib_reset_sync u_line_reset (
    .clk      (line_clk),
    .rst_in_n (line_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(line_reset_n),
    .held_n   (line_held_n)
  );

  lib_reset_sync u_core_reset_line (
    .clk      (line_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_reset_n),
    .held_n   ()
  );

  lib_reset_sync u_line_reset_core (
    .clk      (core_clk),
    .rst_in_n (line_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(line_reset_core_n),
    .held_n   (line_held_core_n)
  );

  // Hold the crossings past either reset
  // The line side holds longer, so that the status toggles settle on the core side first.
  chan_cross_hold #(
    .CYCLES(8)
  ) u_core_hold (
    .clk         (core_clk),
    .own_reset_n (core_reset_n),
    .peer_reset_n(line_reset_core_n),
    .hold        (core_hold)
  );

  chan_cross_hold #(
    .CYCLES(10)
  ) u_line_hold (
    .clk         (line_clk),
    .own_reset_n (line_reset_n),
    .peer_reset_n(cfg_reset_n),
    .hold        (line_hold)
  );

  // Hold the node on the held copy of the line reset
  // The node's registers are not cleared by the line reset, so its hold must not change between
  // core edges. It releases two core cycles after the crossing's hold.
  chan_cross_hold #(
    .CYCLES(8)
  ) u_node_hold (
    .clk         (core_clk),
    .own_reset_n (core_reset_n),
    .peer_reset_n(line_held_core_n),
    .hold        (node_hold)
  );

  // Line side
  chan_line #(
    .SERVICES(SERVICES)
  ) u_line (
    .line_clk      (line_clk),
    .line_rst_n    (line_reset_n),
    .line_held_n   (line_held_n),
    .cfg_rst_n     (cfg_reset_n),
    .scan_en       (scan_en),
    .line_data     (line_data),
    .done_valid    (done_valid),
    .done_service  (done_service),
    .done_data     (done_data),
    .drop_count    (drop_count),
    .cn_active     (cn_active),
    .enable_active (enable_active),
    .cfg_req_toggle(cfg_req_toggle),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack_toggle(cfg_ack_toggle),
    .cfg_rdata     (cfg_rdata),
    .cfg_err       (cfg_err)
  );

  // Crossings
  chan_cross u_cross (
    .line_clk    (line_clk),
    .line_hold   (line_hold),
    .scan_en     (scan_en),
    .done_valid  (done_valid),
    .done_service(done_service),
    .done_data   (done_data),
    .drop_count  (drop_count),
    .core_clk    (core_clk),
    .core_hold   (core_hold),
    .word_valid  (word_valid),
    .word_service(word_service),
    .word_data   (word_data)
  );

  chan_status #(
    .SERVICES(SERVICES)
  ) u_status (
    .line_clk     (line_clk),
    .line_reset_n (line_reset_n),
    .line_hold    (line_hold),
    .cn_active    (cn_active),
    .enable_active(enable_active),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_hold    (core_hold),
    .scan_en      (scan_en),
    .cn_copy      (cn_copy)
  );

  // Core side
  chan_store #(
    .SERVICES(SERVICES)
  ) u_store (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_service      (word_service),
    .word_data         (word_data),
    .read_valid0       (read_valid0),
    .read_address0     (read_address0),
    .read_tag0         (read_tag0),
    .read_valid1       (read_valid1),
    .read_address1     (read_address1),
    .read_tag1         (read_tag1),
    .read_taken0       (read_taken0),
    .read_taken1       (read_taken1),
    .read_return       (read_return),
    .read_return_tag   (read_return_tag),
    .retire_valid      (retire_valid),
    .retire_service    (retire_service),
    .retire_address    (retire_address),
    .retire_half       (retire_half),
    .retire_halves     (retire_halves),
    .region_write      (region_write),
    .region_service    (region_service),
    .region_enable_data(region_enable_data),
    .region_base_data  (region_base_data),
    .region_last_data  (region_last_data),
    .region_enable     (region_enable),
    .region_base       (region_base),
    .region_last       (region_last),
    .fill_halves       (fill_halves),
    .read_pointer      (read_pointer),
    .read_half         (read_half),
    .loss_clear        (loss_clear),
    .loss_count        (loss_count),
    .es_ce             (es_ce),
    .es_we             (es_we),
    .es_addr           (es_addr),
    .es_wdata          (es_wdata),
    .es_rsel           (es_rsel)
  );

  chan_loop #(
    .SERVICES(SERVICES)
  ) u_loop (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .loop_scale   (loop_scale),
    .loop_target  (loop_target),
    .region_enable(region_enable),
    .fill_halves  (fill_halves),
    .cn_copy      (cn_copy),
    .ps_ren       (ps_ren),
    .ps_raddr     (ps_raddr),
    .ps_rdata0    (ps_rdata0[63:32]),
    .ps_rdata1    (ps_rdata1),
    .ps_wen       (ps_wen),
    .ps_waddr     (ps_waddr),
    .ps_wdata0    (ps_wdata0),
    .ps_wdata1    (ps_wdata1),
    .due_room     (due_room),
    .due_valid    (due_valid),
    .due_service  (due_service),
    .due_count    (due_count)
  );

  chan_build #(
    .SERVICES(SERVICES)
  ) u_build (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .due_valid      (due_valid),
    .due_service    (due_service),
    .due_count      (due_count),
    .due_room       (due_room),
    .fill_halves    (fill_halves),
    .read_pointer   (read_pointer),
    .read_half      (read_half),
    .region_base    (region_base),
    .region_last    (region_last),
    .region_write   (region_write),
    .region_service (region_service),
    .read_valid0    (read_valid0),
    .read_address0  (read_address0),
    .read_tag0      (read_tag0),
    .read_valid1    (read_valid1),
    .read_address1  (read_address1),
    .read_tag1      (read_tag1),
    .read_taken0    (read_taken0),
    .read_taken1    (read_taken1),
    .read_return    (read_return),
    .read_return_tag(read_return_tag),
    .es_rdata       (es_rdata),
    .retire_valid   (retire_valid),
    .retire_service (retire_service),
    .retire_address (retire_address),
    .retire_half    (retire_half),
    .retire_halves  (retire_halves),
    .ref_time       (ref_time),
    .osu_data       (osu_data),
    .osu_valid      (osu_valid),
    .osu_first      (osu_first),
    .osu_ready      (osu_ready),
    .due_drops_clear(due_drops_clear),
    .due_drops      (due_drops),
    .containers     (containers)
  );

  chan_node #(
    .SERVICES(SERVICES)
  ) u_node (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .hold              (node_hold),
    .node_in_data      (node_in_data),
    .node_in_frame     (node_in_frame),
    .node_out_data     (node_out_data),
    .node_out_frame    (node_out_frame),
    .cfg_req_toggle    (cfg_req_toggle),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack_toggle    (cfg_ack_toggle),
    .cfg_rdata         (cfg_rdata),
    .cfg_err           (cfg_err),
    .region_write      (region_write),
    .region_service    (region_service),
    .region_enable_data(region_enable_data),
    .region_base_data  (region_base_data),
    .region_last_data  (region_last_data),
    .region_enable     (region_enable),
    .region_base       (region_base),
    .region_last       (region_last),
    .fill_halves       (fill_halves),
    .loop_scale        (loop_scale),
    .loop_target       (loop_target),
    .loss_count        (loss_count),
    .loss_clear        (loss_clear),
    .due_drops         (due_drops),
    .due_drops_clear   (due_drops_clear),
    .containers        (containers)
  );

  // Leave the chains to the flow
  // The stored rate is rewritten on every visit and never read back.
  assign scan_out = '0;
  assign unused_scan_in = scan_in;
  assign unused_rate_read = ps_rdata0[31:0];

endmodule
